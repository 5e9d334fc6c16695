Closure run 3: SIGNOFF PASS at both levels
===========================================

Run ``closure-3`` is ``make signoff`` on a fresh clone at 2d40ffe with an
empty build folder and eight flow threads (four for the ECO). It took
11,643 s (3 h 14 min) of wall time. It is the first whole run with the clamps fixed under their slice pins before global
placement, registers on clock branch nets moved to a leaf, the ``reg_clk``
flops at the end of chain 4, the SRAM power adder with its margin and the
ECO routed in place. Both levels give SIGNOFF PASS. One of the project's
own checks failed, the static drop at 1.25 times the workload, on a fault of
its make target and not of the design (section Drop at 1.25 times the
workload). Slack that crosses an SRAM, and the SRAM part of the power and the
drop, rest on the fakeram typical-only views and are estimates.

::

    ok slice_gds (1339 s)
    ok top_gds (6418 s)
    ok slice_signoff (0 s)
    ok top_signoff (1178 s)
    ok slice_targets (7 s)
    ok top_targets (33 s)
    ok scan_shift (47 s)
    ok reset_xcheck (40 s)
    ok flat_timing (486 s)
    ok power_cycle (538 s)
    ok sram_power (1 s)
    FAILED drop_125 (1019 s)
    ok handoff (536 s)
    12 passed, 1 failed

The slice's sign-off ran beside the top's layout, so its step shows no time
of its own.

Results
-------

::

    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks that did not apply are the same as in ``closure-1``, for the
same reasons (its record lists them).

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure-1``
     - ``closure-3``
   * - slice setup at SS, hold at FF
     - +22.6 ps, +13.4 ps
     - +22.6 ps, +13.4 ps (the slice is built the same)
   * - top setup at SS (func, slices_off)
     - +25.0 ps
     - +3.0 ps, +8.3 ps
   * - top hold at FF, TT, SS (worst over every mode)
     - +7.4, +8.1, +9.8 ps
     - +11.7, +17.6, +25.5 ps
   * - top setup at SS in shift
     - +1,064.5 ps
     - +1,064.5 ps
   * - top electrical, worst slew at SS
     - 95 clamp inputs over 0.32 ns (0.66 ns)
     - 0 over, worst 0.299 ns
   * - top clock pin slew at TT
     - 102.8 ps, one pin over 60 ps
     - 44.9 ps, 0 over
   * - top ``scan_out`` budgets (constrained)
     - ``scan_out[2]`` timed against the wrong chain
     - pass, the ``reg_clk`` flops end chain 4
   * - top placed cells, routed wire
     - 37,863, 504,869 um
     - 38,141, 496,302 um
   * - SLVT share (target check)
     - slice 18.7%, top 11.1%
     - slice 18.7%, top 12.0%
   * - power at TT on the workload, top and slice
     - 121.4 mW, 19.2 mW
     - 123.1 mW, 19.2 mW (estimates)
   * - drop at the workload, top (VDD, VDD_SW, VSS), slice
     - 1.07, 1.06, 1.39%, 0.24%
     - 1.12, 1.06, 1.35%, 0.24% (estimates)

Sign-off's function checks in this run give the same figures as in
``closure-1``. The top catches 28 of 30 mutants and 20 of 20 control
mutants and covers 99.8% of lines and 99.6% of branches, and the slice
catches 28 of 30 and 18 of 20 and covers 100% and 99.2%. The workload
bench gives 230.42 Gb/s and 11 cycles of latency.

The top's layout
----------------

Placement fixed the 824 clamps under their slice pins and held the 824 nets
from the slice outputs to them unbuffered::

    iso_nets: 824 nets from slice outputs to their clamps held unbuffered
    iso_nets: 824 clamps fixed under their slice pins

