Test sign-off: capture timing and stuck-at coverage
====================================================

These runs add test sign-off to the layouts of ``closure-5`` (release 1.0).
Nothing of the layout changed: every run below reads the final databases,
netlists and sign-off outputs of that build. Coverage figures rest on the
kit's fakeram behavioural model for the SRAMs and are estimates in that
sense, and capture slack that crosses an SRAM rests on its typical-only
view.

Capture timing
--------------

Run ``capture-1`` is ``signoff run --only timing,crossings`` at both levels
with the constraints of 7703c45, and ``make flat-timing`` in every mode.
Capture reads ``constraints/fre_*_capture.sdc`` first (``scan_en`` 0,
``test_mode`` 1) and then the level's constraints at the shift period, with
the ports budgeted at 3 ns. Capture adds no exception that ``func`` lacks:
the two crossings at the top are bounded to 10 ns with
``set_max_delay -ignore_clock_latency`` and their hold is cut, because a
capture cycle pulses one clock only.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - removal SS / TT / FF (ps)
   * - slice, capture
     - +6,058.4 / +6,258.8 / +6,368.0
     - +38.2 / +23.0 / +13.4
     - +46.3 / +29.5 / +18.9
   * - top, capture
     - +1,064.5 / +1,078.6 / +1,085.6
     - +25.5 / +17.6 / +11.7
     - +45.5 / +24.3 / +14.1
   * - flat, capture
     - +1,064.5 (SS), +1,085.6 (FF)
     - +27.9 (SS), +11.8 (FF)
     -

Every check run passed at both levels: corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and crossings. In capture the
``rst_n`` entry of scheme ``other`` now matches 1,065 crossings in the slice
and 2,545 at the top, the paths through the reset bypass, which sign-off
lists with their reason and does not verify. The worst setup path at the
top is ``pwr_off_req`` against its 1,111 ps bound, as in every mode.

Capture reads the same worst figures as shift: the SDFH setup and hold
arcs have no ``when`` condition, so shift already timed the functional data
inputs at 10 ns. What capture adds is the clock gates' functional enables,
the reset bypass into data inputs and the crossings under their bound.
Paths timed in an own session at FF in capture: ``rst_n`` into
``u_ingress/skid_valid`` hold +64.0 ps, ``reg_rst_n`` into
``u_regport/field_addr[2]`` +69.4 ps, the clamp pins +29.9 ps at worst.

``func``, ``slices_off`` and ``shift`` read the figures of ``closure-5``
item for item, and their constraints as read are identical before and after
the edit of ``constraints/fre_*.sdc`` (13 command traces and 13
``write_sdc`` files for flow, views, func, shift and slices_off). The
exception count rose from 6 to 8 (slice) and 17 to 23 (top), so the record
check fails until the next whole run renews ``runs/signoff.csv`` with
``--record``; ``make signoff`` does that.

Run ``capture-2`` is the whole ``signoff run`` of each level with
``--record`` at 8d683d1 on the same build, which renewed
``runs/signoff.csv`` (the exception and endpoint counts of the new mode).
Both levels pass every check with capture among the modes:

::

    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The capture slack equals that of ``capture-1``, and the other figures those
of ``closure-5``. The hand-off's sign-off summaries were not written from
this run.

Stuck-at coverage
-----------------

``dft/atpg`` builds a three-valued model of the final netlist from the
Liberty functions, traces the chains and clocks, and lists stuck-at 0 and 1
on every pin of every logic cell. A bit-parallel fault simulator in C++
runs random patterns, and python-sat searches a test for each fault left,
first under the test model and then, if none exists, under a relaxed model
(SRAM and reset synchronizer outputs free, their inputs observed,
``scan_en`` and ``test_mode`` free) to tell a proved untestable fault (UT)
from one that only the black boxes or constraints block (AU). Faults on the
shift paths and the scan flops' clock paths are credited to the chain
tests, and a scan enable stuck at 0 only where a simulation of the chain
tests proves it.

With the SRAMs as black boxes (run ``atpg-blackbox-1``, 8 threads, the
final code with ``ATPG_SRAM=blackbox``) both levels missed the target:

.. list-table::
   :header-rows: 1

   * - level
     - listed faults
     - DT / UT / AU / ND
     - test coverage, listed / collapsed
     - AU for the SRAM outputs / inputs
   * - fre_slice
     - 151,948
     - 140,954 / 1,124 / 9,870 / 0
     - 93.46% / 93.39%
     - 8,048 / 872
   * - fre_top, flat
     - 878,728
     - 801,031 / 7,079 / 70,617 / 1
     - 91.90% / 91.87%
     - 56,966 / 8,696

The misses sat behind the SRAM read data: the header and coverage compare
logic of each slice bank (about 4,000 faults a bank), the read return in
``u_bufmgr`` (11,394) and the lane rotation in ``u_egress`` (13,380).

