Closure run 8: both levels with the sweep's pass end, ECO routed in new sessions
================================================================================

The sweep's pressure pass now ends on the slot before the one under the
pointer in the first cycle of pressure (2f054a8), so a pointer that waits on
a nomination as pressure begins no longer cuts the first pass at threshold 7
to one slot. The testbench case ``pressure_stalled_expiry`` (6df7e8f) holds
it. Both levels were laid out again, and the top's ECO now routes in
sessions of its own (1369827), at eight threads (ad23c7a). Slack that
crosses an SRAM, the SRAM part of the power and the drop, and the stuck-at
coverage are estimates.

Why the ECO of closure-7 stopped
--------------------------------

The ECO's incremental route in ``closure-7`` stopped on DRT-1231 (a pin
without an access point) at 70% of its first pass, with 201 violations.
The stage then removed that net's wire and called the router again in the
same session. That second route read neither the technology nor the design
again and began where the stopped one had left off::

    Completing 70% with 201 violations.
    eco: DRT-1231 on u_cplq/slice_queue\[2\].entry\[1\].rec\[166\]$_DFF_P_/SE, net net10104 loses its wire
    ...
    Completing 10% with 201 violations.

It came down to 201 violations in four iterations and held there for 60
more. So the router, stopped by an error, had kept its half-routed state in
the session. The ECO now writes its
edits with their guides (``5_4_eco_edit.odb``), and ``eco_route.tcl`` routes
them in a session of its own. On DRT-1231 it removes that net's wire, writes
the database again and ends, and make starts a new session, at most five
times.

Run ``eco-route-1`` applied the new stage to ``closure-7``'s routed top on a
clone at 1369827 (four threads). The edits were those of ``closure-7`` (9
cells to SLVT, 76 hold cells, 1 split buffer), and the first session
stopped on DRT-1231 on the same pin after 26 minutes. The second session
routed in five iterations and 74 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 314
     - 148
     - 147
     - 5
     - 0

::

    eco: extracted: setup 21.9 ps at slow, 0 endpoints under 10 ps; hold 2.0 ps at fast, 22.7 ps at slow, 10 endpoints under 12 ps; 0 pins over their slew limit

Its sign-off run (without ``--record``, at 1369827) passed every check but
the record check, which compared it with release 1.1's figures::

    SIGNOFF FAIL fre_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
            fail setup_slack_ns: 0.02693, recorded as 0.003007 (within 0.0222)

Setup came out at +26.9 ps and hold at +2.0 ps at FF. That layout was not
kept, since the sweep changed again, but it showed that the stage routes
the edits of ``closure-7`` with no violation. The ECO now runs at eight
threads: the router peaks near 19 GB at four and eight threads alike.

Slice
-----

The slice was laid out on a fresh clone at 2f054a8 (``make top-final``,
eight threads), on a build folder copied from ``closure-7``. Synthesis
onward ran again, since the sweep changed. Its sign-off ran at 6df7e8f,
with the new case in the bench (four threads, 1,839 s)::

    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=18969 ... power_mw=19.21 period_ns=1.111 setup_slack_ns=0.003199 hold_slack_ns=0.009504 ...

The slice's own steps of ``make signoff``, run as their make targets on the
same build::

    ok slice_targets (9 s)
    check_targets: pass SLVT share: 17.3% of 22096 cells (3824 SLVT), limit 35%
    ok atpg_slice (95 s)
    atpg: PASS fre_slice: test coverage 97.10% (target 95%), fault coverage 96.38%, 2486 patterns, 17.49 ms
    ok patterns_slice (426 s)
    patcheck: PASS fre_slice: 0 of 198622 compared bits differ (185438 unload, 13184 po), 68 patterns (64 capture), icarus, 426 s

Collapsed, the test coverage is 96.32%. The setup margin fell from +9.3 ps
to +3.2 ps. Mutants stay at 28 of 30 and 18 of 20 with the same survivors,
lines 100% and branches 99.2%.

Top level
---------

