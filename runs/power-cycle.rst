Power cycle on the final netlists
================================

The power-cycle bench runs the power sequence of the Ischia-FRE interface
under traffic: ``pwr_off_req`` rises, the drain punts every slot, the clamps
turn on and ``pwr_off_ack`` rises. Then the slice rail goes off while traffic
goes on, the rail comes back, ``pwr_off_req`` falls, and the slices leave
reset and clear their slots. Every fragment taken from 16 cycles after the
request until the power-up must punt with reason ``POWER``. No top output may
be unknown in any cycle from the end of reset. At the end every fragment must
have left the egress exactly once, in a frame or as a punt, the counters must
agree with the scoreboard, and ``STATUS`` must show all 1,024 buffer cells
free. Frames must be reassembled again after each power-up.

Cause and fix
-------------

The bench reached the clamp outputs and the slice macros by RTL names, which
the flat final netlist of the top does not keep::

    POWERCYCLE FAIL: build/fre_top/results/6_final.v has no module fre_iso

The bench now reaches only the top's ports, the pins of ``u_slice0`` to
``u_slice3``, the macro instances and the state elements that the run script
lists from the design under test. With the rail off, every one of the 206
output pins of each slice is forced unknown, so only the clamps can keep the
top known. Each ``STATUS`` read while the clamps are on must show no slice
ready, which is the clamped ``slice_ready``. The rail going off and coming
back each make every slice state element unknown:

- In a netlist these are every flop, latch and clock gate of the slice
  (2,784 flops and 4 clock gates in each netlist) and its four macros. A
  cell model of the kit turns its state unknown on any change of its
  timing-check notifier, which Icarus never drives, so the bench flips the
  notifier of each listed cell. Then every flop must read unknown, except the
  two reset synchronizer flops of each slice, which the slice reset holds.
- In the RTL, yosys lists the slice's flops after ``proc`` and ``flatten``
  (59 regs, 2,538 bits, and the four words of the input queue), and the bench
  writes them unknown by their RTL names.

After the power-up every row of the 16 slice macros must be known, so the
clearing sweep must have rewritten them. The cell models are now the kit's
own Verilog models. The kit has them for RVT only, so the run script renames
them for the LVT and SLVT cells, which have the same functions.

Results
-------

The netlist runs use a shorter schedule (1,200 cycles on and 600 off, against
3,000 and 1,500 on the RTL) to keep a run under about 15 minutes. Both netlist
runs take the same traffic and give the same figures, cycle for cycle. The
final netlists are the top's of run ``top-final-8`` and the slice's of run
``slice-final-4``. Run names are the work folders under
``build/powercycle``.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - cycles
     - fragments taken
     - frames
     - punts (``POWER``)
     - taken while off
     - simulation
     - result
   * - ``rtl``
     - RTL
     - 14,419
     - 1,718
     - 432
     - 650 (400)
     - 202 and 150
     - 21 s
     - PASS
   * - ``netlist_1_2_yosys``
     - synthesized netlists
     - 6,998
     - 691
     - 180
     - 264 (161)
     - 61 and 57
     - 199 s
     - PASS
   * - ``netlist_6_final``
     - final netlists
     - 6,998
     - 691
     - 180
     - 264 (161)
     - 61 and 57
     - 415 s
     - PASS

In the final netlist run the drain took 111 and 256 cycles from
``pwr_off_req`` to ``pwr_off_ack``, and the power-up 88 cycles each time::

    [1498] power cycle 1: slice rail off, 11168 slice state elements lost, 3 fragments outstanding
    [2222] power cycle 1: pwr_off_ack low after 88 cycles, 61 fragments taken since the request
    free cells 1024 of 1024 at the end
    errors: unknown 0, clamp 0, board 0, stream 0
    POWERCYCLE PASS

``make power-cycle`` takes 599 s on 4 cores with the final netlists, where it
stops at the UPF read back (below), and passes in 326 s with the synthesized
netlists (``POWER_STAGE=1_2_yosys``).

Bad inputs
----------

``scripts/powercycle/run faults`` makes each bad copy and must see the bench
fail on it. Three are bad designs from ``tests/cases/powercycle``, and two are
faults of the bench itself (a fragment left out of the expectations, and a
rail event that loses no state). Every one failed at every level.

.. list-table::
   :header-rows: 1

   * - bad input
     - first error on the final netlists
   * - ``clamp_missing``
     - ``[1511] ERROR unknown: in_ready is X or Z, slices off``
   * - ``ready_clamped_high``
     - ``[1497] ERROR board: STATUS 0x03e70218 after pwr_off_ack rose``
   * - ``valid_clamped_high``
     - ``[46] ERROR scoreboard: frame tunnel 0 id 0 length 0 does not tile``
   * - ``drop_fragment``
     - ``[1472] ERROR scoreboard: punted fragment matches no outstanding fragment``
   * - ``keep_state``
     - ``[1498] ERROR bench: 11128 slice flops still known after the rail went off``

A clamp that is missing or wrong on an output that the top reads only with a
valid (``cpl_desc``, ``scan_out``) or only during the drain (``slice_idle``)
changes nothing at the ports, so no simulation can catch it. The UPF read
back covers those clamps.

UPF read back on the final netlist
----------------------------------

``read_upf.tcl`` now reads the flat final netlist, whose instance names carry
escaped hierarchy, and follows the clamp enables back through their buffers.
It takes a clamp resized to another AND2 or OR2 as the same clamp (13 in the
final netlist). It finds every one of the 824 clamps with the right function
and enable, but 336 slice outputs reach their clamp through a buffer that
placement or repair inserted on the top's side::

    UPF-CHECK ERROR: u_slice0/cpl_desc[0] passes BUFx2_ASAP7_75t_L u_iso0/place9230 on the always-on rail before its clamp
    UPF-CHECK: u_slice0 outputs clamped: 205 by iso_slice_low, 1 by iso_slice_idle, 0 by a resized clamp, 138 through a buffer
    UPF-CHECK: u_slice3 outputs clamped: 205 by iso_slice_low, 1 by iso_slice_idle, 9 by a resized clamp, 191 through a buffer
    UPF-CHECK FAIL (336 problems)

.. list-table::
   :header-rows: 1

   * - slice
     - outputs through a buffer
   * - 0
     - 138
   * - 1
     - 1
   * - 2
     - 6
   * - 3
     - 191

Such a buffer sits on ``VDD`` with its input floating while ``VDD_SW`` is
off, which the isolation strategy is there to prevent. The simulation cannot
see it, since the clamp behind the buffer still holds the idle value. The
synthesized netlist passes the same check with no buffer. The nets from the
slice pins to their clamps must be kept free of buffers in the top's flow, and
until then the UPF read back fails on the final netlist.

Not checked
-----------

- The runs have zero delay. No SDF is read and no timing check runs.
- The SRAMs are the behavioural models of ``tb/sram``.
- The clock gates and latches lose their state but are not counted, since a
  transparent latch takes its input again at once.
- Only a fragment that arrives 16 cycles or more after ``pwr_off_req`` rises
  is required to punt with ``POWER``, because of the request's synchronizer.