The first fix is a memory model. The macros are clocked on every shift
edge, since their clock gates take ``scan_en`` as test enable, so at
capture each macro holds what it read at the last shift edge. The kit's
model (``fakeram7_256x256.v``, ``fakeram7_256x32.v``) writes by OR into an
array that starts unknown and reads X when ``ce_in`` is low, so no model
consistent with it can give a 0. Run ``atpg-bound-1`` let every SRAM output
bit be 1 or X at the ATPG's choice, which bounds any such model: 97.00%
(slice) and 95.72% (top). Both bounds reach 95%, so the model was built
(``ATPG_SRAM=model``): a read bit is 1 where the last shift edge reads a
known address with ``ce_in`` high and known ``we_in`` and the edge before
wrote that address with a 1 in that bit. The macro inputs at those two edges
follow from the load shifted back by one and two places. A fault that can
reach a macro input or its clock gate in shift makes that macro unknown in
the faulty machine. The model reaches its bound in the slice exactly and
72 faults below it at the top (run ``atpg-memory-1``).

``make atpg-selftest`` checks the model against the kit's 256x256 and
256x32 models and the testbench models in Icarus: 3,000 random two-edge
sequences, 72,354 claimed bits, all equal. A claim file from a plain-write
model fails with 80 bits. Dropping any condition of the rule (``ce_in`` at
either edge, ``we_in`` at the first, the address match) fails the check;
dropping the known ``we_in`` at the last edge passes, since both models read
the old word then, so that condition is conservative.

The second fix in line was an SRAM bypass in test mode. Run
``bypass-trial-1`` (commit 07f2667 on the branch ``bypass-trial``) routed
each wrapper's write data to its read data while ``test_mode`` is high and
took the clamp override from ``scan_en``. The bench passed at both levels,
but three new mutants on the bypass survived at the top (25 of 30 against
26), since the bench never reads in test mode. The slice reached 95.26%
listed and only 93.17% collapsed with black-box SRAMs, because the SRAM
side of each multiplexer stays untestable. The bypass adds 31 ps to each
read path, and the layouts moved:

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure-5``
     - ``bypass-trial-1``
   * - slice cells, final
     - 21,956
     - 24,081
   * - slice setup at SS, final (sign-off)
     - +22.6 ps
     - -9.6 ps (``execute_bypass`` to ``slot_valid[60]``, not an SRAM path)
   * - slice slew at FF
     - 0 pins over
     - 9 pins on the ``test_mode`` tree at 326.9 ps (limit 320)
   * - worst SRAM read path, slice / top, routed at SS
     - +144.7 / +94.8 ps
     - +110.3 / +31.7 ps
   * - top, routed before the ECO: setup / hold / slew misses
     - -7.3 / -2.4 ps / 0
     - +17.1 / -7.6 ps / 39 (on ``test_mode`` nets)
   * - top ECO
     - passes, final +3.0 ps
     - stopped with 213 routing violations between the data macros

Repair after the clock tree skips the ``test_mode`` nets, which case
analysis holds, so only the placement's repair buffered them. The bypass
was not adopted, since the memory model met the target without a change to
the design.

Run ``dft-1``
-------------

Run ``dft-1`` is the release's steps at c054575 on the build of
``closure-5``: ``make atpg-selftest``, ``make atpg`` and the pattern check
at both levels, ``make patcheck-bad``, and the hand-off with its read-back.

::

    ok atpg_selftest 22 s         12 passed, 0 failed
    ok atpg_slice 55 s            atpg: PASS fre_slice: test coverage 97.00% (target 95%)
    ok patterns_slice 201 s       patcheck: PASS fre_slice: 0 of 195909 compared bits differ
    ok atpg_top 558 s             atpg: PASS fre_top: test coverage 95.72% (target 95%)
    ok patterns_top 142 s         patcheck: PASS fre_top: 0 of 1175588 compared bits differ
    ok patcheck_bad 572 s

.. list-table::
   :header-rows: 1

   * - figure
     - fre_slice
     - fre_top, flat
   * - listed faults (DT / UT / AU / ND)
     - 151,948 (146,296 / 1,124 / 4,528 / 0)
     - 878,728 (834,300 / 7,079 / 37,348 / 1)
   * - collapsed faults (DT / UT / AU / ND)
     - 101,508 (96,622 / 1,085 / 3,801 / 0)
     - 586,928 (551,284 / 6,877 / 28,766 / 1)
   * - test coverage, listed / collapsed
     - 97.00% / 96.22%
     - 95.72% / 95.04%
   * - fault coverage, listed / collapsed
     - 96.28% / 95.19%
     - 94.94% / 93.93%
   * - patterns
     - 2,807 capture, 4 chain tests
     - 6,233 capture, 4 chain tests
   * - test time at 100 MHz
     - 1,965,573 cycles, 19.66 ms
     - 6,755,739 cycles, 67.56 ms
   * - ATPG wall time, 8 threads
     - 55 s
     - 558 s
   * - AU left: SRAM output / SRAM input / scan enable in shift / constraint
     - 2,706 / 872 / 879 / 36
     - 23,696 / 8,696 / 3,584 / 1,164

