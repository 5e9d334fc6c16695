ECO on the routed top, routed in place
======================================

The top's ECO stage (``make top-eco``) starts from the routed and filled
database of the top, ``5_3_fillcell.odb``, and writes ``5_4_eco.odb``, which
the finish step reads. Until run ``top-final-8`` it could only swap cells
between LVT and their SLVT twins, because the router had never worked in place
on the routed top: a trial on ``top-final-7`` (run ``top-eco-trial-1``)
climbed to 808,968 violations, and routing the level again lost 49 ps of
setup. This record gives the cause of that trial's failure and the stage that
replaced it, which adds, resizes and removes cells and routes only the nets
that they touch. All runs here start from the routed database of
``top-final-8``. Slack that crosses an SRAM rests on the fakeram typical-only
views and is an estimate.

Why the router climbed to 808,968 violations
--------------------------------------------

The trial extracted the routed top, read the parasitics, added 107 hold
buffers and one slew buffer, legalised them with every other cell locked,
removed the wires of the 110 touched nets that still had one and ran the
detailed router in the same session:

::

    eco: 109 cells new, resized or moved, 218 nets touched, 110 wires removed
        Completing 10% with 0 violations.
        Completing 20% with 195064 violations.
        Completing 30% with 696167 violations.
        Completing 40% with 808968 violations.

A second try with the fill placed only after routing climbed the same way
(808,949 at 40%), so the fill cells were not the cause.

The cause is the extraction in the same session. ``extract_parasitics``
rewrites every net's wire in memory while it builds the RC network, and drops
the router's patch rectangles. A census of the wires of ``top-final-8``'s
``5_3_fillcell.odb`` before and after the extraction, in one session:

::

    probe: as read: 40541 signal nets, 40438 with guides, 40438 with wires; 870824 paths, 445020 vias, 66656 patch rectangles
    probe: after extract_parasitics: 40541 signal nets, 40438 with guides, 40438 with wires; 99429 paths, 445020 vias, 0 patch rectangles

The router then takes the rewritten wires as the nets' routing. Two router
runs on an unchanged copy of the same database, with no edit at all, show it:

.. list-table::
   :header-rows: 1

   * - session
     - violations at 20% of the first pass
     - at 30%
     - at 40%
   * - ``read_db``, ``detailed_route``
     - 29
     - 53
     - 69
   * - ``read_db``, ``extract_parasitics``, ``detailed_route``
     - 205,901
     - stopped
     -

Stale guides are not the cause. Every routed net keeps its guides in the
database, and in both runs the router assigned tracks to all of them (183,075
vertical wires), but it keeps every net that still has its wire and routes
only those without one. The same extraction explains the dropped layout of
the first ``top-final-8`` ECO, which was also written after extracting: its
17,146 minimum-area markers on M2 are the missing patches.

So the ECO must never extract in the session that writes the database.

The stage
---------

``make top-eco`` now runs four sessions, each at four threads:

.. list-table::
   :header-rows: 1

   * - script
     - work
   * - ``eco_extract.tcl``
     - extracts ``5_3_fillcell.odb`` and writes its SPEF; writes no database
   * - ``eco.tcl``
     - reads the database and the SPEF at each corner, edits, legalises,
       routes in place and writes ``5_4_eco.odb``
   * - ``eco_extract.tcl``
     - extracts ``5_4_eco.odb``
   * - ``eco_report.tcl``
     - the flow's timing of ``5_4_eco.odb`` from that extraction

In ``eco.tcl`` the fill cells are removed and global routing is opened
incrementally before the first edit. The edits come in this order: LVT cells
on paths inside the 10 ps setup margin go to their SLVT twins, as do the
drivers of nets over their slew limit; every net of more than 32 loads on
such a path gets a buffer for its farther half of the loads; the resizer
repairs setup to the margin and then hold to 12 ps, with the ``HB`` delay
cells freed. The resizer estimates the nets that it creates or changes from
placement, and every other net keeps its extracted parasitics. Every cell
that kept its footprint is locked during detailed placement, so only new and
resized cells move. Each net whose pins changed or moved loses its wire, and
global routing ends, which gives those nets new guides. The detailed router
keeps every net that still has its wire. Where it stops on DRT-1231 the net
of that pin loses its wire too and the router runs again. The stage stops
with an error unless the router's final report holds no violation. The fill
goes back, supplies are connected and the database is written.

Run ``top-eco-1``
-----------------

Run ``top-eco-1`` applied the stage, as it now stands in the scripts, to the
routed database of ``top-final-8`` at four threads, in a development folder
with the flow's own environment (the ORFS ``run`` target), and not through
``make top-eco``. The run's script also estimated the split nets again
through a cell lookup that found nothing (STA-0349), so that step changed
nothing, and it has since been removed. Its edits:

