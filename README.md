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

This is the first full pass, with a second layout of the top. The slice
partition (`fre_slice`) is taken from the RTL to GDS with scan chains and
signs off: `signoff run signoff/fre_slice.toml` gives SIGNOFF PASS with all
28 checks at commit a724f02 (RTL of the freeze below), on the layout of
`slice-final-4`, built at 795a87b with the figures of `slice-final-3`; its
build is unchanged since. The top level (`fre_top`) is routed to GDS with
scan chains and an ECO stage (`top-final-8`, built from 7cb2032), and its
whole `signoff run` gives SIGNOFF OPEN: 28 checks pass and one is open,
`electrical`, on its `port_buffers` item (13 `scan_out` ports driven straight
by their scan-enable gate). The top is therefore not signed off, and neither
is the design as a whole. `signoff/pending` lists that item and the
project's own checks that have not passed on the top (flat timing, the
power-cycle bench on the final netlists).

The figures below come from the working tree at 7cb2032 and the runs it
names. Each figure names its run, and the run table in `runs/` gives each
run's commit. Figures that cross an SRAM rest on the fakeram typical-only
views and are estimates, and so are the SRAM part of the power and the drop.

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock, setup at SS (slice) | 1111 ps, 30 ps uncertainty, 5% derate | +1.5 ps, sign-off | `slice-final-3` | met |
| hold at FF (slice) | 10 ps uncertainty | +12.4 ps, sign-off | `slice-final-3` | met |
| clock, setup at SS (top) | 1111 ps | +10.7 ps, sign-off, func and slices_off | `top-final-8` | met |
| hold (top) | 10 ps uncertainty | +2.3 ps at FF, +2.5 ps at TT, +8.0 ps at SS, sign-off, every mode | `top-final-8` | met |
| register clock, scan shift | 250 MHz, 100 MHz | timed in func, slices_off and shift at SS, TT and FF; shift setup +1,041.6 ps | `slice-final-3`, `top-final-8` | met |
| I/O budgets | in 500 ps, out 560 ps, reg 1.6 ns | in the SDC, held by sign-off's port and SDC checks | `top-final-8` | met |
| flat timing of both levels | every mode, SS and FF | -183.3 ps at SS in func and slices_off from `scan_in[2]` into a slice, from up to 1.68 ns of slew on the top's nets into the slices' scan and timeout pins; other modes and FF pass, hold passes everywhere | `make flat-timing` on `top-final-8` and `slice-final-4` | open (pending) |
| port buffers (top) | a buffer at every port | 13 `scan_out` ports driven by their scan-enable gate | `top-final-8` | open (pending) |
| SLVT share | at most 35% of cells | slice 18.6% (routed), top 11.5% (routed, after the ECO) | `slice-final-3`, `top-final-8` | met |
| slice outline | about twice as tall as wide, 52% | 97.6 x 192.8 um (1.97), 50.1% routed | `slice-final-3` | met (within 3 points) |
| channels between slices | at most 10 um | 9.94 um | `top-final-8` | met |
| routing layers | slice M5, grid M6; top M7, M8 and M9 both rails | held by the target check and sign-off's routing check | `slice-final-3`, `top-final-8` | met |
| static drop at 1.25 x workload | 3% in all; slice 0.4%, top 2.0% | slice 0.23%; top VDD 0.95%, VDD_SW 1.06%, VSS 0.92%; SRAMs at their stated power at both levels (sign-off, at the workload) | `slice-final-3`, `top-final-8` | met (estimates) |
| latency, no contention | at most 12 cycles | 11 cycles | bench `test=latency` | met (RTL and gate-level) |
| ingress throughput | at least 230 Gb/s | 230.42 Gb/s | bench `test=workload` | met (RTL and gate-level) |
| cells | about 22,000 per slice, 17,000 top | slice 18,822 synthesized, 21,952 placed; top 31,873 synthesized, 38,690 placed | `slice-final-3`, `top-final-8` | the top is about twice its estimate, within its limits file |
| mutants | 26 of 30, 14 of 20 at each level | pass at both levels | sign-off runs of `slice-final-4` and `top-final-8` | met |
| coverage | 90% lines and branches | top 99.5% lines, 99.2% branches; slice 100% and 99.2% | sign-off runs | met |
| scan | full scan | slice 4 chains of 695 or 696, top 16 chains of 1,079 or 1,080, shift simulated on the final netlists | `slice-final-3`, `top-final-8` | met |
| power-cycle simulation on the final netlists | no unknown output, no loss | pass on the RTL and the synthesized netlists at the freeze; the bench does not run on the flat final netlists | `make power-cycle` | open (pending) |

### Open items

Closed: scan stitching at both levels, clock trees, routing with no DRC
marker, fill and GDS of both levels, the slice's hand-off views built by
`make` and read by the top, the UPF, the pin order file, the slice's whole
sign-off (SIGNOFF PASS), and on the top: setup, hold, slews, clocks,
crossings, structure, routing, DRC, LVS, drop at the stated SRAM power,
the RTL comparison and the levels check in its sign-off run; the target
check, the scan shift, the four-state reset run and the SRAM power
adjustment on its final netlist and database. Every miss of the top's first
sign-off run is closed; `runs/top-second-pass.rst` gives each cause and
change.

