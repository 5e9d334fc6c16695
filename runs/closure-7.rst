Closure run 7: both levels after the sweep's pressure-order mend
================================================================

The timer sweep of the slice changed twice for the pressure order of the
interface specification (section Expiry): the threshold rises with the ages
at each tick (c12d505), and each pressure pass counts from where the
pointer stood when pressure began (99fa6f2). Both levels were laid out
again. Slack that crosses an SRAM, the SRAM part of the power and the drop,
and the stuck-at coverage are estimates.

Slice trials
------------

The slice was built three times, each on a fresh clone: the first two from
an empty build folder, the third on the second's build.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - flow at global routing
     - sign-off
   * - ``slice-final-4``
     - c12d505
     - the tick mend
     - timing repair WNS +48.5 ps, 2 gate clones
     - slew over 0.32 ns on 4 pins at SS, 6 at TT and 15 at FF (worst
       0.3479 ns at FF); setup met
   * - ``slice-final-5``
     - 99fa6f2
     - passes from the onset, no gate clones
     - timing repair WNS +34.1 ps
     - slews met; setup -13.7 ps at SS, 17 endpoints (``execute_bypass``
       to ``slot_valid`` in bank 1)
   * - ``closure-7`` slice
     - 94627d9
     - clones again, slews repaired after the timing repair
     - WNS +44.1 ps after timing repair, +36.3 ps after the second slew
       repair (1 violation, 1 buffer)
     - SIGNOFF PASS: setup +9.3 ps, hold +9.7 ps, slews met

In ``slice-final-4`` the slew misses sat on one net in bank 1, a BUFx10
driving 66 loads, among them two clones (a BUFx8 and an INVx6) that the
timing repair of global routing had added after the step's slew repair::

    fail slew/func/FF: 15 pins over; worst g_bank[1].u_bank/place4590/A 0.3479 ns (at most 0.32), clone7027/A 0.3475 ns (at most 0.32)

Turning clones off (``slice-final-5``) met every slew but cost the setup
that the clones had bought::

    fail setup/func/SS: -0.013674 ns (at least 0), g_bank[1].u_bank/execute_bypass$_DFF_P_/QN to g_bank[1].u_bank/slot_valid[60]$_SDFFE_PN0P_/D; 17 of 6502 endpoints miss, by 0.06832 ns in all

The flow now keeps the clones and repairs slews once more after the timing
repair of global routing (``flow/scripts/grt_slews.tcl``, a hook after the
step that routes the changed nets again and writes the guides anew). The
route stage's stamp now covers its scripts. Synthesis, floorplan and
placement of ``closure-7``'s slice are those of ``slice-final-5`` (same
inputs by content), and clock tree synthesis onward ran again. The top's
layout was begun twice on the views of the first two trials and stopped
in placement and at global routing.

Slice sign-off and checks
-------------------------

The slice's sign-off ran with six threads on a fresh clone at 9a30b77 (the
commits after 94627d9 add the bench's pressure-order cases and documents)
and took 1,200 s::

    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.009274 hold_slack_ns=0.009718 ...

Its ``--record`` wrote the slice's rows of ``runs/signoff.csv``. The worst
setup path is ``execute_bypass`` to a record register in bank 0, the worst
slew 0.29 ns at SS. The slice's own steps of ``make signoff``, run as their
make targets on the same build::

    ok slice_targets (8 s)
    check_targets: pass SLVT share: 20.3% of 22121 cells (4492 SLVT), limit 35%
    ok atpg_slice (102 s)
    atpg: PASS fre_slice: test coverage 97.17% (target 95%), fault coverage 96.47%, 2977 patterns, 20.93 ms
    ok patterns_slice (426 s)
    patcheck: PASS fre_slice: 0 of 198156 compared bits differ (184972 unload, 13184 po), 68 patterns (64 capture), icarus, 426 s

Collapsed, the test coverage is 96.46%.

The slice's bench, mutants and coverage in this run: 15 of 15 bench items
(the twelve runs with both new pressure cases), 24 of 24 gate-level runs,
mutants 28 of 30 and 18 of 20, lines 100% and branches 99.23%. The
testbench record gives the survivors.

Top level
---------

The top's layout ran on a fresh clone at 94627d9 (``make top-final``) on
the new slice's views. Floorplan and global placement were those of the
first, stopped begin (same inputs by content, since the slice's abstract
did not change); detailed placement onward ran again. Global and detailed
routing finished with no violation (four extra iterations), and the ECO
began from -15.2 ps::

    eco: before: setup -15.2 ps at slow, 36 endpoints under 10 ps; hold 1.1 ps at fast, 18.7 ps at slow, 84 endpoints under 12 ps; 0 pins over their slew limit
    eco: hold repair: setup 10.0 ps at slow, 0 endpoints under 10 ps; hold 12.0 ps at fast, 22.2 ps at slow, 0 endpoints under 12 ps; 0 pins over their slew limit
    eco: 9 cells to SLVT, 76 cells added, 0 resized, 0 nets removed; 152 nets changed, 76 wires removed, 76 without a wire
    eco: DRT-1231 on u_cplq/slice_queue\[2\].entry\[1\].rec\[166\]$_DFF_P_/SE, net net10104 loses its wire

The incremental route stopped once on a pin without an access point, and
the stage routed again as it is written to. That second route ended after
64 iterations with 201 violations, and the stage stopped as it must::

    eco: 201 routing violations
    [ERROR FLW-0924] eco: 201 routing violations after the incremental route

The violations (107 metal spacing, 48 shorts, 39 end-of-line keep-out and
7 others) lie on M1 and M2, most between clock nets (``clk_regs``, the
clock-gated nets of ``u_cplq`` and ``u_egress``) and the supply rails,
across the middle and east of the die below y = 150 um. In ``closure-6``
the same stage added 42 cells and routed them with no violation; here it
added 76 hold cells and one split buffer. The cause was not found in this
session. The top therefore has no final layout, sign-off run or checks at
this commit, and its steps of ``make signoff`` and the whole target stay
open.

Checks of the RTL at the present commit
---------------------------------------

The landing checks (``bash .ci/run`` with an empty home folder) on a clean
clone at 3ab5450: 12 passed, 0 failed, 999 s. Among them the top's mutants
(28 of 30, 20 of 20) and coverage (99.78% of lines, 99.58% of branches),
the slice's, and the mutant proofs with the stamp proof's harness updated
for the sweep's new tick input and pass end.

Not run
-------

The top's layout to GDS, both levels' flat timing, scan shift through all
chains, the four-state reset run, the power cycle on the final netlists,
the SRAM power check, the drop at 1.25 times, the top's ATPG and pattern
check, the hand-off, ``signoff run --release`` and a whole ``make signoff``.