The top's layout ran in the same ``make top-final`` after the slice's
views. Floorplan and global placement were those of ``closure-7`` (same
inputs by content, since the slice's abstract did not change), and
detailed placement onward ran again on the new slice's timing views.
Detailed routing took 68 minutes (14,182, 1,579, 1,054, 9, 1, 1 and 0
violations), and the ECO began with setup met and hold short at FF::

    eco: before: setup 31.8 ps at slow, 0 endpoints under 10 ps; hold -3.7 ps at fast, 11.0 ps at slow, 47 endpoints under 12 ps; 0 pins over their slew limit
    eco: hold repair: setup 31.8 ps at slow, 0 endpoints under 10 ps; hold 12.2 ps at fast, 23.1 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit
    eco: 0 cells to SLVT, 39 cells added, 0 resized, 0 nets removed; 78 nets changed, 0 wires removed, 78 without a wire

The first route session passed its first iteration (179 violations) and
stopped on DRT-1231 in the second::

    eco: DRT-1231 on u_bufmgr/link_row1\[30\]$_DFFE_PN_/SI, net net13374 loses its wire
    [ERROR FLW-0925] eco: route again in a new session

The second session routed with 179, 125, 125, 4 and 0 violations. The whole
stage took 68 minutes at eight threads::

    eco: extracted: setup 31.7 ps at slow, 0 endpoints under 10 ps; hold 9.6 ps at fast, 23.2 ps at slow, 1 endpoints under 12 ps; 0 pins over their slew limit

The top's sign-off ran at ad23c7a with eight threads, after the slice's, and
took 2,306 s::

    SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=31873 ... power_mw=123.19 period_ns=1.111 setup_slack_ns=0.026006 hold_slack_ns=0.00956 ...

The worst setup path is still ``out_ready`` to the egress holding
registers, now at +26.0 ps against +3.0 ps in release 1.1. Nothing was
changed for it; it comes from the new placement. The worst hold at FF,
+9.6 ps, ends on an SRAM's write data and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``closure-6``)
     - ``closure-8``
   * - setup at SS, slice / top
     - +22.6 / +3.0 ps
     - +3.2 / +26.0 ps
   * - hold at FF, slice / top
     - +13.4 / +11.7 ps
     - +9.5 / +9.6 ps
   * - cells placed, slice / top
     - 21,805 / 38,141
     - 22,096 / 37,607
   * - SLVT share, slice / top
     - 18.7% / 12.0%
     - 17.3% / 11.6%
   * - test coverage listed, slice / top
     - 97.00% / 95.72%
     - 97.10% / 95.78%
   * - patterns, slice / top
     - 2,807 / 6,233
     - 2,486 / 5,675
   * - power at TT, top with slices
     - 123.1 mW
     - 123.2 mW

Checks on the final layouts and netlists
----------------------------------------

The steps of ``make signoff`` after the layouts, each run as its make target
on the same build and clone (ad23c7a), in parallel chains:

::

    ok slice_targets (9 s)
    ok atpg_slice (95 s)
    ok patterns_slice (426 s)
    ok top_targets (46 s)
    check_targets: pass SLVT share: 11.6% of 37607 cells (4360 SLVT), limit 35%
    ok scan_shift (51 s)
    scan_shift: PASS fre_slice: 4 chains, 2794 flops shifted through (7 s)
    scan_shift: PASS fre_top: 16 chains, 17317 flops shifted through (43 s)
    ok reset_xcheck (37 s)
    ok atpg_top (770 s)
    atpg: PASS fre_top: test coverage 95.78% (target 95%), fault coverage 95.02%, 5675 patterns, 61.68 ms
    ok patterns_top (188 s)
    patcheck: PASS fre_top: 0 of 1176926 compared bits differ (1153246 unload, 23680 po), 68 patterns (64 capture), verilator, 4 runs, 188 s
    ok power_cycle (748 s)
    netlist_6_final: power cycles 2, fragments accepted 691, frames 180, punted 264, outstanding 0
    ok flat_timing (430 s)
    flat_timing: PASS func SS setup 3.2 ps hold 26.1 ps
    flat_timing: PASS func FF setup 156.6 ps hold 9.5 ps
    ok flat_capture (158 s)
    ok sram_power (0 s)
    ok drop_125 (1015 s)
    ir_levels: pass VDD_SW bump to cell 11.271 mV, 1.610% at u_slice3 and clkbuf_0_clk, against 3.0%
    ir_levels: pass VSS bump to cell 9.633 mV, 1.376% at u_slice0 and clkbuf_0_clk, against 3.0%
    ir_levels: pass VDD bump to cell 10.395 mV, 1.485% against 3.0%
    ok handoff (611 s)
    handoff_check: PASS

With the two layouts and both sign-off runs, every step of ``make signoff``
passed on this build, but as separate targets, not as one whole run from a
clean checkout. The top's collapsed test coverage is 95.10%. The flat
setup figure of +3.2 ps is the slice's own worst path. ``make pictures``
drew the committed layout pictures from this build.

The landing checks (``bash .ci/run`` with an empty home folder) on a clean
clone at ad23c7a: 12 passed, 0 failed, 1,154 s in all steps; and on a clean
clone at 0763a4e, which adds this record and the documents: 12 passed, 0
failed, 857 s.

Not run
-------

A whole ``make signoff`` from a clean checkout, ``signoff run --release``,
the four-state run of the top's patterns, and the order probe of the cross
bank break on the present RTL.
