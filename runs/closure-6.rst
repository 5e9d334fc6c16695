Closure run 6: release 1.1 from a clean checkout
=================================================

Run ``closure-6`` is ``make signoff`` on a fresh clone at 5880bd2 with an
empty build folder and eight flow threads (four for the ECO). It took
14,281 s (3 h 58 min) of wall time; the four-state pattern run
``four-state-1`` (three threads) shared the machine for its first 68
minutes, and the two release runs for its last 75. All 18 steps pass:
the 13 of ``closure-5`` and the five test steps of release 1.1 (flat timing
in capture, stuck-at ATPG of each level, the pattern check of each level).
Slack that crosses an SRAM, the SRAM part of the power and the drop, and
the coverage, which rests on the kit's fakeram behavioural model, are
estimates.

::

    ok slice_gds (1400 s)
    ok top_gds (6728 s)
    ok slice_signoff (0 s)
    ok top_signoff (1476 s)
    ok slice_targets (7 s)
    ok top_targets (38 s)
    ok scan_shift (51 s)
    ok reset_xcheck (43 s)
    ok flat_timing (564 s)
    ok flat_capture (187 s)
    ok power_cycle (666 s)
    ok sram_power (1 s)
    ok drop_125 (1180 s)
    ok atpg_slice (80 s)
    ok atpg_top (663 s)
    ok patterns_slice (302 s)
    ok patterns_top (156 s)
    ok handoff (744 s)
    failed: none
    18 passed, 0 failed

The slice's sign-off ran beside the top's layout, so its step shows no time
of its own.

Between e0b1da6 (``closure-5``) and 5880bd2 the layout inputs did not
change: the commits add the capture mode to the constraints and the
sign-off configurations, the ATPG, the pattern check, the new steps and
hand-off views, and documents. Each layout repeats ``closure-5``: the
slice's three timing views, its abstract and both final netlists byte for
byte, both final DEFs equal but for their header, the same ECO lines, and
the same figures in sign-off, whose ``--record`` left ``runs/signoff.csv``
unchanged (it was renewed for capture by ``capture-2``). The ATPG wrote the
same pattern files as ``dft-1``, byte for byte at both levels, so the
pattern runs on the build of ``closure-5`` (``four-state-1`` among them)
hold for this build too. The GDS files differ only in their time stamps.

Results
-------

::

    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure-6``
   * - slice setup at SS, hold at FF (every mode)
     - +22.6 ps, +13.4 ps
   * - top setup at SS (func, slices_off)
     - +3.0 ps, +8.3 ps
   * - top hold at FF (worst over every mode, capture included)
     - +11.7 ps
   * - capture setup at SS (slice, top)
     - +6,058.4 ps, +1,064.5 ps
   * - flat timing, worst setup and hold
     - +11.8 ps (func SS), +11.8 ps (FF)
   * - flat timing in capture, setup at SS and hold at FF
     - +1,064.5 ps, +11.8 ps
   * - power at TT on the workload, top and slice
     - 123.1 mW, 19.2 mW (estimates)
   * - drop at 1.25 times the workload, bump to cell
     - VDD 1.40%, VDD_SW 1.63%, VSS 1.69% (estimates)
   * - stuck-at test coverage, listed and collapsed (slice)
     - 97.00%, 96.22%; 2,807 patterns and 4 chain tests, 19.66 ms
   * - stuck-at test coverage, listed and collapsed (top, flat)
     - 95.72%, 95.04%; 6,233 patterns and 4 chain tests, 67.56 ms
   * - pattern check, compared bits
     - slice 195,909 (Icarus), top 1,175,588 (Verilator, four seeds), 0 differ

The ECO stage wrote the same lines as in ``closure-5``::

    eco: 94 cells to SLVT, 42 cells added, 0 resized, 0 nets removed; 85 nets changed, 43 wires removed, 42 without a wire
    eco: 0 routing violations
    eco: extracted: setup 3.6 ps at slow, 12 endpoints under 10 ps; hold 11.7 ps at fast, 25.5 ps at slow, 2 endpoints under 12 ps; 0 pins over their slew limit

Flat timing passed in every mode at SS and FF with every loaded driver
annotated::

    flat_timing: PASS func SS setup 11.8 ps hold 27.9 ps
    flat_timing: PASS slices_off SS setup 16.1 ps hold 27.9 ps
    flat_timing: PASS shift SS setup 1064.5 ps hold 27.9 ps
    flat_timing: PASS func FF setup 169.0 ps hold 11.8 ps
    flat_timing: PASS slices_off FF setup 167.9 ps hold 11.8 ps
    flat_timing: PASS shift FF setup 1085.6 ps hold 11.8 ps
    flat_timing: PASS capture SS setup 1064.5 ps hold 27.9 ps
    flat_timing: PASS capture FF setup 1085.6 ps hold 11.8 ps

The test steps::

    atpg: PASS fre_slice: test coverage 97.00% (target 95%), fault coverage 96.28%, 2807 patterns, 19.66 ms
    atpg: PASS fre_top: test coverage 95.72% (target 95%), fault coverage 94.94%, 6233 patterns, 67.56 ms
    patcheck: PASS fre_slice: 0 of 195909 compared bits differ (182725 unload, 13184 po), 68 patterns (64 capture), icarus, 302 s
    patcheck: PASS fre_top: 0 of 1175588 compared bits differ (1151908 unload, 23680 po), 68 patterns (64 capture), verilator, 4 runs, 155 s

The top's ATPG took 657 s here against 558 s in ``dft-1``, with the
top's release run beside it; its results are the same.

The hand-off of both levels, read back::

    handoff_check: files pass fre_slice: 18 views in build/handoff/fre_slice
    handoff_check: patterns read fre_slice: 2807 capture patterns, 4 chain tests, 4 chains
    handoff_check: files pass fre_top: 20 views in build/handoff/fre_top
    handoff_check: patterns read fre_top: 6233 capture patterns, 4 chain tests, 16 chains
    handoff_check: PASS build/handoff

Its sign-off summaries (``fre_X_signoff.txt`` and ``.json``) are those of
this run, with capture among the modes.

Release run
-----------

``signoff run --release`` on this build (run ``release-4``, slice with four
threads, top with seven, each with its own output folder; the slice's run
began during flat timing, the top's during the power-cycle step) gives
SIGNOFF PASS at both levels::

    SIGNOFF PASS fre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` an open item fails, and none is open. The ``record``
check compares the run's figures with ``runs/signoff.csv`` and passes all
17 items at each level. Release 1.1 is this build at 5880bd2.

The landing checks (``bash .ci/run`` with an empty home folder) on a clean
clone at dbf411e, the commit that records this run: 12 passed, 0 failed,
in about 13 minutes.

What was not checked
--------------------

- The thin setup margin at the top (3.0 ps) was not widened; the record
  of ``closure-5`` gives its path.
- The scan patterns test neither the SRAM macros and their control logic
  nor the clamp enables (design review, rows DR-24 and DR-26).
- The four-state pattern run of the top's first 64 patterns
  (``four-state-1``) ran on the build of ``closure-5``, whose patterns and
  netlists this build repeats byte for byte; it is not a step of
  ``make signoff``.
