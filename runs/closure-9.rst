Closure run 9: both levels with the pressure threshold shared by all banks
==========================================================================

Each bank's sweep used to step its own pressure threshold after its own
pass. A bank whose pointer waited on its nominations (many slots to take at
one threshold, or a record register held full by a stalled egress) fell
behind, and the other banks stepped down and expired younger slots before it
had reached its older ones. From 990bb95 all eight banks keep one
threshold: each sweep reports a finished pass, each slice sends the AND of
its two banks on the new output ``pressure_done``, and the new top module
``fre_passctl`` sends the new slice input ``pressure_step`` to all four
slices once all four report done. A tick at threshold 7 starts a new pass
in every bank, since the threshold cannot rise with the ages there, and the
top sends no step in a tick cycle. ``fre_passctl`` holds the next step back
for three cycles after a step, a tick or a cycle without pressure, the time
that the done bits take to come back fresh. Slack that crosses an SRAM, the
SRAM part of the power and the drop, and the stuck-at coverage are
estimates.

RTL, proof and testbench
------------------------

``verif/sby/fre_passctl.sby`` proves by k-induction (depth 8, 3 s) that
``pressure_step`` reaches a bank only once that bank has finished its pass,
and that all eight banks keep one threshold. Its harness has the top's
``fre_passctl`` and four slices, each with the slice's port registers, its
epoch and two real sweeps on free slot contents. Its bad input delays a
slice's done by one register, starts under pressure with every pass
finished, and fails at step 6. The same start without the delay passes a
12-step run, which was run once by hand and is not in ``make verif``.

Two testbench cases were written from the interface specification (section
Expiry) and added to the pressure run (6d900ea):

.. list-table::
   :header-rows: 1

   * - case
     - cases
     - 55e443f (before)
     - 990bb95 (after)
   * - ``pressure_crowded_bank``
     - 64
     - 33 fail
     - all pass
   * - ``pressure_held_record``
     - 8
     - 8 fail
     - all pass

The pressure run now takes about 790,000 cycles. The testbench record gives
the cases and their limits.

Slice
-----

The slice was laid out on the build folder of ``closure-8`` (copied),
where every stage from synthesis on ran again, since the sweep changed.
Detailed routing took 30 minutes (7,741, 1,374, 926, 48, 6 and then 3
violations for six iterations, then 0). The first sign-off run (990bb95,
four threads) failed one check::

    FAIL  slack        68 of 69 items passed, 693 s
            fail setup/func/SS: -0.003378 ns (at least 0), g_bank[1].u_bank/execute_bypass$_DFF_P_/QN to g_bank[1].u_bank/slot_valid[53]$_SDFFE_PN0P_/D; 2 of 6508 endpoints miss, by 0.006416 ns in all

That is the path that had +3.2 ps in ``closure-8``: the bypass flop, three
buffers to a fanout of 82, and sixteen cells of the valid update. The
top's ECO stage now serves the slice too (d71295b). On this slice it moved 9
cells of the failing paths to SLVT and changed no net::

    eco: before: setup -3.4 ps at slow, 15 endpoints under 10 ps; hold 12.6 ps at fast, 37.0 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit
    eco: round 1, 9 cells to SLVT: setup 25.3 ps at slow, 0 endpoints under 10 ps; hold 12.6 ps at fast, 37.0 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit
    eco: 9 cells to SLVT, 0 cells added, 0 resized, 0 nets removed; 0 nets changed, 0 wires removed, 0 without a wire
    eco: extracted: setup 25.1 ps at slow, 0 endpoints under 10 ps; hold 12.6 ps at fast, 37.0 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit

Its incremental route began at 87 violations and came to 0 in six
iterations. The slice's timing views changed at the clock pin only (18.73
to 18.72 fF, clock arcs by about 0.1 ps). Detailed placement of the top ran
again on them and came out the same, and the tree stage was kept, although
it had read the old views: its stamp did not hash them. The tree, route and
ECO stamps now hash the slice's views (af5dac4), and the top's tree stage
onward ran again.

