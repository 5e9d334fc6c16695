# Ischia-FRE

Ischia-FRE is a CAPWAP fragment reassembly engine for one ingress pipeline of
a converged wired-wireless switch. Tunnel fragments arrive on a 256-bit
valid/ready stream at one 32-byte beat per cycle of a 900 MHz clock
(230 Gb/s). The top level stores them in a 32 KB linked buffer, four slice
partitions keep the reassembly state of 512 slots, and reassembled frames
and punted fragments leave on a 256-bit egress stream. The design is ASAP7,
with four hardened slices on a switched rail and 24 SRAM macros, taken from
RTL to GDS with OpenROAD-flow-scripts and our own Tcl.

![routed top level of run closure-9 with the four slices in the north row](runs/img/fre_top_final.png)

The Ischia-FRE specification, the Ischia-FRE interface (ports and
registers), the integration notes and the design review are in `doc/`.

## Status

Both levels are signed off at the present commit, in run `closure-9`: the
slice partition (`fre_slice`) gives SIGNOFF PASS with 28 checks and the top
level (`fre_top`) with 29. The pressure sweeps of all eight banks now share
one threshold, with two new slice pins (see RTL freeze), so both levels
were laid out again, the slice with an ECO that moved 9 cells to SLVT. The
layouts ran from 990bb95 on, on a build folder copied from `closure-8`,
where every stage whose inputs had changed by content ran again: the whole
slice with its new ECO stage, and the top from synthesis on, its tree
stage onward again after the slice's ECO. Their inputs equal those of
af5dac4 by content. The slice's sign-off and its own
checks ran at d71295b on the same layout, the top's sign-off and the
project's own checks at a9a04de. The later commits change only
documents, run records, the layout pictures, `runs/signoff.csv` and the
testbench, which gains `pressure_tick_restart` for a mutant that survived
the top's sign-off run. With it, the mutant checks of both levels and the
bench ran again at the present testbench: the top catches 28 of 30 and 20
of 20, the slice 28 of 30 and 18 of 20. A whole `make
signoff` from a clean checkout and `signoff run --release` were not run at
this commit, so no release carries the shared threshold yet.
`signoff/pending` is empty.

| figure at the present commit | specification | measured in `closure-9` | state |
|---|---|---|---|
| setup at SS (slice, top) | 1111 ps, 30 ps uncertainty, 5% derate | slice +25.1 ps; top +25.0 ps in func, +30.8 ps in slices_off (sign-off) | met |
| hold at FF (slice, top) | 10 ps uncertainty | slice +12.6 ps; top +11.5 ps at FF, +21.9 ps at TT, +24.1 ps at SS (sign-off, every mode) | met |
| slews | Liberty and SDC limits | 0 pins over; worst 0.282 ns (slice, SS) and 0.307 ns (top, FF) | met |
| cells | 44,000 (slice) and 34,000 (top) synthesized at most | slice 18,985 synthesized, 22,063 placed; top 31,900 synthesized, 38,088 placed | met |
| SLVT share | at most 35% of cells | slice 19.1%, top 11.0% (target check) | met |
| static drop at the workload | slice 0.4%, top 2.0% | slice 0.28%; top VDD 1.01%, VDD_SW 1.06%, VSS 0.90% (sign-off) | met (estimates) |
| stuck-at test coverage | at least 95% | slice 97.19% listed, 96.48% collapsed, 3,039 patterns, 21.4 ms; top 95.78% listed, 95.11% collapsed, 6,448 patterns, 70.1 ms | met (estimates) |
| pattern check | 64 patterns of each level through the chains | 0 of 196,487 bits differ (slice, Icarus), 0 of 1,175,584 (top, Verilator, four seeds) | met |
| mutants, coverage | 26 of 30, 14 of 20; 90% | slice 28 and 18, lines 100%, branches 98.5%; top 28 and 20 (27 in the sign-off run, before `pressure_tick_restart`), lines 99.8%, branches 99.4% | met |
| power at TT on the workload | none stated | top 122.8 mW with the slices, slice 19.1 mW | estimates |
| flat timing of both levels | every mode, SS and FF | worst setup +25.1 ps (func SS), worst hold +11.7 ps (FF); every loaded driver annotated | met |
| scan shift, four-state reset | full scan; no control output unknown after reset | slice 4 chains (2,797 flops), top 16 chains (17,336 flops) shifted through; control outputs of both levels known in every cycle after reset | met |
| power-cycle simulation on the final netlists | no unknown output, no loss or duplicate | passes (691 fragments, 264 punts of which 161 `POWER`); UPF read-back: 0 slice outputs through a buffer | met |
| static drop at 1.25 x the peak workload | 3% on each rail, bump to cell | VDD 1.27%, VDD_SW 1.60% (through a slice), VSS 1.43% | met (estimates) |
| hand-off | every view read back | built with both sign-off summaries at SIGNOFF PASS, every view read back (`make handoff-check`) | met |

