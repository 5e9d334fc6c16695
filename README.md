# Ischia-FRE

Ischia-FRE is a CAPWAP fragment reassembly engine for one ingress pipeline of
a converged wired-wireless switch. Tunnel fragments arrive on a 256-bit
valid/ready stream at one 32-byte beat per cycle of a 900 MHz clock
(230 Gb/s). The top level stores them in a 32 KB linked buffer, four slice
partitions keep the reassembly state of 512 slots, and reassembled frames
and punted fragments leave on a 256-bit egress stream. The design is ASAP7,
with four hardened slices on a switched rail and 24 SRAM macros, taken from
RTL to GDS with OpenROAD-flow-scripts and our own Tcl.

![routed top level of run closure-5 with the four slices in the north row](runs/img/fre_top_final.png)

The Ischia-FRE specification, the Ischia-FRE interface (ports and
registers), the integration notes and the design review are in `doc/`.

## Status

Release 1.0 is cut from run `closure-5`, `make signoff` from a clean
checkout (an empty build folder) at commit e0b1da6, which took 3 h 18 min.
Both levels give SIGNOFF PASS, the slice partition (`fre_slice`) with 28
checks and the top level (`fre_top`) with 29, and each of the project's
own checks passes: target checks of both layouts, scan shift through all
20 chains, the four-state reset run, flat timing in every mode at SS and
FF, the power-cycle simulation on the final netlists, the SRAM power check,
the static drop at 1.25 times the peak workload and the hand-off with its
read-back. `signoff run --release` on the same build gives SIGNOFF PASS at
both levels (`release-3`). `signoff/pending` is empty.