The second sign-off run (d71295b, four threads, 1,389 s)::

    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=18985 ... power_mw=19.102 period_ns=1.111 setup_slack_ns=0.0251 hold_slack_ns=0.012649 ...

Mutants stay at 28 of 30 and 18 of 20, with the survivors of before (8,
18, 93 and 109, the last two numbered 92 and 108 before). Lines are 100%
and branches 98.54%: the step at threshold 0 (``fre_sweep``, the arm that
keeps 0) is not reached, beside the ``TICKS`` of 7.

The slice's own steps of ``make signoff``, run as their make targets on
the ECO's layout::

    check_targets: pass SLVT share: 19.1% of 22063 cells (4223 SLVT), limit 35%
    atpg: PASS fre_slice: test coverage 97.19% (target 95%), fault coverage 96.48%, 3039 patterns, 21.4 ms
    patcheck: PASS fre_slice: 0 of 196487 compared bits differ (183239 unload, 13248 po), 68 patterns (64 capture), icarus, 412 s

Top level
---------

The top's layout ran from synthesis on, since its RTL and the slice's
abstract changed. Its tree stage onward ran again after the slice's ECO
(af5dac4). Detailed routing took 44 minutes (14,232, 1,623, 1,131, 17, 6, 6
and 0 violations), and the ECO began with setup met and hold short at FF::

    eco: before: setup 37.5 ps at slow, 0 endpoints under 10 ps; hold 3.9 ps at fast, 24.1 ps at slow, 84 endpoints under 12 ps; 0 pins over their slew limit
    eco: hold repair: setup 37.5 ps at slow, 0 endpoints under 10 ps; hold 12.1 ps at fast, 24.4 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit
    eco: 0 cells to SLVT, 76 cells added, 0 resized, 0 nets removed; 152 nets changed, 0 wires removed, 152 without a wire

The first route session came to 313 and then 142 violations and stopped on
DRT-1231, and the second session routed with 333, 147, 136, 2, 2 and 0::

    eco: DRT-1231 on u_egress/hold_beat\[145\]$_DFFE_PP_/SE, net net10240 loses its wire
    eco: extracted: setup 37.4 ps at slow, 0 endpoints under 10 ps; hold 11.5 ps at fast, 24.1 ps at slow, 1 endpoints under 12 ps; 0 pins over their slew limit

The top's sign-off ran at a9a04de with eight threads, beside the top's own
checks, and took 2,693 s::

    SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=31900 ... power_mw=122.85 period_ns=1.111 setup_slack_ns=0.024979 hold_slack_ns=0.011538 ...

