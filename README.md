# Ischia-FRE

Ischia-FRE is a CAPWAP fragment reassembly engine for one ingress pipeline of
a converged wired-wireless switch. Tunnel fragments arrive on a 256-bit
valid/ready stream at one 32-byte beat per cycle of a 900 MHz clock
(230 Gb/s). The top level stores them in a 32 KB linked buffer, four slice
partitions keep the reassembly state of 512 slots, and reassembled frames
and punted fragments leave on a 256-bit egress stream. The design is ASAP7,
with four hardened slices on a switched rail and 24 SRAM macros, taken from
RTL to GDS with OpenROAD-flow-scripts and our own Tcl.

![routed top level with the four slices in the north row](runs/img/fre_top_final.png)

The Ischia-FRE specification, the Ischia-FRE interface (ports and
registers), the integration notes and the design review are in `doc/`.

## Status

`make signoff` has run whole from a clean checkout once (run `closure-1`,
commit c924442, 2 h 14 min). In it the slice partition (`fre_slice`) gives
SIGNOFF PASS with all 28 checks, and the top level (`fre_top`) gives
SIGNOFF FAIL with 26 checks passing and three failing: `clocks` (one
register 114 um from its clock buffer), `electrical` (the unbuffered nets
from the slice outputs to their clamps) and `constrained` (the constraints
timed another `scan_out` from `reg_clk` than the one whose chain ends on
the `reg_clk` flops). Flat timing, the power-cycle simulation on the final
netlists, the scan shift, the four-state reset run, the target checks and
the hand-off check passed; the SRAM power check failed on a stale adder.
The design is therefore not signed off. Fixes for all four misses are
committed after that run. None has been through a whole `make signoff`, but
run `top-clamps-3` took the top at the present flow from `closure-1`'s pin
placement through detailed routing, and a sign-off run of `slack`,
`electrical`, `clocks` and `constrained` on it found the clamp inputs, the
clock pins and the `scan_out` budgets within their limits. Before its ECO
it missed setup by 7.3 ps and hold by 2.4 ps at FF; its ECO had not
finished routing at this commit, so its result is not signed off.
`signoff/pending` is empty: every miss of `closure-1` passed in that run or
in its own check on `closure-1`'s reports.

The figures below come from `closure-1` at commit c924442 unless a row
names another run. Each figure names its run, and the run table in `runs/`
gives each run's commit. Figures that cross an SRAM rest on the fakeram
typical-only views and are estimates, and so are the SRAM part of the power
and the drop.

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock, setup at SS (slice) | 1111 ps, 30 ps uncertainty, 5% derate | +22.6 ps, sign-off | `closure-1` | met |
| hold at FF (slice) | 10 ps uncertainty | +13.4 ps, sign-off | `closure-1` | met |
| clock, setup at SS (top) | 1111 ps | +25.0 ps, sign-off, func and slices_off | `closure-1` | met |
| hold (top) | 10 ps uncertainty | +7.4 ps at FF, +8.1 ps at TT, +9.8 ps at SS, sign-off, every mode | `closure-1` | met |
| register clock, scan shift | 250 MHz, 100 MHz | timed in func, slices_off and shift at SS, TT and FF; shift setup +1,064.5 ps | `closure-1` | met |
| I/O budgets | in 500 ps, out 560 ps, reg 1.6 ns | in the SDC, held by sign-off's port and SDC checks; one `scan_out` timed from the wrong clock in shift; within budget in `top-clamps-3` | `closure-1`, `top-clamps-3` | open until a full run |
| flat timing of both levels | every mode, SS and FF | worst setup +22.6 ps (func SS, inside a slice), worst hold +8.5 ps (func FF), every loaded driver annotated | `closure-1` | met |
| slews and clock slews (top) | Liberty and SDC limits; clock 60 ps at TT | 95 clamp inputs over 0.32 ns at SS (0.66 ns worst) and one clock pin at 102.8 ps in `closure-1`; none over in `top-clamps-3` | `closure-1`, `top-clamps-3` | open until a full run |
| port buffers | a buffer at every port | every port, both levels | `closure-1` | met |
| SLVT share | at most 35% of cells | slice 18.7%, top 11.1% (target check) | `closure-1` | met |
| slice outline | about twice as tall as wide, 52% | 97.6 x 192.8 um (1.97), 50.1% routed | `closure-1` | met (within 3 points) |
| channels between slices | at most 10 um | 9.94 um | `closure-1` | met |
| routing layers | slice M5, grid M6; top M7, M8 and M9 both rails | held by the target check and sign-off's routing check | `closure-1` | met |
| static drop at the workload | slice 0.4%, top 2.0% (the shares of 2.4%) | slice 0.24%; top VDD 1.07%, VDD_SW 1.06%, VSS 1.39% (sign-off) | `closure-1` | met (estimates) |
| static drop at 1.25 x the peak workload | 3% on each rail, bump to cell | VDD 1.19%, VDD_SW 1.62%, VSS 1.33% (slice and top added) | `ir-final-1` on `top-final-8` and `slice-final-4` | met (estimates) |
| latency, no contention | at most 12 cycles | 11 cycles | bench `test=latency` | met (RTL and gate-level) |
| ingress throughput | at least 230 Gb/s | 230.42 Gb/s | bench `test=workload` | met (RTL and gate-level) |
| cells | about 22,000 per slice, 17,000 top | slice 18,822 synthesized, 21,956 placed; top 31,873 synthesized, 37,863 placed | `closure-1` | the top is about twice its estimate, within its limits file |
| die area | slice 18,822 um2, top 151,120 um2 at most | 18,821 and 151,119 um2 | `closure-1` | met |
| mutants | 26 of 30, 14 of 20 at each level | top 28 and 20, slice 28 and 18 | `make mutants` at 0cb2468 | met |
| coverage | 90% lines and branches | top 99.8% lines, 99.6% branches; slice 100% and 99.2% | `make coverage` at 0cb2468 | met |
| scan | full scan | slice 4 chains of 695 or 696, top 16 chains of 1,079 or 1,080, shift simulated on the final netlists | `closure-1` | met |
| power-cycle simulation on the final netlists | no unknown output, no loss or duplicate | passes (691 fragments, 161 punted while off); UPF read-back: 0 slice outputs through a buffer | `closure-1` | met |

