Slice clock tree and floorplan
==============================

The two clock tree trials of the slice stopped in hold repair on the buffer
limit (see the clock tree trial of the slice). Nearly all of the 4,300 hold
buffers went on the SRAM data inputs, which the write-back registers drive
directly, and the 180 ps offset that should have covered the SRAMs' 50 ps hold
existed only on the root net. Two causes were found in the cells themselves,
and a third change came from global routing.

Clock gate and hold cells
-------------------------

The RTL's ``ICGx1`` drives the macro's 25 fF clock pin. A one-cell probe at
30 fF (run ``gate-probe-1``, OpenSTA on the kit's Liberty) gave these delays
from ``CLK`` to ``GCLK``, and the delay cells' at 2 fF:

.. list-table::
   :header-rows: 1

   * - cell
     - SS (ps)
     - FF (ps)
   * - ``ICGx1``
     - 134
     - 72
   * - ``ICGx2``
     - 79
     - 44
   * - ``ICGx4``
     - 57
     - 32
   * - ``BUFx2``
     - 30
     - 18
   * - ``HB4xp67``
     - 90
     - 48

So the gate alone ate most of any advance a tap could give, and each hold
buffer bought only about 18 ps at FF, where 55 ps or more was needed on each
data pin. The flow now swaps each SRAM gate for an ``ICGx4``
(``cts_pre.tcl``), hangs it on the root buffer's output (offset 140 ps) and
frees the ``HB`` delay cells for hold repair (``cts_post.tcl``). Three scratch
runs on the same placed database (``build/cts2``, 4 threads) separated the
changes:

.. list-table::
   :header-rows: 1

   * - run
     - gate, tap
     - HB cells
     - hold buffers
     - setup after repair (ps)
     - end
   * - ``slice-cts-2``
     - ``ICGx1``, clock pin net
     - barred
     - 4,304
     - -10.3
     - RSZ-0060
   * - ``cts2-b100``
     - ``ICGx4``, level 2 (167 ps)
     - free
     - 1,010
     - +0.4
     - complete
   * - ``cts2-c140``
     - ``ICGx4``, root output (122 ps)
     - barred
     - 1,018
     - +0.4
     - complete
   * - ``cts2-a140``
     - ``ICGx4``, root output (122 ps)
     - free
     - 595
     - +0.4
     - complete

``slice-cts-3`` repeated ``cts2-a140`` through ``make slice-cts`` at 8 threads
with the same result (595 hold buffers, worst hold +15.0 ps against the 15 ps
margin, setup +0.36 ps, both corners as the repair reports them). The gates'
``SE`` misses of ``slice-cts-2`` went away, since the tap is now about 130 ps
ahead of the registers instead of 190.

Floorplan
---------

``slice-route-1`` took that tree to global routing with the first floorplan,
where each bank's header macro stood at the west edge and its coverage macro
at the east edge, facing a 27 um channel. Global routing ran 30 congestion
iterations, then dropped the root's non-default rule and started again, with
about 14,900 congested cells in the last report, all in the band of the
macros:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

The macros block M1 to M4, so over them only M5 is left, and the channel had
to carry all 2,048 macro pins of both banks and the 256-bit issue buses to
bank 0. The run was stopped. Run ``fp2-column``, a trial with the four
macros in one column on the west edge, all mirrored to face east
(``build/fp2``), routed globally with no overflow in 13 s, and its placed
slack was better too:

.. list-table::
   :header-rows: 1

   * - floorplan
     - placed WNS (ps)
     - global route
     - wire (um)
   * - facing pairs across a channel
     - +41.9
     - overflow after 30 extra iterations and 23 of a second round,
       stopped
     - not reached
   * - one column on the west edge
     - +64.9
     - no overflow, 13 s
     - 298,438

``macros_slice.tcl`` and the macro check in ``check_targets.tcl`` now place
and hold the column.

Not checked
-----------

The scratch runs had no scan chains. With the chains stitched, the clock
tree step of ``slice-final-1`` inserted 2,003 hold buffers, most of them on
chain links, and left setup at +4.0 ps; routing and sign-off of that run are
recorded with the first full pass. Slack through the SRAMs rests on the
fakeram typical-only views and is an estimate.