The patterns and class lists equal those of ``atpg-memory-1`` byte for
byte. At the top the faults left lie behind the buffer macros in
``u_bufmgr`` (10,646) and ``u_egress`` (6,905), in each slice bank (about
1,800), on the ingress write data (1,024 SRAM input faults in
``u_ingress``), on scan enables that the chain tests do not prove (about
600 in each slice), and on the clamp enables (``u_iso0`` to ``u_iso3``,
854, design review row DR-24). The one ND fault is the lockup latch's
clock stuck at 0, which leaves the latch open and changes only timing.

The pattern check's bad inputs, each required to fail:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - slice, one expected unload bit flipped
     - 1 of 34,509 bits differs (8 capture patterns)
   * - slice, one scan flop's SI tied low
     - 5,190 of 34,509 bits differ
   * - slice, pattern file cut after 1,000 lines
     - parse error, pattern 59 has no ``end``
   * - top, one expected unload bit flipped
     - 1 of 1,175,588 bits differs
   * - top, capture pulse on ``clk`` and ``reg_clk`` at once
     - 99,170 bits differ
   * - top, one scan flop's SI tied low
     - 35,696 bits differ

The hand-off collected into a scratch folder from the build of
``closure-5`` (522 s) holds both levels' capture SDC, patterns (36.2 MB of
gzip at the top) and coverage reports, and ``make handoff-check`` read
every view back, the pattern files through the pattern check's parser
against the counts in the scan descriptions (``handoff_check: PASS``). Its
sign-off summaries are still those of ``closure-5``, without capture; the
next whole run writes them anew. ``make handoff-check-bad`` failed on bad
copies as required, the top's pattern file cut in half among them (run
before ``dft-1`` on the black-box patterns).

Pattern check
-------------

``dft/patcheck`` writes a bench for the final netlist with cell models from
the Liberty, loads each pattern through the chains, pulses the capture
clock, unloads, and compares every bit that the file gives as 0 or 1,
outputs included. The slice runs in Icarus (four-state). The top takes
Icarus about nine minutes for four patterns, so it runs in Verilator
(two-state) once for each of four seeds, with the reset synchronizers'
flops set to new random values at each capture; a bit that the patterns
wrongly give as known then differs between seeds. On the same patterns the
bits that Icarus gives as known equal the ATPG's known bits exactly (slice
197,254, top 137,737 in the four-state run of its first four patterns), and
every Verilator seed agrees with Icarus on them.

``make patcheck-top-four-state`` on the patterns of ``dft-1``, run once
after it at 6e4924d: the first four capture patterns of the top in Icarus,
0 of 138,304 compared bits differ (438 s).

Run ``four-state-1``, at 5880bd2 on the build of ``closure-5`` and the
patterns of ``dft-1``: the same target on the first 64 capture patterns and
the four chain tests, in three Icarus segments side by side with a longer
time-out, outside ``make signoff``::

    make patcheck-top-four-state PATCHECK_TOP_FOUR_STATE=64 PATCHECK_THREADS=3 \
        PATCHECK="python3 dft/patcheck/patcheck.py --threads 3 --sram-data model --timeout 7000" \
        PATCHECK_OUT=build/dft/patcheck64

    patcheck: segment0 simulated in 4011 s
    patcheck: segment1 simulated in 4033 s
    patcheck: segment2 simulated in 3787 s
    patcheck: PASS fre_top: 0 of 1175588 compared bits differ (1151908 unload, 23680 po), 68 patterns (64 capture), icarus, 4050 s

A bit that the file gives as 0 or 1 and that Icarus leaves unknown counts
as a mismatch, so every known bit of these 64 patterns is known and equal
in four-state simulation, the same 1,175,588 bits that the Verilator seeds
compare.

The whole ``make signoff`` of release 1.1 from a clean checkout, with
these steps, and ``signoff run --release`` on its build ran afterwards as
``closure-6`` and ``release-4`` (their record); its ATPG wrote the same
pattern files as ``dft-1``.

What was not run
----------------

- The top's pattern check in ``make signoff`` simulates 64 of its
  patterns in two-state simulation; the four-state runs of its first four
  and first 64 patterns (``four-state-1``) and the slice's whole set in
  Verilator were run once each, outside ``make signoff``.
- Chain-test credit for the shift and clock paths rests on a structural
  argument (a stuck value freezes the shifted stream, and each chain test
  unloads both values), not on fault simulation.