Open, each in `signoff/pending` or below:

- `port_buffers` on the top: the stitch puts a scan-enable gate in place of
  each `scan_out` buffer, and repair put a buffer back on three ports only.
  The fix (a buffer behind each gate) needs the top's placement again.
- Flat timing fails at SS in the functional modes on `scan_in` into the
  slices, because the top's nets into the slices' `scan_in` and
  `timeout_ticks` pins carry up to 1.68 ns of slew at the slices' first
  cells: the slice view's inputs have no slew limit, so neither the top's
  repair nor its sign-off, which reads the view, sees them. The next layout
  gives the view's inputs a slew limit. The flat run also reads the top's
  own constraints, not the sign-off file of the test input budgets, and
  left 1,946 drivers without parasitics.
- The power-cycle bench does not run on the final netlists, which are flat:
  it reaches the clamp outputs and the SRAM models by hierarchical name.
- The top's ECO changes threshold voltage only. Hold buffers on the routed
  database would need the router to work in place, which it did not do here
  (it climbed to 808,968 violations); routed again whole, the level lost
  49 ps of setup on the egress paths. Hold at FF stands at +2.3 ps.
- `make signoff` was written and its steps were run one by one, but it has
  not been run whole from a clean checkout.
- Scan test of the top's own flops needs the slice rail on (DR-17).
- The top's data macros in facing pairs send both macros' read data over
  the inner macro on M6 alone; global routing converged, but the next
  floorplan should face each data macro to the datapath.

### Known weaknesses

- Pressure expiry is oldest first only among slots written within the last
  8 ticks, since ages are kept modulo 8. The interface specification says
  so.
- A stale slot waits to expire while egress backpressure keeps its bank's
  record register full, and once the register frees it can take up to 8
  more ticks.
- The slice's static drop did not change when the SRAMs' stated power was
  added (0.25% with Liberty's 0.4 mW a macro, 0.23% with 3 mW). Whether the
  sign-off drop draws the macros' current through their own supply pins was
  not checked.
- The power-cycle bench sets the slice outputs and the slice macros unknown
  while the rail is off, but not the slice's flops. Flops with a reset are
  cleared by the slice reset; datapath flops without one keep their values
  from before the power-down.
- Slice setup at SS closed with 1.5 ps to spare (`slice-final-3`).
- Capture is not a timed mode. The `reg_clk` tree is about 0.5 ns earlier
  than the `clk` tree, so `reg_clk` to `clk` paths would miss hold if one
  capture pulse reached both domains at once; shift does not check that
  hold, which rests on no chain passing from `reg_clk` into `clk` (the
  target check holds it).
- The egress registers loaded from `out_ready` close setup at SS with about
  10 ps: an enable net of 62 to 64 loads after the port's 560 ps budget, into
  registers clocked about 100 ps ahead of the mean arrival. The flow's
  extraction reads them 16 ps worse than sign-off's, and a second routing of
  the level moved them by 49 ps.
- Hold at FF at the top has 2.3 ps to spare, on a scan link into a gated
  subtree of the completion queue.
- Three coverage items are not reached (the link queue's second entry in
  `fre_bufmgr`, one residue arm in `fre_egress`, the TICKS of 7 arm in
  `fre_sweep`, which `fre_regs` never passes), and some mutants survive.
  The run record on the testbench, mutants and coverage explains each.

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
level off), Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), KLayout and
Python 3. `make model` also needs Debian's `rumur`. Only the ASAP7 kit is
used.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, the same as `make ci` |
| `make ci` | bench, mutants and coverage, case and pin order checks, flow through global placement of the slice with its checks, early sign-off of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each, and the own checks below; fails unless every level says SIGNOFF PASS and every check passes |
| `make slice-final`, `make top-final` | the flow of a level to GDS (the top builds the slice first) |
| `make top-eco` | the top's ECO on the routed database: setup, slew and hold by threshold voltage, no wire changed |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and pin order in `build/handoff/` |
| `make slice-check-final`, `make top-check-final` | utilization, aspect, channels, pin sides, macros, scan chains, routing layers, SLVT share and bumps on the final layouts |
| `make scan-shift` | shift through every chain of both final netlists (Icarus) |
| `make xcheck XCHECK_STAGE=6_final` | four-state reset run of both final netlists (Icarus) |
| `make flat-timing` | both levels flat in OpenSTA from sign-off's netlists and parasitics, every mode at SS and FF |
| `make power-cycle` | the power-cycle bench on the RTL and the final netlists, its two bad inputs, and the UPF against the netlist |
| `make check-sram-power` | the SRAM power that sign-off adds, against the last power reports |
| `make bench`, `make mutants`, `make coverage` | the function checks through the sign-off tool |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make pictures` | the layout pictures in `runs/img/` |

The test command is `make ci`. `build/` holds every result and can be a
link to a cache folder.