The layout repeats ``top-clamps-3``, with the same global route wire and
the same ECO figures. The tree's repair inserted
3,827 hold buffers, global routing ended at 565,048 um without overflow
after 3 extra iterations, and the router reached 0 violations in 35 minutes.
The ECO then met its own targets on the routed database and routed its
changes in place (586 violations, then 133, 125 and 0 in four
incremental passes, 40 minutes)::

    eco: before: setup -6.0 ps at slow, 48 endpoints under 10 ps; hold -2.4 ps at fast, 26.5 ps at slow, 42 endpoints under 12 ps; 0 pins over their slew limit
    eco: hold repair: setup 10.0 ps at slow, 0 endpoints under 10 ps; hold 12.0 ps at fast, 26.5 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit
    eco: 94 cells to SLVT, 42 cells added, 0 resized, 0 nets removed; 85 nets changed, 43 wires removed, 42 without a wire
    eco: 0 routing violations
    eco: extracted: setup 3.6 ps at slow, 12 endpoints under 10 ps; hold 11.7 ps at fast, 25.5 ps at slow, 2 endpoints under 12 ps; 0 pins over their slew limit

Two nets of 57 and 66 loads in ``u_egress`` were split, the setup repair
reached its 10 ps target on the ``out_ready`` path and the hold repair took
hold at FF to 12.0 ps, with 42 cells added in all. Routing the changes gave back 6.4 ps of setup, so the top
signs off with 3.0 ps of setup on that path::

    setup/func/SS | 0.003007 ns (at least 0), out_ready to u_egress/hold_beat[71]$_DFFE_PP_/D
    hold/func/FF | 0.011696 ns (at least 0), u_bufmgr/link_row0[13]$_DFFE_PP_/QN to u_bufmgr/u_next1/u_ram/addr_in[5]

The setup margin is thin. The path starts at the ``out_ready`` port with
its 560 ps budget and ends at the egress holding registers. In
``closure-1`` the worst setup was +25.0 ps with the clamps placed freely.
No attempt was made to widen the margin in this run.

Flat timing
-----------

Flat timing passed in every mode at SS and FF, with every loaded driver
annotated (2,020 drivers have no load):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup, hold
     - sign-off setup, hold
   * - func SS
     - +11.8 ps, +27.9 ps
     - +3.0 ps, +25.5 ps
   * - func FF
     - +169.0 ps, +11.8 ps
     - +180.4 ps, +11.7 ps
   * - slices_off SS
     - +16.1 ps, +27.9 ps
     - +8.3 ps, +27.9 ps
   * - slices_off FF
     - +167.9 ps, +11.8 ps
     - +182.3 ps, +11.7 ps
   * - shift SS
     - +1,064.5 ps, +27.9 ps
     - +1,064.5 ps, +25.5 ps
   * - shift FF
     - +1,085.6 ps, +11.8 ps
     - +1,085.6 ps, +11.7 ps

The worst setup path is the same ``out_ready`` path in both. Its data
arrival and its capture clock agree to 0.1 ps; what differs is the start
of the port budget. The constraints count the budget from the register
whose clock arrival is nearest the mean, and flat, that mean also counts
the slices' 11,136 registers. The reference moves from 567.4 to 558.6 ps at
SS (flat 8.8 ps better) and from 341.2 to 352.7 ps at FF (flat 11.5 ps
worse, the one gap over 10 ps). Hold differs by at most 2.4 ps.

Drop at 1.25 times the workload
-------------------------------

``make ir125`` runs sign-off's ir check on both final databases with the
rails at 0.56 V (0.7 V / 1.25), so that every instance draws 1.25 times its
current, and ``ir_levels.py`` then adds the levels' drops along each rail
and judges them at 0.7 V against 3%. The top's run failed its own bar and
stopped the target before the sum:

::

    fail drop/VSS: 2.1146 % (at most 2), 11.8 mV at clkbuf_5_2_0_clk_regs (110.7, 62.64)
    make[1]: *** [flow/ir.mk:117: ir125-top] Error 1