The layouts of `closure-5` repeat those of `closure-3` (a clean run at
2d40ffe, whose drop target stopped on the scaled run's own bar) and
`closure-4` (c99ede3, on `closure-3`'s build), with the same figures.

The figures below come from `closure-5` at commit e0b1da6. The run table in
`runs/` gives each run's commit. Figures that cross an SRAM rest on the
fakeram typical-only views and are estimates, and so are the SRAM part of
the power and the drop.

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock, setup at SS (slice) | 1111 ps, 30 ps uncertainty, 5% derate | +22.6 ps, sign-off | `closure-5` | met |
| hold at FF (slice) | 10 ps uncertainty | +13.4 ps, sign-off | `closure-5` | met |
| clock, setup at SS (top) | 1111 ps | +3.0 ps in func, +8.3 ps in slices_off, sign-off | `closure-5` | met, thin |
| hold (top) | 10 ps uncertainty | +11.7 ps at FF, +17.6 ps at TT, +25.5 ps at SS, sign-off, every mode | `closure-5` | met |
| register clock, scan shift | 250 MHz, 100 MHz | timed in func, slices_off and shift at SS, TT and FF; shift setup +1,064.5 ps | `closure-5` | met |
| I/O budgets | in 500 ps, out 560 ps, reg 1.6 ns | in the SDC, held by sign-off's port and SDC checks, each `scan_out` against the clock of its chain's last flop | `closure-5` | met |
| flat timing of both levels | every mode, SS and FF | worst setup +11.8 ps (func SS), worst hold +11.8 ps (FF), every loaded driver annotated | `closure-5` | met |
| slews and clock slews (top) | Liberty and SDC limits; clock 60 ps at TT | 0 pins over, worst 0.299 ns at SS; clock pins 44.9 ps at most | `closure-5` | met |
| port buffers | a buffer at every port | 284 slice ports and 729 top ports, each with one (target check) | `closure-5` | met |
| SLVT share | at most 35% of cells | slice 18.7%, top 12.0% (target check) | `closure-5` | met |
| slice outline | about twice as tall as wide, 52% | 97.6 x 192.8 um (1.97), 50.1% routed | `closure-5` | met (within 3 points) |
| channels between slices | at most 10 um | 9.94 um | `closure-5` | met |
| routing layers | slice M5, grid M6; top M7, M8 and M9 both rails | held by the target check and sign-off's routing check | `closure-5` | met |
| static drop at the workload | slice 0.4%, top 2.0% (the shares of 2.4%) | slice 0.24%; top VDD 1.12%, VDD_SW 1.06%, VSS 1.35% (sign-off) | `closure-5` | met (estimates) |
| static drop at 1.25 x the peak workload | 3% on each rail, bump to cell | VDD 1.40%, VDD_SW 1.63% (through a slice), VSS 1.69% (in the top), each rail at its worst cell in either level | `closure-5` | met (estimates) |
| latency, no contention | at most 12 cycles | 11 cycles | `closure-5` (sign-off's bench) | met |
| ingress throughput | at least 230 Gb/s | 230.42 Gb/s | `closure-5` (sign-off's bench) | met |
| cells | about 22,000 per slice, 17,000 top | slice 18,822 synthesized, 21,805 placed; top 31,873 synthesized, 38,141 placed (target check; sign-off's count adds the tie cells: 21,956 and 38,238) | `closure-5` | the top is about twice its estimate, within the specification's limit of 34,000 synthesized cells |
| die area | slice 18,822 um2, top 151,120 um2 at most | 18,821 and 151,119 um2 | `closure-5` | met |
| mutants | 26 of 30, 14 of 20 at each level | top 28 and 20, slice 28 and 18 | `closure-5` (sign-off's mutants check) | met |
| coverage | 90% lines and branches | top 99.8% lines, 99.6% branches; slice 100% and 99.2% | `closure-5` (sign-off's coverage check) | met |
| scan | full scan | slice 4 chains of 695 or 696, top 16 chains of 1,079 or 1,080, shift simulated on the final netlists | `closure-5` | met |
| power-cycle simulation on the final netlists | no unknown output, no loss or duplicate | passes (691 fragments, 264 punts of which 161 `POWER`); UPF read-back: 0 slice outputs through a buffer | `closure-5` | met |
| power at TT on the workload | none stated | top 123.1 mW with the slices, slice 19.2 mW | `closure-5` | estimates |

### Open items

Nothing is open at sign-off. These stay listed:

- The top's setup margin is 3.0 ps, from the `out_ready` port to the
  egress holding registers, after the ECO. `closure-1` had +25.0 ps there
  with the clamps placed freely. The path is ten cells deep after its port
  buffer, and 44.8 ps of it is derate on the clock path that the budget's
  reference register shares with the capturing register (record of
  `closure-5`). No attempt was made to widen it. Letting `out_ready`
  choose at the holding registers' last multiplexer would shorten the path
  but is an RTL change.
- Scan test of the top's own flops needs the slice rail on (design review,
  row DR-17).
- Capture is not a timed mode (see the weaknesses below).

### Known weaknesses

- Pressure expiry is oldest first only among slots written within the last
  8 ticks, since ages are kept modulo 8. The interface specification says
  so.
- A stale slot waits to expire while egress backpressure keeps its bank's
  record register full, and once the register frees it can take up to 8
  more ticks.
- Two mutants survive at each level. At the top, the register port's reset
  synchronizer with its first stage never reset survives because the
  specification allows it (the first access is taken one `reg_clk` edge
  sooner, which no rule bounds), and `beyond_total | last` in `fre_bank` is
  proved equivalent by `make verif`. At the slice, `bank_busy[1]` stuck at
  0 (`slice_idle` rises one cycle early inside a drain, which no port
  shows) and `record_full` stuck at 1 in the second arbitration step (it
  changes the completion fields only while `cpl_valid` is low) survive.
  Among the slice's control mutants, the first pressure level (it changes
  only the first, partial pressure pass, which no rule tells apart)
  survives, and the stamp write's `clear` is proved equivalent. The
  testbench record gives each reason.
- The static drop at 1.25 times the workload is scaled through the rails'
  voltage in a separate sign-off configuration, at TT only; the top draws
  each slice's current at the middle of its supply pins.
- Capture is not a timed mode. The `reg_clk` tree is about 0.5 ns earlier
  than the `clk` tree, so `reg_clk` to `clk` paths would miss hold if one
  capture pulse reached both domains at once; shift does not check that
  hold, which rests on no chain passing from `reg_clk` into `clk` (the
  target check holds it). The hand-off's scan description says so.
- One coverage arm stays unreached in `fre_egress` and one in `fre_sweep`
  (the `TICKS` of 7, which `fre_regs` never passes); the run record on the
  testbench explains both.
- The power-cycle simulation on netlists is zero-delay, shortened to 1,200
  cycles on and 600 off, and some clamp faults (outputs read only with a
  valid) show only in its UPF read-back.
- Flat timing counts the input budgets from a reference register chosen
  among all registers, the slices' included, so its input paths differ
  from sign-off's by up to 11.5 ps (run record of `closure-3`).

## Release 1.0

Release 1.0 is commit e0b1da6 with the build of `closure-5`.
`signoff run --release` on it (run `release-3`) gives:

    SIGNOFF PASS fre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Later commits change only the documents and run records.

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
| SDC | one per mode, written by the timer with every value resolved |
| UPF | supplies, the switched rail and the clamps |
| pin order | the top's port order file |
| scan | chain ports, lengths, clock domains, lockup latches, shift procedure, and the note that capture must pulse `core_clk` and `reg_clk` apart |
| sign-off | verdict and main figures of the level's sign-off run |

The integration notes explain how each view is used, the placement of the
top and the slices, supplies and bumps, the slice pins' limits, the
power-down and power-up sequence, the resets and which figures are
estimates.

## RTL freeze

The RTL is frozen at commit a59397d. Its last three changes came from
reports of the first full pass (the SRAM read and the egress registers no
longer wait on `out_ready` in front of a clock gate, and the egress beat is
cleared by reset), and each commit names the report line. Any later RTL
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
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design descriptions read by the sign-off tool |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

## Tools

The project needs the tools installed on the build machine on the PATH: `signoff` (the
sign-off command, which judges every level; only its SIGNOFF PASS signs a
level off), Verilator, Icarus Verilog, Yosys with read_slang, SymbiYosys
(`sby`, with Z3) for the mutant proofs, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), KLayout and
Python 3. `make model` also needs Debian's `rumur`. Only the ASAP7 kit is
used.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, the same as `make ci` |
| `make ci` | bench, mutants and coverage, mutant proofs, case and pin order checks, flow through global placement of the slice with its checks, early sign-off of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks below; fails unless every level says SIGNOFF PASS and every one of the project's own checks passes |
| `make slice-final`, `make top-final` | the flow of a level to GDS (the top builds the slice first) |
| `make top-eco` | the top's ECO on the routed database: threshold voltage, split nets, sizing and hold cells, routed in place |
| `make handoff` | both levels to GDS with their views, then GDS, LEF, Liberty, netlist, SPEF of each corner, SDC of each mode, UPF, pin order, scan description and sign-off results in `build/handoff/` |
| `make handoff-check` | every hand-off view present and read by KLayout, OpenROAD or OpenSTA; `make handoff-check-bad` shows it failing on bad copies |
| `make slice-check-final`, `make top-check-final` | utilization, aspect, channels, pin sides, macros, scan chains, routing layers, SLVT share and bumps on the final layouts |
| `make scan-shift` | shift through every chain of both final netlists (Icarus) |
| `make xcheck XCHECK_STAGE=6_final` | four-state reset run of both final netlists (Icarus) |
| `make flat-timing` | both levels flat in OpenSTA from sign-off's netlists and parasitics, every mode at SS and FF with sign-off's SDC files; fails on an unannotated driver |
| `make power-cycle` | the power-cycle simulation on the RTL and the final netlists, its bad inputs, and the UPF read back against the netlist |
| `make ir125` | static drop at 1.25 times the workload at both levels, added along each rail, with maps in `runs/img/` |
| `make verif` | equivalence proofs of two bank mutants (sby, in CI) |
| `make check-sram-power` | the SRAM power that sign-off adds, against the last power reports |
| `make bench`, `make mutants`, `make coverage` | the function checks through the sign-off tool |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make pictures` | the layout pictures in `runs/img/` |

The test command is `make ci`. `build/` holds every result and can be a
link to a cache folder.