### Open items

Closed since the last layout: the port buffers (put in by the stitch and
held by the target check), the slice view's pin limits (inputs 320 ps,
outputs 71 to 92 fF, in the integration notes), flat timing in every mode
(with the sign-off SDC files and an annotation check), the power-cycle
simulation on the final netlists, the static drop at 1.25 times the peak
workload, the hand-off (`make handoff`, read back by `make handoff-check`),
the buffer macros facing the datapath (a sixth less wire at global route,
review rows DR-22 and DR-23), the ECO routed in place, and the tests and
proofs for the surviving mutants.

Open, each in `signoff/pending` or below:

- A whole `make signoff` at the present commit. Since `closure-1` the
  flow moves registers on clock branch nets to a leaf (`cts_leaves.tcl`),
  derives the SRAM power adder with a margin (the check passes on
  `closure-1`'s report), ends the chain that the constraints name with the
  `reg_clk` flops (`FRE_SCAN_RUN_CHAIN`, with a target check that fails on
  `closure-1`'s layout) and fixes the clamps at sites under their slice
  pins before global placement, since moving them later stopped the
  resizer twice (`top-clamps-1`, `top-clamps-2`). `top-clamps-3` shows the
  top's three misses gone after detailed routing; its setup (-7.3 ps) and
  hold (-2.4 ps at FF) before the ECO are the ECO's to close.
- The ECO routed in place (`make top-eco`) has run on routed tops
  (`top-eco-1` on `top-final-8`, `top-eco-2` on `closure-1`: hold at FF
  +12.1 ps, setup +24.8 ps) but not yet inside a whole `make signoff`.
- Release 1.0 waits for a `make signoff` with SIGNOFF PASS at both levels;
  `signoff run --release` has not been run.
- Stage stamps now hash names from the checkout, so the next build starts
  from synthesis at both levels once.
- Scan test of the top's own flops needs the slice rail on (DR-17).

### Known weaknesses

- Pressure expiry is oldest first only among slots written within the last
  8 ticks, since ages are kept modulo 8. The interface specification says
  so.
- A stale slot waits to expire while egress backpressure keeps its bank's
  record register full, and once the register frees it can take up to 8
  more ticks.
- Two mutants survive because the specification allows them: the register
  port's reset synchronizer with its first stage never reset (the first
  access is taken one `reg_clk` edge sooner, which no rule bounds) and
  `bank_busy[1]` stuck at 0 (`slice_idle` rises one cycle early inside a
  drain, which no port shows). Two others at the slice were not worked on.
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
| `tests/cases/` | generated test cases with expected egress, bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration of each level, our Tcl hooks, the top's pin order |
| `scripts/` | CI and sign-off drivers, four-state reset run, power cycle, scan shift |
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design descriptions read by the sign-off tool |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

## Tools

The project needs the tools of the chip machine on the PATH: `signoff` (the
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
| `make signoff` | both levels to GDS, `signoff run` on each, and the own checks below; fails unless every level says SIGNOFF PASS and every check passes |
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