The worst setup path is still ``out_ready`` to the egress holding
registers (+25.0 ps). The worst hold at FF, +11.5 ps, is between two record
registers of ``fre_cplq`` on a scan path. The top's mutants are 27 of 30
and 20 of 20. Beside the two survivors of before (``beyond_total | last``
in ``fre_bank``, proved equivalent by ``make verif``, and the register
port's reset synchronizer), survivor 22 was new: bit 5 of the pass end that
a tick at threshold 7 sets, stuck at 0 in one bank of slice 1. No testbench
case ticked at threshold 7 inside a pass with slots that then reach age 7
behind the mutated pass end. Lines are 99.8% and branches 99.4%, with the
two sweep arms of the slice unreached here too.

The testbench case ``pressure_tick_restart`` (testbench record), written
from the specification afterwards, fails 8 of its 16 cases on that mutant
in a scratch copy and passes on the RTL. With it, sign-off's mutant check
ran again on its own at both levels (``--only mutants``, ``--only
mutants,coverage`` at the slice)::

    fre_top    all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
    fre_slice  all 93.333 %, 28 of 30 caught; control 90 %, 18 of 20 caught; lines 100 %, branches 98.54 %

The survivors are those of before at both levels. ``make bench`` passes at
both levels with the new case. The full sign-off runs above are not run
again for the new case, so their bench and mutant figures are those of the
testbench before it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure-8``
     - ``closure-9``
   * - setup at SS, slice / top
     - +3.2 / +26.0 ps
     - +25.1 / +25.0 ps
   * - hold at FF, slice / top
     - +9.5 / +9.6 ps
     - +12.6 / +11.5 ps
   * - cells placed, slice / top
     - 22,096 / 37,607
     - 22,063 / 38,088
   * - SLVT share, slice / top
     - 17.3% / 11.6%
     - 19.1% / 11.0%
   * - test coverage listed, slice / top
     - 97.10% / 95.78%
     - 97.19% / 95.78%
   * - patterns, slice / top
     - 2,486 / 5,675
     - 3,039 / 6,448
   * - power at TT, top with slices
     - 123.2 mW
     - 122.8 mW

Checks on the final layouts and netlists
----------------------------------------

The steps of ``make signoff`` after the layouts, each run as its make target
on the same build (a9a04de for the top's steps): the slice's three before
the top's layout ended (above), the top's beside its sign-off, and the rest
after it, in parallel chains::

    ok top_targets (57 s)
    check_targets: pass SLVT share: 11.0% of 38088 cells (4178 SLVT), limit 35%
    ok scan_shift (62 s)
    scan_shift: PASS fre_slice: 4 chains, 2797 flops shifted through (9 s)
    scan_shift: PASS fre_top: 16 chains, 17336 flops shifted through (54 s)
    ok reset_xcheck (49 s)
    xcheck fre_slice: PASS, dsp_credit, cpl_valid, slice_ready, slice_idle, pressure_done known in every cycle after reset (9 s)
    ok atpg_top (778 s)
    atpg: PASS fre_top: test coverage 95.78% (target 95%), fault coverage 95.01%, 6448 patterns, 70.14 ms
    ok patterns_top (155 s)
    patcheck: PASS fre_top: 0 of 1175584 compared bits differ (1151904 unload, 23680 po), 68 patterns (64 capture), verilator, 4 runs, 155 s
    ok power_cycle (672 s)
    netlist_6_final: power cycles 2, fragments accepted 691, frames 180, punted 264, outstanding 0
    ok sram_power (1 s)
    ok flat_timing (497 s)
    flat_timing: PASS func SS setup 25.1 ps hold 15.2 ps
    flat_timing: PASS func FF setup 164.7 ps hold 11.7 ps
    ok flat_capture (172 s)
    ok handoff (693 s)
    handoff_check: PASS
    ok drop_125 (1152 s)
    ir_levels: pass VDD_SW bump to cell 11.213 mV, 1.602% at u_slice3 and clkbuf_4_0__f_clk, against 3.0%
    ir_levels: pass VSS bump to cell 10.031 mV, 1.433% at u_slice0 and clkbuf_4_1__f_clk, against 3.0%
    ir_levels: pass VDD bump to cell 8.869 mV, 1.267% against 3.0%

With the two layouts and both sign-off runs, every step of ``make signoff``
passed on this build, but as separate targets, not as one whole run from a
clean checkout. The top's collapsed test coverage is 95.11%. The UPF
read-back of the power cycle counts 207 clamped outputs a slice, the new
``pressure_done`` among them. ``make pictures`` drew the committed layout
pictures from this build; the drop maps of ``make ir125`` stayed in the
build.

The landing checks (``bash .ci/run`` with an empty home folder) on a clean
clone at af5dac4: 12 passed, 0 failed, 17 minutes; and at 912385e, with
``pressure_tick_restart``: 12 passed, 0 failed, 14 minutes. The later
commits change only documents and run records.

Not run
-------

A whole ``make signoff`` from a clean checkout and ``signoff run
--release``, so no release carries the shared threshold.
