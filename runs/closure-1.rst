Closure run 1: make signoff from a clean checkout
==================================================

Run ``closure-1`` is ``make signoff`` on a fresh clone at c924442 with an
empty build folder, eight flow threads. It took 8,058 s (2 h 14 min) of
wall time. It was the first whole run of the target, and the first layout
with the buffer macros facing the datapath, the port buffers put in by the
stitch, the slice view's pin limits and the slice outputs held unbuffered
to their clamps. Slack that crosses an SRAM, and the SRAM part of the power
and the drop, rest on the fakeram typical-only views and are estimates.

::

    ok slice_gds (1514 s)
    ok top_gds (3725 s)
    ok slice_signoff (0 s)
    FAILED top_signoff (1206 s)
    ok slice_targets (7 s)
    ok top_targets (38 s)
    ok scan_shift (67 s)
    ok reset_xcheck (42 s)
    ok flat_timing (436 s)
    ok power_cycle (537 s)
    FAILED sram_power (1 s)
    ok handoff (485 s)
    10 passed, 2 failed

The slice's sign-off ran beside the top's layout and took about 25 minutes
of it, so its step shows no time of its own.

Results
-------

::

    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fre_top (not signed off): 26 passed; failed: clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record

Six checks did not apply to the slice and five to the top. Each report
gives the reason:

.. list-table::
   :header-rows: 1

   * - check
     - levels
     - reason in the report
   * - ``frozen``
     - both
     - the configuration freezes nothing (it has no ``[frozen]`` table)
   * - ``antenna``
     - both
     - the kit has no antenna rules
   * - ``rebuilt``
     - both
     - no rebuilt view is listed
   * - ``levels``
     - slice
     - no macro of the slice is a hardened block (its macros are the
       SRAMs). The check ran and passed at the top
   * - ``faults``
     - both
     - no fault is listed for this run
   * - ``record``
     - both
     - the run wrote its 15 figures to ``runs/signoff.csv`` instead of
       comparing them

.. list-table::
   :header-rows: 1

   * - figure
     - before (``slice-final-4``, ``top-final-8``)
     - ``closure-1``
   * - slice setup at SS, hold at FF
     - +1.5 ps, +12.4 ps
     - +22.6 ps, +13.4 ps
   * - top setup at SS, hold at FF
     - +10.7 ps, +2.3 ps
     - +25.0 ps, +7.4 ps
   * - top hold at TT and SS, func
     - +2.5 ps, +8.0 ps
     - +8.1 ps, +9.8 ps (also the worst over every mode)
   * - top setup at SS in shift
     - +1,041.6 ps
     - +1,064.5 ps
   * - top port buffers
     - 13 ports without one
     - 0
   * - top placed cells, routed wire
     - 38,690, not recorded
     - 37,863, 504,869 um
   * - SLVT share (target check)
     - slice 18.6%, top 11.5%
     - slice 18.7%, top 11.1%
   * - slice utilization after routing (target check)
     - 50.1%
     - 50.1%
   * - power at TT on the workload, top (macros) and slice
     - 122.8 mW (106.7 mW), 19.2 mW
     - 121.4 mW (106.2 mW), 19.2 mW (estimates)
   * - drop at the workload, top (VDD, VDD_SW, VSS)
     - 0.95, 1.06, 0.92%
     - 1.07, 1.06, 1.39% (estimates)
   * - flat timing, worst setup and hold
     - -283.3 ps (func SS), +3.8 ps
     - +22.6 ps (func SS), +8.5 ps (func FF)
   * - power-cycle simulation on the final netlists
     - passes, UPF read-back fails (336 buffered clamp inputs)
     - passes (691 fragments, 264 punts of which 161 ``POWER``), UPF
       read-back passes (0 through a buffer)

Flat timing passed in every mode at SS and FF, with every loaded driver
annotated; its worst setup is the slice's own path and its worst hold the
top's. DRC, LVS, routing, the grid, crossings and the RTL
comparison passed at both levels, as did the scan shift through all 20
chains, the four-state reset run, the target checks and the hand-off check.

Misses
------

The top's three failed checks:

::

    clocks      slew/func/TT fail 102.83 ps (at most 60), u_regs/event_drop_beat$_SDFF_PN0_/CLK; 1 of 6146 pins over
    electrical  slew/func/SS fail 95 pins over; worst u_iso3/g_lo[197].u_clamp/A 0.6586 ns (at most 0.32)
    constrained port_hold fail 1 ports are timed against a clock for setup, with hold cut: scan_out[2]

- The nets from the slice outputs to their clamps were held unbuffered, as
  they must be, but the placer had left some clamps far from their slice
  pin. Each clamp is now fixed at a free site in one of the three rows
  under its slice pin before global placement
  (``flow/scripts/iso_nets.tcl``). The trials below show how this was
  reached.
- The tree builder hung one register on a branch net 114 um from its
  buffer. ``flow/scripts/cts_leaves.tcl`` now moves registers on branch
  nets to a leaf too; on this run's tree it moved that one to a leaf 4 um
  away.
- With the facing macros the stitch ended chain 2, not chain 4, with the
  ``reg_clk`` flops, while the constraints timed ``scan_out[4]`` from
  ``reg_clk``. The stitch now ends the chain that the flow names
  (``FRE_SCAN_RUN_CHAIN``, chain 4) with the ``reg_clk`` flops. The target
  check fails when another chain changes clock, and it fails on this run's
  layout, where chain 2 does.
- ``check-sram-power`` failed because the data macros' Liberty power moved
  from 1.632 to 1.501 mW with the layout, leaving each one 0.131 mW under
  its stated 6 mW. The adder now carries a margin above the exact figure
  and the check accepts any adder between the two.

