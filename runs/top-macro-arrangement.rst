Buffer macros facing the datapath
=================================

The top's four data macros (``u_data0`` to ``u_data3``, fakeram 256x256) and
their next-pointer macros (``u_next0`` to ``u_next3``, 256x32) stand in the
south band on either side of the 100 um stream datapath column, each
next-pointer macro stacked on its data macro with the pin edges in line. A
fakeram has every signal pin on one edge, on M4. We compared two ways of
turning them, with every position, the die, the slice row, the pins, the
bumps and the grid unchanged:

.. list-table::
   :header-rows: 1

   * - arrangement
     - orientation, west to east
     - where the pin edges face
   * - present (``top-final-8``)
     - MY R0 | MY R0
     - the two 30 um channels between the macros of each pair, away from the
       datapath
   * - facing (``top-facing-1``)
     - MY MY | R0 R0
     - ``u_data1`` and ``u_data2`` face the datapath directly, ``u_data0``
       and ``u_data3`` face a 30 um channel of their own towards it

In the present arrangement the buses of all four data macros reach the
datapath over an inner macro, ``u_data1`` or ``u_data2``, and only M5 to M7
are free above a fakeram. In the facing arrangement only the outer macros'
buses cross, so half as many nets share the M6 tracks over each inner macro.
Each outer channel now serves one macro's 523 signal pins and their repair
cells instead of two, so its width was left at 30 um.

``top-facing-1`` ran at 5ce1207 with the new ``flow/scripts/macros_top.tcl``,
from the same synthesized netlist as ``top-final-8``, through global
routing with 8 threads. The flow scripts that these stages read are the
same at both commits. Slack that crosses an SRAM rests on the fakeram
typical-only views and is an estimate.

Global routing
--------------

The present layout needed twelve extra iterations to clear its overflow, and
its congestion reports at iterations 5 and 10 held 710 and 26 overflowing
gcells, all horizontal, over the inner data macros, with data buses as their
sources:

::

    violation type: Horizontal congestion
        srcs: net:u_bufmgr/data_out0\[100\] net:u_bufmgr/data_out0\[101\] ...
        comment: capacity:6 usage:7 overflow:1
        bbox = (141.3600, 53.0100) - (141.9300, 53.5800) on Layer -
    [INFO GRT-0102] Start extra iteration 12/30
    [INFO GRT-0018] Total wirelength: 682035 um
    Took 239 seconds: global_route ...

The facing layout cleared it in three, before the first report was due:

::

    [INFO GRT-0102] Start extra iteration 3/30
    [INFO GRT-0018] Total wirelength: 568390 um
    Took 33 seconds: global_route ...

Both end with no overflow on any layer. The repair after global routing then
had much less to do (repair_design 15 s instead of 249 s, 858 instead of
1,482 endpoints under the 40 ps setup margin), and the whole step took
6:03 instead of 21:52.

Figures
-------

Setup is at SS with the flow's own constraints of each stage, from one
session per database: placement parasitics and ideal clocks on
``3_place.odb``, global-route parasitics and propagated clocks on
``5_1_grt.odb``. "Into" is the worst path ending on any input pin of a macro,
"out of" the worst starting at its clock.

.. list-table::
   :header-rows: 1

   * - figure
     - present
     - facing
   * - placement, setup WNS / TNS
     - +14.5 ps / 0
     - -8.1 ps / -52.9 ps (16 endpoints)
   * - placement, into SRAM, worst
     - +136.9 ps (``u_data3``)
     - +145.4 ps (``u_data3``)
   * - placement, out of data macros, worst
     - +412.3 ps (``u_data3``)
     - +403.0 ps (``u_data1``)
   * - placement, out of next-pointer macros, worst
     - +81.7 ps (``u_next3``)
     - +89.6 ps (``u_next2``)
   * - placement, HPWL after detailed placement
     - 452,904 um
     - 433,632 um
   * - global route, setup WNS / TNS
     - -17.4 ps / -397.4 ps (71 endpoints)
     - +35.0 ps / 0
   * - global route, hold WNS
     - +15.0 ps
     - +15.0 ps
   * - global route, into SRAM, worst
     - +23.5 ps (``u_data3``)
     - +43.0 ps (``u_data3``)
   * - global route, out of data macros, worst
     - +345.9 ps (``u_data0``)
     - +439.0 ps (``u_data1``)
   * - global route, out of next-pointer macros, worst
     - +65.1 ps (``u_next3``)
     - +59.5 ps (``u_next2``)
   * - global route, wirelength (first pass)
     - 682,035 um
     - 568,390 um
   * - global route, extra iterations, overflow at the end
     - 12, 0
     - 3, 0
   * - cells after global routing, of them hold buffers
     - 53,810, 4,017
     - 53,056, 3,950

Every SRAM path keeps positive slack in both. At global routing the worst
paths into a macro start at ``u_cplq/punt_read_ptr`` in both layouts, and
the worst out of a next-pointer macro end on another macro's clock gate
enable. No hold buffer ends on an SRAM pin in either clock tree database,
since the early SRAM clock covers their hold.

The placement miss of the facing layout is the clamp enable
(``u_pwrctl/iso_n_q`` into ``u_cplq/slice_queue[1].entry[*].head``), a
17-stage path that crosses no SRAM, which the later repair closes. The one
SRAM figure that got worse is the next-pointer output at global routing, by
5.6 ps.

Pictures
--------

``runs/img/fre_top_macros_present_place.png`` and
``runs/img/fre_top_macros_facing_place.png`` show the placed layouts (from
``write_def.tcl`` and ``picture.py``).
``fre_top_macros_present_congestion.png`` and
``fre_top_macros_facing_congestion.png`` map the router's usage over
capacity on M2 to M7 in blocks of 4 x 4 gcells, white at 0 and red at 1,
grey where there is no capacity. They were drawn from each global-route
database's gcell grid by ``flow/scripts/congestion_map.tcl`` and
``flow/scripts/congestion_picture.py``, with the regions of the four data
macros, the two outer channels and the datapath column. Blocked tracks
count as used, so the slices and the lower layers of the macros show full.
The difference is over the inner data macros, where M6 is 80% used in the
present layout and 75% in the facing one, while M6 in the outer channels
rises from 47% and 56% to 69% and 73%, since the outer buses now turn there.

Result
------

We keep the facing arrangement. It routes with a sixth less wire, clears
its overflow in a quarter of the iterations, and after the flow's repair at
global routing has +35.0 ps of setup where the present layout has -17.4 ps,
with every SRAM path still positive. Its only losses are the placed
clamp-enable path and 5.6 ps on the next-pointer outputs.

Not checked
-----------

Each arrangement ran once, so part of the difference in slack can be the
placer's own spread. Neither layout of this comparison was taken through
detailed routing, extraction, hold at FF on the routed layout, static
drop or sign-off. The floorplan target check held the present order until
the facing one was kept; it now holds MY MY | R0 R0 and failed on the
present layout:

::

    check_targets: FAIL macro orientation: data macros MY MY | R0 R0, pin edges towards the datapath, next-pointer macros stacked alike {u_data1 R0, u_next1 R0} {u_data2 MY, u_next2 MY}