Release 1.1, the last release, carries the pressure-order faults that the
sweep's later changes mend (see RTL freeze). It is cut from run
`closure-6`, `make signoff` from a clean
checkout (an empty build folder) at commit 5880bd2, which took 3 h 58 min.
It adds test sign-off to release 1.0. Both levels give SIGNOFF PASS, the
slice partition (`fre_slice`) with 28 checks and the top level (`fre_top`)
with 29, with capture timed as a mode of its own beside func, slices_off
and shift. All 18 steps pass: target checks of both layouts, scan shift
through all 20 chains, the four-state reset run, flat timing in every mode
(capture included) at SS and FF, the power-cycle simulation on the final
netlists, the SRAM power check, the static drop at 1.25 times the peak
workload, stuck-at ATPG of both final netlists (97.00% test coverage in
the slice, 95.72% at the top, against 95%), the pattern check of the first
64 patterns of each level through the chains, and the hand-off with its
read-back. `signoff run --release` on the same build gives SIGNOFF PASS at
both levels (`release-4`). `signoff/pending` is empty.

The layouts of `closure-6` repeat those of `closure-5` (release 1.0, a
clean run at e0b1da6), `closure-4` and `closure-3`, with the same figures,
and its ATPG wrote the same pattern files as `dft-1`.

