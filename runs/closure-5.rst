Closure run 5: every check passes from a clean checkout
========================================================

Run ``closure-5`` is ``make signoff`` on a fresh clone at e0b1da6 with an
empty build folder and eight flow threads (four for the ECO). It took
11,904 s (3 h 18 min) of wall time. Both levels give SIGNOFF PASS, and
every one of the project's own checks passes, so this is the first whole
run from a clean checkout in which all 13 steps pass. Slack that crosses an SRAM, and the
SRAM part of the power and the drop, rest on the fakeram typical-only views
and are estimates.

::

    ok slice_gds (1308 s)
    ok top_gds (6693 s)
    ok slice_signoff (0 s)
    ok top_signoff (1231 s)
    ok slice_targets (6 s)
    ok top_targets (34 s)
    ok scan_shift (52 s)
    ok reset_xcheck (42 s)
    ok flat_timing (450 s)
    ok power_cycle (538 s)
    ok sram_power (1 s)
    ok drop_125 (972 s)
    ok handoff (577 s)
    13 passed, 0 failed

The slice's sign-off ran beside the top's layout, so its step shows no time
of its own.

Between 2d40ffe (``closure-3``) and e0b1da6 the layout inputs did not
change. The drop target gained its guard (c99ede3), the drop sum judges
each rail at its worst cell in either level (74f0c6d), and the rest were
documents, CI and script comments. Each layout repeats ``closure-3``:
the same three slice views byte for byte, the same global route
(565,048 um), the same ECO lines, and the same figures in sign-off, whose
``--record`` left ``runs/signoff.csv`` unchanged.

Results
-------

::

    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure-5``
   * - slice setup at SS, hold at FF
     - +22.6 ps, +13.4 ps
   * - top setup at SS (func, slices_off)
     - +3.0 ps, +8.3 ps
   * - top hold at FF (worst over every mode)
     - +11.7 ps
   * - top placed cells (target check, without the 97 tie cells), routed wire
     - 38,141, 496,302 um
   * - power at TT on the workload, top and slice
     - 123.1 mW, 19.2 mW (estimates)
   * - flat timing, worst setup and hold
     - +11.8 ps (func SS), +11.8 ps (FF)
   * - drop at 1.25 times the workload, bump to cell
     - VDD 1.40%, VDD_SW 1.63%, VSS 1.69% (estimates)

The ECO stage wrote the same lines as in ``closure-3``::

    eco: 94 cells to SLVT, 42 cells added, 0 resized, 0 nets removed; 85 nets changed, 43 wires removed, 42 without a wire
    eco: 0 routing violations
    eco: extracted: setup 3.6 ps at slow, 12 endpoints under 10 ps; hold 11.7 ps at fast, 25.5 ps at slow, 2 endpoints under 12 ps; 0 pins over their slew limit

The drop target took the top's failed scaled run through its guard and
judged each rail at its worst cell::

    ir_ran: the ir check ran on 3 rails; ir_levels judges the drop at 0.7 V
    ir_levels: pass VDD_SW bump to cell 11.423 mV, 1.632% at u_slice3 and clkbuf_0_clk, against 3.0%
    ir_levels: pass VSS bump to cell 11.842 mV, 1.692% at clkbuf_5_2_0_clk_regs in the top, against 3.0%
    ir_levels: pass VDD bump to cell 9.797 mV, 1.400% against 3.0%

Its maps are the same files as those of ``ir-final-2`` in ``runs/img``.

Flat timing passed in every mode at SS and FF with every loaded driver
annotated, with the same slacks as ``closure-3``::

    flat_timing: PASS func SS setup 11.8 ps hold 27.9 ps
    flat_timing: PASS slices_off SS setup 16.1 ps hold 27.9 ps
    flat_timing: PASS shift SS setup 1064.5 ps hold 27.9 ps
    flat_timing: PASS func FF setup 169.0 ps hold 11.8 ps
    flat_timing: PASS slices_off FF setup 167.9 ps hold 11.8 ps
    flat_timing: PASS shift FF setup 1085.6 ps hold 11.8 ps

Release run
-----------

``signoff run --release`` on this build (run ``release-3``, slice with four
threads, top with seven, each with its own output folder) gives SIGNOFF
PASS at both levels::

    SIGNOFF PASS fre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` an open item fails, and none is open. The ``record``
check compares the run's figures with ``runs/signoff.csv`` and passes all
17 items at each level. Release 1.0 is now this build at e0b1da6.

What limits the top's setup
---------------------------

The worst setup path runs from the ``out_ready`` port to the egress
holding registers (``u_egress/hold_beat``) and meets its time by 3.0 ps.
From sign-off's report at SS in func:

.. list-table::
   :header-rows: 1

   * - part of the path
     - time
   * - reference register's clock (late), where the port budget starts
     - 567.4 ps
   * - port budget
     - 560.0 ps
   * - port net and its buffer
     - 78.3 ps
   * - pop, and the choice of register for the next beat, to the holding register's load
     - 173.0 ps
   * - two BUFx24 stages of its fanout tree (29 loads each)
     - 95.6 ps
   * - lane multiplexer
     - 68.2 ps
   * - data arrival
     - 1,542.5 ps
   * - capturing register's clock (early), plus the period
     - 1,608.8 ps
   * - uncertainty and library setup
     - 63.3 ps
   * - slack
     - +3.0 ps

The reference register (``u_dispatch/g_slice[3].held_desc[18]``) and the
holding register share the clock path down to ``clkbuf_1_1_1_clk_regs``.
On that shared part the late and the early arrival already differ by
44.8 ps (400.1 ps against 355.3 ps, from the derate), and the report
gives the path no reconvergence credit for it, since its start is a port.
Their own branches differ by another 24.8 ps. The logic after the port
buffer is ten cells deep, because ``out_ready`` decides through the pop whether the output register
stays full, which of the output, holding and residue registers a new beat
goes to, and each lane's source, and that choice fans out to the 256 beat
registers.

Two changes could widen the margin, and neither was made in this run.
The holding register's next value could be formed for both values of the
pop, with ``out_ready`` choosing between them at the last multiplexer, so
that the port's path shrinks to the port buffer, a fanout tree and one
multiplexer. That is an RTL change to ``fre_egress`` and needs the
testbench and a new layout. Clocking the holding registers later would
take the time from their own paths into the output register. The layout and
the RTL stay as signed off.

What was not checked
--------------------

- The thin setup margin at the top (3.0 ps) was not widened.
- Capture is still not a timed mode (the README lists it).