::

    eco: before: setup -12.4 ps at slow, 41 endpoints under 10 ps; hold -3.0 ps at fast, -6.6 ps at slow, 5 endpoints under 12 ps; 5 pins over their slew limit
    eco: slew, 5 drivers to SLVT: setup -6.8 ps at slow, 33 endpoints under 10 ps; ...
    eco: u_egress/net7642: 32 of 64 loads behind eco_split_1 at 257.355 9.871
    eco: u_egress/net7699: 31 of 62 loads behind eco_split_2 at 188.642 19.929
    eco: split nets estimated: setup 1.9 ps at slow, 6 endpoints under 10 ps; ...
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: hold repair: setup 11.3 ps at slow, 0 endpoints under 10 ps; hold 12.3 ps at fast, 16.8 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit
    eco: 50 cells to SLVT, 7 cells added, 0 resized, 0 nets removed; 15 nets changed, 8 wires removed, 7 without a wire

The two split nets are the ``hold_beat`` and ``out_tag`` load enables from
``out_ready``, which were the worst setup paths. Detailed placement moved
only the seven new cells (1.3 um at most). The router's count of violations
fell to zero in its fifth pass:

::

    [INFO DRT-0199]   Number of violations = 397.
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 123.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: 0 routing violations

The written database kept the router's patches (66,641 patch rectangles
against 66,656 before, in the same census), and the flow's extraction of it
reads:

::

    eco: extracted: setup 13.4 ps at slow, 0 endpoints under 10 ps; hold 12.3 ps at fast, 16.8 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit

The worst setup endpoint is now ``u_egress/out_beat[169]``, and the worst hold
endpoint ``u_ingress/port_data[82]``'s scan input. Sign-off's own view, from
``signoff run --only slack,electrical`` on a copy of ``signoff/fre_top.toml``
whose ``odb`` points at this database:

::

    PASS  slack        66 of 66 items passed, 95 s
    FAIL  electrical   18 of 19 items passed, 95 s
            fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_out[0], ...

The ``port_buffers`` item is the open item of ``top-final-8``, which the ECO
does not touch.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-final-8`` (Vt swaps only)
     - ``top-eco-1``
   * - setup at SS, func, sign-off
     - +10.7 ps
     - +29.4 ps
   * - setup at SS, the flow's extraction
     - -6.8 ps
     - +13.4 ps
   * - hold at FF, func, sign-off
     - +2.3 ps
     - +12.3 ps
   * - hold at TT, func, sign-off
     - +2.5 ps
     - +17.7 ps
   * - hold at SS, func, sign-off
     - +8.0 ps
     - +16.8 ps
   * - cells added
     - 0
     - 7 (two split buffers, five hold buffers)
   * - cells to SLVT
     - 65 (15 of them clock buffers)
     - 50, no clock buffer
   * - SLVT share (target check)
     - 11.5% of 38,593 cells
     - 11.5% of 38,600 cells (4,432), limit 35%
   * - detailed router violations
     - not routed
     - 0
   * - run time of the stage
     - a few minutes
     - about 50 minutes: extraction 17 s, edits 2.5 min, detailed route
       46 min, check extraction and report 1 min

The flow's extraction still reads setup about 16 ps below sign-off's, as in
``top-final-8``, while its hold figure equals sign-off's. The hold buffers
replace the swaps of the gated clock subtree, so the clock tree is now as
built. The detailed route took most of the time because its first three
passes visit the whole level in incremental mode, whatever the size of the
change; the machine was shared with another router at eight threads.

What was not checked
--------------------

- ``make top-eco`` itself was not run; its four sessions were run one after
  another outside make, with the same scripts and variables, and
  ``make -n top-eco`` shows the recipe. Finish and GDS were not run on the
  new database, so sign-off's routing, antenna, DRC and LVS checks have not
  seen it. The router's count and the flow's antenna check are zero.
- Determinism at four threads was not shown by a second identical run.
- The DRT-1231 retry did not occur in this run, and the stage's check that
  the router's report holds no violation has not yet been seen to fail on a
  bad input.
- During repair the two split nets kept the extraction of their whole tree,
  which overstates them, and nets that the resizer changed were judged from
  placement estimates. The figures above come from a fresh extraction of the
  written database, not from those estimates.
- The target check also fails on macro orientation, on the unchanged input
  database as well as on the ECO's; the ECO does not move macros.

On the routed top of closure-1
------------------------------

Run ``top-eco-2`` ran the stage's four sessions, then finish and GDS, at
d287a5b on the routed top of ``closure-1`` (a copy of its build taken
before that run's own ECO). The router again ended at zero:

::

    eco: hold repair: setup 25.0 ps at slow, 0 endpoints under 10 ps; hold 12.1 ps at fast, 26.7 ps at slow, 0 endpoints under 12 ps; 95 pins over their slew limit
    eco: 0 cells to SLVT, 26 cells added, 0 resized, 0 nets removed; 52 nets changed, 0 wires removed, 52 without a wire
    eco: 0 routing violations

A sign-off run of ``slack``, ``electrical`` and ``clocks`` on the result
passed all 66 slack items, with setup +24.8 ps at SS and hold +12.1 ps at
FF, where ``closure-1``'s own ECO had left +25.0 ps and +7.4 ps. The 95 clamp
inputs over their slew limit and the one clock pin stay, as they must: the
ECO does not touch the held nets from the slices to their clamps, nor the
clock tree. ``make top-eco`` itself first runs in the next full run.