The run's percentages are of 0.56 V and its bar is the level's share at the
workload (2.0%), so it is not the bar at 1.25 times. 11.8 mV is 1.69% of
0.7 V, within the top's share of 2.5% at 1.25 times. In ``ir-final-1`` the
same target passed only because the top's VSS drop was lower (0.92% at the
workload against 1.35% now). The target now takes a failed run only when
its ir check judged every rail (``flow/scripts/ir_ran.py``, which fails on
the bad reports in ``tests/cases/ir``, ``make ir125-guard``, in CI), and
leaves the verdict to ``ir_levels.py``. Run by hand on this run's reports,
``ir_levels.py`` passes:

.. list-table::
   :header-rows: 1

   * - rail
     - top at 1.25 times
     - slice at 1.25 times
     - bump to cell
   * - ``VDD``
     - 9.80 mV
     -
     - 1.40%
   * - ``VDD_SW``
     - 9.30 mV at ``u_slice3``
     - 2.12 mV
     - 1.63% (11.42 mV)
   * - ``VSS``
     - 11.84 mV
     - 1.80 mV
     - 1.69% (the top's own worst; 1.34% through a slice)

These figures rest on the SRAMs' stated power and are estimates.

Run closure-4
-------------

Run ``closure-4`` is ``make signoff`` at c99ede3 on this run's build
(1 h 10 min). Between 2d40ffe and c99ede3 only the drop target, its guard,
CI and the documents changed. The content stamps of every layout stage
matched, so no stage ran again, and both sign-off runs and every own check
ran anew::

    ok slice_gds (2 s)
    ok top_gds (3 s)
    ok slice_signoff (685 s)
    ok top_signoff (1302 s)
    ok slice_targets (7 s)
    ok top_targets (38 s)
    ok scan_shift (58 s)
    ok reset_xcheck (47 s)
    ok flat_timing (474 s)
    ok power_cycle (528 s)
    ok sram_power (1 s)
    ok drop_125 (741 s)
    ok handoff (343 s)
    13 passed, 0 failed

Both levels give SIGNOFF PASS with the same figures as above, and
``runs/signoff.csv`` is unchanged by its record. The drop target took the
top's failed scaled run through its guard and passed in ``ir_levels.py``::

    ir_ran: drop/VSS 11.8 mV (fail against the scaled rail's bar)
    ir_ran: the ir check ran on 3 rails; ir_levels judges the drop at 0.7 V
    ir_levels: pass VDD_SW bump to cell 11.423 mV, 1.632% against 3.0%
    ir_levels: pass VSS bump to cell 9.379 mV, 1.340% against 3.0%
    ir_levels: pass VDD bump to cell 9.797 mV, 1.400% against 3.0%

The VSS line judged only the paths through a slice, while the top's own
cells drop 11.8 mV (1.69%). ``ir_levels.py`` now judges each rail at its
worst cell in either level (74f0c6d; with a 1.5% bar it fails VSS at
1.69%, where the old judging passed it at 1.34%). ``make ir125`` at 74f0c6d
on the same build (run ``ir-final-2``) gives:

::

    ir_levels: pass VDD_SW bump to cell 11.423 mV, 1.632% at u_slice3 and clkbuf_0_clk, against 3.0%
    ir_levels: pass VSS bump to cell 11.842 mV, 1.692% at clkbuf_5_2_0_clk_regs in the top, against 3.0%
    ir_levels: pass VDD bump to cell 9.797 mV, 1.400% against 3.0%

``signoff run --release`` on this build at c99ede3 (run ``release-2``)
gives SIGNOFF PASS at both levels::

    SIGNOFF PASS fre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` an open item fails, and none is open. Run without
``--record``, the ``record`` check compares the run's figures with
``runs/signoff.csv`` and passes all 17 items at each level. Run
``release-1``, the same on this run's build at 2d40ffe, gave the same two
lines.

What was not checked
--------------------

- The thin setup margin at the top (3.0 ps) was not widened.
- No ``make signoff`` from a clean checkout ran at c99ede3 or later;
  ``closure-4`` reused this run's layouts through their content stamps.
- Capture is still not a timed mode (the README lists it).