The first fixes went into commits d233426 to 479673e, and run ``closure-2``
took the build of this run on from the top's synthesis with them. The clamp
and chain fixes changed again after it, as the sections below describe.

Run closure-2
-------------

Run ``closure-2`` was ``make signoff`` at 479673e on the build of
``closure-1``, which the content stamps let it take on from the top's
synthesis (the constraints had changed) while the slice stood as built.
The slice signed off again with the new bench (SIGNOFF PASS, 28 checks).
The top's layout stopped in the placement's repair after 399 s:

::

    Error: resize.tcl, 5 can't read "::env(MACRO_ROWS_HALO_Y)": no such variable
    FAILED top_gds (399 s)

The new clamp placement read the floorplan's row halo, which the flow
clears outside the floorplan stage; it had been tried only in a session
that kept every variable. It now reads a gap of its own
(``FRE_CLAMP_GAP``). The run also showed that the stitch's choice of chain
for the ``reg_clk`` flops moves with the placement: with the same floorplan
it ended chain 4, where ``closure-1`` had ended chain 2. The stitch now
takes the chain from the flow (``FRE_SCAN_RUN_CHAIN``). The rest of the run
was stopped, since its top sign-off would have judged ``closure-1``'s
layout again.

Clamps under their slice pins: two trials
-----------------------------------------

Runs ``top-clamps-1`` and ``top-clamps-2`` took ``closure-1``'s globally
placed top on from the placement's repair with the clamps moved under
their slice pins (``iso_place.tcl`` at e8ce0bf). The stitch, now held to
chain 4, ended that chain with the ``reg_clk`` flops as intended.

- ``top-clamps-1``: the placement passed, but the clock tree step's timing
  repair began at -227.3 ps of setup (``closure-1``: -54.1 ps), on the
  record queue heads of ``u_cplq`` behind slice 3's clamps, and stopped when
  a pin swap tried to reconnect a held net:
  ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net s0_cpl_desc\[28\]``.
- ``top-clamps-2`` also kept the clamp cells from sizing and pin swaps. The
  placement's repair then stopped on the clamps' enable net, whose loads it
  may no longer touch:
  ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net7185``.

Moving the clamps after global placement puts the long wire on their
output side, where it costs about 170 ps on the record queue paths, and the
held nets leave the resizer no room. The clamp placement was taken out of
the flow again, so the top is placed as in ``closure-1`` and the slew miss
on the clamp inputs stays open. The next attempt places the clamps before
global placement, at legal fixed sites under their pins, so that the
placer arranges their loads around them.

A third trial, ``top-clamps-3``, fixed each clamp at a free site in one of
the three rows below its slice, as near its pin as the row allows, before
global placement, and stopped timing repair from swapping pins or cloning
gates (either would move a held net onto another pin). From
``closure-1``'s pin placement it went through global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure-1``
     - ``top-clamps-3``
   * - setup after placement (ideal clocks)
     - +28.6 ps
     - -52.7 ps (the clamp enable into the record queue heads)
   * - setup after the tree's repair (flow)
     - +41.3 ps
     - +39.7 ps
   * - hold buffers of the tree's repair
     - 2,839
     - 3,827
   * - setup at global route (flow), overflow
     - +35.9 ps, 0 after 4 extra iterations
     - +15.8 ps, 0 after 3
   * - global route wire
     - 574,774 um
     - 565,048 um

The placement's loss is the clamp enable, whose net now spans the whole
slice row; the tree's repair recovers it. This placement of the clamps is
in the flow from here on.

``top-clamps-3`` then went on through detailed routing (0 violations) at
aca05b4's flow. A sign-off run of ``slack``, ``electrical``, ``clocks`` and
``constrained`` on the routed database, before the ECO, found the clamp
inputs, the clock pins and the ``scan_out`` budgets all within their
limits; each of the three pending rows of ``closure-1`` failed only as a
row under which nothing fails any more:

::

    fail pending/slew/*: nothing fails under the pending row fre_top:electrical:slew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row fre_top:clocks:slew/*: remove the row
    fail pending/port_hold: nothing fails under the pending row fre_top:constrained:port_hold: remove the row
    fail setup/func/SS: -0.007279 ns (at least 0), out_ready to u_egress/hold_beat[71]$_DFFE_PP_/D; 10 of 13750 endpoints miss
    fail hold/func/FF: -0.002365 ns (at least 0), u_bufmgr/link_next0[32]$_DFFE_PP_/QN to u_bufmgr/u_next3/u_ram/wd_in[2]; 1 of 13739 endpoints miss

Setup (-7.3 ps, the ``out_ready`` enable of the egress registers) and hold
(-2.4 ps at FF, into a next-pointer macro) are left for the ECO, whose
first session read them the same way:

::

    eco: before: setup -6.0 ps at slow, 48 endpoints under 10 ps; hold -2.4 ps at fast, 26.5 ps at slow, 42 endpoints under 12 ps; 0 pins over their slew limit
    eco: hold repair: setup 10.0 ps at slow, 0 endpoints under 10 ps; hold 12.0 ps at fast, 26.5 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit
    eco: 94 cells to SLVT, 42 cells added, 0 resized, 0 nets removed; 85 nets changed, 43 wires removed, 42 without a wire

The ECO's incremental routing finished after this record was first
written, with 0 violations after four passes (586, 133, 125, 0), and its
extraction gave setup +3.6 ps at SS and hold +11.7 ps at FF. Finish was not
run on this build. Run ``closure-3`` repeats the same layout and ECO from a
clean checkout and signs off.