The figures below are release 1.1's. They come from `closure-6` at commit 5880bd2, except the bad
inputs of the pattern check, which ran in `dft-1` (c054575) on the build of
`closure-5`. The run table in `runs/` gives each run's commit. Figures that
cross an SRAM rest on the fakeram typical-only views and are estimates, and
so are the SRAM part of the power and the drop and the stuck-at coverage,
whose SRAM behaviour comes from the kit's fakeram behavioural model.

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock, setup at SS (slice) | 1111 ps, 30 ps uncertainty, 5% derate | +22.6 ps, sign-off | `closure-6` | met |
| hold at FF (slice) | 10 ps uncertainty | +13.4 ps, sign-off | `closure-6` | met |
| clock, setup at SS (top) | 1111 ps | +3.0 ps in func, +8.3 ps in slices_off, sign-off | `closure-6` | met, thin |
| hold (top) | 10 ps uncertainty | +11.7 ps at FF, +17.6 ps at TT, +25.5 ps at SS, sign-off, every mode | `closure-6` | met |
| register clock, scan shift | 250 MHz, 100 MHz | timed in func, slices_off and shift at SS, TT and FF; shift setup +1,064.5 ps | `closure-6` | met |
| I/O budgets | in 500 ps, out 560 ps, reg 1.6 ns | in the SDC, held by sign-off's port and SDC checks, each `scan_out` against the clock of its chain's last flop | `closure-6` | met |
| flat timing of both levels | every mode, SS and FF | worst setup +11.8 ps (func SS), worst hold +11.8 ps (FF), every loaded driver annotated | `closure-6` | met |
| slews and clock slews (top) | Liberty and SDC limits; clock 60 ps at TT | 0 pins over, worst 0.299 ns at SS; clock pins 44.9 ps at most | `closure-6` | met |
| port buffers | a buffer at every port | 284 slice ports and 729 top ports, each with one (target check) | `closure-6` | met |
| SLVT share | at most 35% of cells | slice 18.7%, top 12.0% (target check) | `closure-6` | met |
| slice outline | about twice as tall as wide, 52% | 97.6 x 192.8 um (1.97), 50.1% routed | `closure-6` | met (within 3 points) |
| channels between slices | at most 10 um | 9.94 um | `closure-6` | met |
| routing layers | slice M5, grid M6; top M7, M8 and M9 both rails | held by the target check and sign-off's routing check | `closure-6` | met |
| static drop at the workload | slice 0.4%, top 2.0% (the shares of 2.4%) | slice 0.24%; top VDD 1.12%, VDD_SW 1.06%, VSS 1.35% (sign-off) | `closure-6` | met (estimates) |
| static drop at 1.25 x the peak workload | 3% on each rail, bump to cell | VDD 1.40%, VDD_SW 1.63% (through a slice), VSS 1.69% (in the top), each rail at its worst cell in either level | `closure-6` | met (estimates) |
| latency, no contention | at most 12 cycles | 11 cycles | `closure-6` (sign-off's bench) | met |
| ingress throughput | at least 230 Gb/s | 230.42 Gb/s | `closure-6` (sign-off's bench) | met |
| cells | about 22,000 per slice, 17,000 top | slice 18,822 synthesized, 21,805 placed; top 31,873 synthesized, 38,141 placed (target check; sign-off's count adds the tie cells: 21,956 and 38,238) | `closure-6` | the top is about twice its estimate, within the specification's limit of 34,000 synthesized cells |
| die area | slice 18,822 um2, top 151,120 um2 at most | 18,821 and 151,119 um2 | `closure-6` | met |
| mutants | 26 of 30, 14 of 20 at each level | top 28 and 20, slice 28 and 18 | `closure-6` (sign-off's mutants check) | met |
| coverage | 90% lines and branches | top 99.8% lines, 99.6% branches; slice 100% and 99.2% | `closure-6` (sign-off's coverage check) | met |
| scan | full scan | slice 4 chains of 695 or 696, top 16 chains of 1,079 or 1,080, shift simulated on the final netlists | `closure-6` | met |
| power-cycle simulation on the final netlists | no unknown output, no loss or duplicate | passes (691 fragments, 264 punts of which 161 `POWER`); UPF read-back: 0 slice outputs through a buffer | `closure-6` | met |
| power at TT on the workload | none stated | top 123.1 mW with the slices, slice 19.2 mW | `closure-6` | estimates |
| capture timing | a mode of its own at 10 ns, hold within each clock, ports at 3 ns | slice hold +13.4 ps at FF; top hold +11.7 ps at FF, setup +1,064.5 ps at SS; flat timing +1,064.5 / +11.8 ps | `closure-6` (sign-off and flat timing) | met |
| stuck-at test coverage (slice) | at least 95% | 97.00% of listed faults, 96.22% collapsed; 2,807 patterns and 4 chain tests, 19.7 ms at 100 MHz | `closure-6` | met (estimate: SRAM behaviour from the kit's fakeram model) |
| stuck-at test coverage (top, flat) | at least 95% | 95.72% listed, 95.04% collapsed; 6,233 patterns and 4 chain tests, 67.6 ms | `closure-6` | met, thin (estimate as above) |
| pattern check | 64 patterns of each level through the chains | slice in Icarus, top in Verilator with four seeds; every known bit matches (195,909 and 1,175,588 bits); a flipped bit, a cut chain and a pulse on both clocks each fail | `closure-6`, bad inputs `dft-1` | met |

### Open items

- A whole `make signoff` from a clean checkout at the present commit and
  `signoff run --release` on its build, for a release with the sweep's
  mends.

These stay listed from release 1.1:

- Release 1.1's top setup margin is 3.0 ps, from the `out_ready` port to
  the egress holding registers. At the present commit the same path has
  +25.0 ps (`closure-9`). Nothing was changed for that path; the margin
  comes from the new placement.
- Scan test of the top's own flops needs the slice rail on (design review,
  row DR-17).
- The scan patterns test neither the SRAM macros nor the clamp enables
  (design review, rows DR-24 and DR-26). The chip's memory test must cover
  the macros.
- The top's stuck-at test coverage is close to the 95% target: 95.72% of
  listed faults and 95.04% collapsed in release 1.1, 95.78% and 95.11% in
  `closure-9`. Most of what is left sits behind the
  SRAM read data and on the SRAM inputs (32,392 listed faults untestable
  under the memory model), and an SRAM bypass in test mode, tried as
  `bypass-trial-1`, cost the slice setup and the top's ECO its routing; it
  was not adopted (record of the test sign-off).

### Known weaknesses

- Pressure expiry is oldest first only among slots written within the last
  8 ticks, since ages are kept modulo 8. The interface specification says
  so.
- A stale slot waits to expire while egress backpressure keeps its bank's
  record register full, and once the register frees it can take up to 8
  more ticks.
- The two testbench cases of the pressure order across banks read only
  the ports. That the held bank's record register was full rests on the
  number of frames sent against the two records that the top holds for a
  slice, and the order check reads the order of punts at the egress, which
  the specification leaves free between items (testbench record).
- Two mutants survive at each level. At the top, the register port's reset
  synchronizer with its first stage never reset survives because the
  specification allows it (the first access is taken one `reg_clk` edge
  sooner, which no rule bounds), and `beyond_total | last` in `fre_bank` is
  proved equivalent by `make verif`. At the slice, `bank_busy[1]` stuck at
  0 (`slice_idle` rises one cycle early inside a drain, which no port
  shows) and `record_full` stuck at 1 in the second arbitration step (it
  changes the completion fields only while `cpl_valid` is low) survive.
  Among the slice's control mutants at the present commit, `slice_ready`
  stuck at 1 in the offer to the banks survives (it acts only in the cycle
  after a slice reset, before any descriptor can arrive; a reason from
  reading the RTL, not proved), and the stamp write's `clear` is proved
  equivalent. The testbench record gives each reason.
- The static drop at 1.25 times the workload is scaled through the rails'
  voltage in a separate sign-off configuration, at TT only; the top draws
  each slice's current at the middle of its supply pins.
- Capture must pulse `clk` or `reg_clk`, never both: the `reg_clk` tree is
  about 0.5 ns earlier, so `reg_clk` to `clk` paths would miss hold under
  one common pulse. Capture timing cuts that hold, and the pattern check
  fails when a pattern pulses both.
- The stuck-at coverage rests on the kit's fakeram behavioural model: the
  test model counts the 1 bits that the last shift edge of a load reads
  back from the edge before, as that model gives them. A fault that can
  reach an SRAM input in shift leaves that SRAM unknown, and the faults on
  the SRAM inputs and address logic are not covered.
- `scan_en` is held by case analysis in every timed mode, so its paths to
  the scan enables are not timed by sign-off; the flow bounds the test
  inputs to one 10 ns period and the procedure changes `scan_en` only in a
  cycle without a clock pulse (design review, row DR-27).
- The pattern check simulates the top in two-state Verilator with four
  seeds, so a known expected bit that wrongly depends on an unknown is
  caught only when a seed changes it. A four-state run of its first 64
  patterns in Icarus passes (`four-state-1`, 68 minutes at three threads),
  but it is not part of `make signoff`.
  Chain-test credit for faults on the shift paths and the scan flops'
  clock paths is given by a structural argument, not by fault simulation,
  and 3,587 scan-enable faults at the top that the chain tests do not
  prove stay undetected.
- One coverage arm stays unreached in `fre_egress` and two in `fre_sweep`:
  the `TICKS` of 7, which `fre_regs` never passes, and the pressure step
  at threshold 0, which needs pressure to last a whole pass after every
  slot old enough has gone. The run records on the testbench and of
  `closure-9` explain them.
- The power-cycle simulation on netlists is zero-delay, shortened to 1,200
  cycles on and 600 off, and some clamp faults (outputs read only with a
  valid) show only in its UPF read-back.
- Flat timing counts the input budgets from a reference register chosen
  among all registers, the slices' included, so its input paths differ
  from sign-off's by up to 11.5 ps (run record of `closure-3`).

## Release 1.1

Release 1.1 is commit 5880bd2 with the build of `closure-6`. Its timer
sweep has the pressure-order faults that c12d505, 99fa6f2 and 990bb95 mend.
`signoff run --release` on it (run `release-4`) gives:

    SIGNOFF PASS fre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`make signoff` in a checkout of 5880bd2 with an empty build folder rebuilds
it. The commits after 5880bd2 change only documents and run records. Next
to release 1.0 it adds the `capture` mode at both levels (sign-off and flat
timing), the stuck-at patterns and coverage of both final netlists, and
their pattern check through the chains; the layouts, netlists and timing
views are the same as release 1.0's. Its hand-off gains these files in
each level's folder (`X` is `fre_slice` or `fre_top`):

| file | contents |
|---|---|
| `X_capture.sdc` | constraints of the capture mode, written by the timer |
| `X_patterns.txt.gz` | stuck-at patterns (2,807 and 6,233) and the 4 chain tests, in the plain format that the scan description specifies |
| `X_coverage.txt` | fault counts by class, listed and collapsed, fault and test coverage, pattern count, test time at 100 MHz and the faults left by unit and reason |

and `X_scan.txt`, the scan description, now gives the capture procedure,
the test model, the pattern count, the coverage by class and the pattern
file format.

## Release 1.0

Release 1.0 is commit e0b1da6 with the build of `closure-5`.
`signoff run --release` on it (run `release-3`) gives:

    SIGNOFF PASS fre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 stays buildable from its commit: `make signoff` in a checkout
of e0b1da6 with an empty build folder rebuilds it. Its hand-off has no
capture SDC, patterns or coverage report.

## Hand-off

`make handoff` builds `build/handoff/fre_slice` and `build/handoff/fre_top`,
and `make handoff-check` reads every view back (KLayout the GDS, OpenROAD
the LEF and Liberty, OpenSTA the netlist with each SPEF and each written
SDC). Each folder holds:

| view | contents |
|---|---|
| GDS | the level's layout, the top with the slices merged |
| LEF | abstract with pins, obstructions and supply pins |
| Liberty | timing views at SS, TT and FF, with the slice pins' limits |
| netlist | final Verilog netlist |
| SPEF | one per extraction corner |
| SDC | one per mode (`capture` included), written by the timer with every value resolved |
| UPF | supplies, the switched rail and the clamps |
| pin order | the top's port order file |
| scan | chain ports, lengths, clock domains, lockup latches, shift and capture procedures, test model, pattern count, coverage by class and the pattern file format |
| patterns | stuck-at patterns of the final netlist, gzip (release 1.1) |
| coverage | fault counts by class, coverage, test time and the faults left by unit and reason (release 1.1) |
| sign-off | verdict and main figures of the level's sign-off run |

The integration notes explain how each view is used, the placement of the
top and the slices, supplies and bumps, the slice pins' limits, the
power-down and power-up sequence, the resets and which figures are
estimates.

## RTL freeze

The RTL was frozen at commit a59397d after three changes that came from
reports of the first full pass (the SRAM read and the egress registers no
longer wait on `out_ready` in front of a clock gate, and the egress beat is
cleared by reset). Since then only the slice's timer sweep has changed, for
the pressure order of the interface specification (section Expiry):
c12d505 raises the pressure threshold with the ages at each tick,
99fa6f2 counts each pressure pass from where the sweep's pointer stood when
pressure began, so that the first pass sees every slot, and 2f054a8 ends
that pass on the slot before the one under the pointer in the first cycle
of pressure, so that a pointer waiting on a nomination as pressure begins
no longer cuts the first pass to one slot. 990bb95 gives all eight banks
one threshold: the top's `fre_passctl` steps every bank down together once
each slice reports on its new output `pressure_done` that both its banks
have finished their pass, over the new slice input `pressure_step`, so a
bank that waits on its nominations no longer falls behind the others. Each
change has a testbench case in the pressure run that fails without it. Any later RTL
change needs a reason from a report, a review or a failing test.

The outlines that the slices' 52% utilization gives, for the limits:

| level | width (um) | height (um) | area (um2) |
|---|---|---|---|
| fre_slice die | 97.632 | 192.780 | 18,821 |
| fre_top die | 442.800 | 341.280 | 151,119 |

The slice outline is sized by `flow/scripts/outline_slice.tcl` for 52% after
the tree and repair, and came out at 50.1% routed (`slice-final-3`). The top
die holds the four slices in a row with 9.94 um channels above a band as
tall as the buffer macro stacks need.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench, power-cycle bench and the SRAM models |
| `model/` | Murphi models, Python reference model, case generator |
| `tests/cases/` | generated test cases with expected egress, bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration of each level, our Tcl hooks, the top's pin order |
| `scripts/` | CI and sign-off drivers, four-state reset run, power cycle, scan shift |
| `dft/` | stuck-at ATPG (`dft/atpg`) and the pattern check (`dft/patcheck`) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design descriptions read by the sign-off tool |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

## Tools

The project needs the tools installed on the build machine on the PATH: `signoff` (the
sign-off command, which judges every level; only its SIGNOFF PASS signs a
level off), Verilator, Icarus Verilog, Yosys with read_slang, SymbiYosys
(`sby`, with Z3) for the proofs, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), KLayout,
Python 3 with python-sat 1.9.dev27 from PyPI (the ATPG's SAT search;
`.ci/run` installs it) and g++. `make model` also needs Debian's `rumur`. Only the ASAP7 kit is
used.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, the same as `make ci` |
| `make ci` | bench, mutants and coverage, mutant proofs, case and pin order checks, flow through global placement of the slice with its checks, early sign-off of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks below; fails unless every level says SIGNOFF PASS and every one of the project's own checks passes (about 4 hours at eight flow threads in `closure-6`) |
| `make slice-final`, `make top-final` | the flow of a level to GDS (the top builds the slice first) |
| `make slice-eco`, `make top-eco` | a level's ECO on the routed database: threshold voltage, split nets, sizing and hold cells, routed in place in sessions of its own (a new one after each stop on a pin without an access point) |
| `make handoff` | both levels to GDS with their views, then GDS, LEF, Liberty, netlist, SPEF of each corner, SDC of each mode, UPF, pin order, scan description and sign-off results in `build/handoff/` |
| `make handoff-check` | every hand-off view present and read by KLayout, OpenROAD or OpenSTA; `make handoff-check-bad` shows it failing on bad copies |
| `make slice-check-final`, `make top-check-final` | utilization, aspect, channels, pin sides, macros, scan chains, routing layers, SLVT share and bumps on the final layouts |
| `make scan-shift` | shift through every chain of both final netlists (Icarus) |
| `make xcheck XCHECK_STAGE=6_final` | four-state reset run of both final netlists (Icarus) |
| `make flat-timing` | both levels flat in OpenSTA from sign-off's netlists and parasitics, every mode at SS and FF with sign-off's SDC files (`FRE_FLAT_MODES` picks some); fails on an unannotated driver |
| `make atpg LEVEL=fre_slice`, `LEVEL=fre_top` | stuck-at patterns, coverage report and fault classes of a level's final netlist in `build/dft/LEVEL`, the top flat; fails below 95% test coverage |
| `make atpg-selftest` | the ATPG on hand-written netlists with known fault classes, its bad inputs and the memory model against the kit's SRAM models (in CI) |
| `make patcheck-slice`, `make patcheck-top` | the first 64 patterns of a level simulated through the chains on the final netlists; `make patcheck-bad` shows a flipped bit, a cut chain and a two-clock capture failing; `make patcheck-top-four-state` runs the top's first `PATCHECK_TOP_FOUR_STATE` patterns (4) in four-state Icarus, about nine minutes for four |
| `make power-cycle` | the power-cycle simulation on the RTL and the final netlists, its bad inputs, and the UPF read back against the netlist |
| `make ir125` | static drop at 1.25 times the workload at both levels, added along each rail, with maps in `runs/img/` |
| `make verif` | equivalence proofs of two bank mutants and the proof of the shared pressure passes (sby, in CI) |
| `make check-sram-power` | the SRAM power that sign-off adds, against the last power reports |
| `make bench`, `make mutants`, `make coverage` | the function checks through the sign-off tool |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make pictures` | the layout pictures in `runs/img/` |

The test command is `make ci`. `build/` holds every result and can be a
link to a cache folder.
