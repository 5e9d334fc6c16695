Integration notes
=================

Ischia-FRE is delivered as one hard block, ``fre_top``, with its four slice
partitions already placed inside it. The chip carries two engines, one per
ingress pipeline, so it places the block twice. The ports and registers are
specified in the Ischia-FRE interface, and the floorplan, clocking and power
plan in the Ischia-FRE specification.

Release 1.1 of the block is signed off: both levels give SIGNOFF PASS, also
with the release bars, on the build of run ``closure-6``, a whole
``make signoff`` from a clean checkout at commit 5880bd2. Next to release
1.0 (commit e0b1da6, run ``closure-5``), whose layout, netlists and timing
views it repeats, it adds the capture mode, the stuck-at patterns of both
final netlists and their coverage reports to the hand-off. Each level's
hand-off folder carries its own sign-off summary with the verdict, the open
items and the main figures. Its timer sweep can break the pressure order of
the interface specification (section Expiry) when a tick falls inside a
pressure pass, and when one bank's sweep falls behind the others. The
present RTL mends both, with one threshold for all banks and two new slice
pins, ``pressure_step`` and ``pressure_done``, and both levels of it are
laid out and signed off (run ``closure-9``), but no release carries it yet:
a release waits for a whole ``make signoff`` from a clean checkout (README,
Status).

Hand-off views
--------------

``make handoff`` builds the final layout and the views of both levels and
then runs ``make handoff-collect``, which gathers them in
``build/handoff/fre_slice`` and ``build/handoff/fre_top``. The collect step
builds nothing of the layout. It copies the flow's results and sign-off's
outputs, writes the constraints of each mode, the scan description and the
sign-off summary, and records a SHA-256 of every file in ``SHA256SUMS``.
It stops when a level's sign-off report was made on another GDS than the
one it hands off, so the sign-off run must follow the last layout
(``make signoff`` or ``signoff run signoff/LEVEL.toml``).

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - file (``fre_top`` shown)
     - made by
     - used for
   * - ``fre_top.gds``
     - the flow's GDS step, with the slice layout merged in
     - chip assembly and DRC. The fakeram SRAM macros are empty cells, to be
       replaced by the real SRAM layouts
   * - ``fre_top.lef``
     - ``write_abstract_lef`` on the final database
     - placement and routing of the chip, with pins, supply straps and
       obstructions
   * - ``fre_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one corner a session
     - chip timing with the block as one cell (SS and FF), chip power (TT)
   * - ``fre_top.v``
     - the flow's final netlist
     - gate-level simulation, equivalence, chip timing inside the block. The
       slices are instances of ``fre_slice``, whose netlist is in the slice
       folder
   * - ``fre_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction of each corner, copied from
       ``build/signoff/LEVEL/parasitics/``
     - timing of the final netlist. ASAP7 has one set of RC rules, so the
       three files hold the same extraction
   * - ``fre_top_func.sdc``, ``_slices_off.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - OpenROAD ``write_sdc`` after reading the mode's SDC files of
       ``signoff/fre_top.toml`` on the final netlist
       (``flow/scripts/handoff_sdc.tcl``)
     - timing of the final netlist in each mode, without the project's Tcl
   * - ``fre_top.upf``
     - ``upf/fre_top.upf``
     - power-aware checks and simulation of both domains
   * - ``fre_top_pin_order.txt``
     - ``flow/fre_top/pin_order.txt``, written from the RTL's port list
     - the order of the ports along each edge
   * - ``fre_top_scan.txt``
     - ``flow/scripts/handoff_scan.py`` from the stitch's chain report and a
       trace of the final netlist
     - test: chains, lengths, clock domains, lockup latches, the shift and
       capture procedures, the test model, the pattern count, the coverage
       by class and the pattern file format
   * - ``fre_top_patterns.txt.gz``
     - ``dft/atpg`` on the final netlists, the top flat with the slice's
       netlist in each instance (``make atpg LEVEL=fre_top``)
     - manufacturing test: stuck-at patterns through the chains, in the
       format that the scan description gives
   * - ``fre_top_coverage.txt``
     - the same run
     - fault counts by class, coverage, pattern count, test time, and the
       faults left by unit and reason
   * - ``fre_top_signoff.txt``, ``fre_top_signoff.json``
     - ``flow/scripts/handoff_signoff.py`` from
       ``build/signoff/fre_top/report.json``, and the report itself
     - the verdict, every check's status, slack by mode and corner, drop by
       rail, power and size

The slice folder holds the same views of ``fre_slice`` (modes ``func``,
``shift`` and ``capture``, no pin order file), with the slice's own
patterns for testing it alone. Its UPF (``fre_slice.upf``) gives the slice
alone as one domain on ``VDD_SW`` and ``VSS``, and is written from the
supply pins of its LEF and the supply states of the top's UPF. The chip
needs the slice views only to look inside the top, since the top's LEF and
Liberty already contain the slices.

A few points on using the views:

- Both Liberty views are written from our own constraints without input
  drivers, with ``test_mode`` held low, on the flow's own extraction of the
  final layout. They model functional operation only.
- The written SDC files set ``set_units -time 1ps -capacitance 1fF`` ahead
  of the values, so a timer that works in other units warns rather than
  misreading them. They propagate the clocks and need the final netlist
  with its SPEF.
- The port budgets count from the mean clock arrival at the registers. A
  written SDC gives each budget as ``-reference_pin`` on one register's
  clock pin, chosen nearest the mean at all three corners at once. Sign-off
  picks that register at each corner separately, so a budget read from the
  hand-off file can sit a few picoseconds from sign-off's (the port
  registers lie within 35.5 ps of the mean at the top in run
  ``top-final-8``).
- The ``func`` and ``slices_off`` files of the top include sign-off's 100 ps
  budget on the test inputs (``signoff/fre_top_test_ports.sdc``). The test
  inputs are static in those modes.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` shows that every view is present and unchanged since
the collect, and that each is read by the tool that uses it: KLayout reads
the GDS (one top cell of the level's name, with the slice layout inside the
top), OpenROAD reads the LEF and each corner's Liberty and compares their
pins, and OpenSTA links the netlist, reads each corner's SPEF (every driver
with a load must be annotated) and reads each written SDC into its own mode.
Any warning of OpenSTA while reading fails the check. ``FRE_HANDOFF_CHECK``
points it at another folder.

``make handoff-check-bad`` runs the same check on a copy in ``$TMPDIR`` with
the top's GDS and one slice SPEF cut in half, the slice LEF removed, and
the bad input of ``tests/cases/handoff`` (a constraint on a port the slice
does not have) added to the slice's shift SDC. It passes only when the
check fails.

Placing the block
-----------------

The block is 442.800 x 341.280 um. It routes signals up to M7, and M8 and M9
carry its grid. The four slices stand in a row along the north edge, each
97.632 x 192.780 um in orientation N, with channels of 9.936 um:

.. list-table::
   :header-rows: 1

   * - instance
     - lower left corner (um)
   * - ``u_slice0``
     - (11.040, 147.420)
   * - ``u_slice1``
     - (118.608, 147.420)
   * - ``u_slice2``
     - (226.176, 147.420)
   * - ``u_slice3``
     - (333.744, 147.420)

The top's own logic and its eight buffer macros fill the 146 um band along
the south edge. The ports are placed from the pin order file:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - ports
   * - south, middle
     - 631 on M5, three tracks apart
     - ``clk``, ``rst_n`` and both streams in lane order, ingress and egress
       byte lanes interleaved (in byte 0, out byte 0, in byte 1 and so on),
       with the sideband at the lane-0 end
   * - west, from 20 um above the south edge
     - 79 on M4
     - register port, ``pwr_off_req``, ``pwr_off_ack``
   * - east, from 20 um above the south edge
     - 34 on M4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The packet pipeline should meet the south edge in that order. Every stream
input and output goes straight to or from a flop at the pins.

Supplies and bumps
------------------

The block has three supplies. ``VDD`` is the always-on rail of the top,
``VDD_SW`` the switched rail of the four slices, and ``VSS`` the shared
ground, joined in metal. All three run as interleaved M9 straps over the
whole die, which are the LEF's supply pins, and the chip connects its bumps
to them. Each slice has its own grid (M5 and M6 straps, pins on M6), which
the top's M8 and M9 feed from the ``VDD_SW`` bumps above it.

The bump array has a 50 um pitch with 16 um pads, centred on the die, which
gives 63 sites on 7 rows of 9. Ground takes every other site in a
checkerboard, and of the supply sites those over the slice row take
``VDD_SW`` and the rest ``VDD``: 31 ``VSS``, 18 ``VDD_SW`` and 14 ``VDD``.
``flow/scripts/bumps_top.tcl`` derives the sites from the placed top, and
``signoff/fre_top_power.toml`` holds them as sign-off's supply points. The
chip's bumps must land on the same sites, or the drop must be analysed
again.

The static drop at 1.25 times the peak workload is limited to 3% in all,
which is 2.4% at the workload, shared there as 0.4% in the slice and 2.0% in
the top, since the levels' drops add. At the sign-off workload the slice
drops 0.24% and the top 1.12% on ``VDD``, 1.06% on ``VDD_SW`` and 1.35% on
``VSS`` (run ``closure-3``). At 1.25 times the workload, with both levels
added from bump to cell and each rail taken at its worst cell, run
``ir-final-2`` on the same layouts gives 1.40% on ``VDD``, 1.63% on
``VDD_SW`` and 1.69% on ``VSS``. These figures rest on the SRAM power that
the specification states, so they are estimates.

Clocks and resets
-----------------

``clk`` is the 900 MHz core clock (SDC clock ``core_clk``) and ``reg_clk``
the 250 MHz register clock. They are asynchronous to each other, and every
crossing is inside the block. Each slice builds its own clock tree from its
``clk`` pin, and the top balances the slices' clock pins against its own
registers.

Both resets are active low, may be asserted asynchronously, and are released
through a synchronizer in their own domain. They need both clocks running
for their minimum length:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 4 cycles of ``clk``
     - the ingress, buffer, dispatch, slices (through their resets), egress,
       registers and counters. The power sequencer goes to its off state
     - the register port and its crossing
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk`` (16 ns)
     - the register port and both sides of its crossing
     - the registers and everything in the core

``in_ready``, ``out_valid`` and ``reg_ack`` fall in the cycle in which their
domain's reset is asserted, so no transfer completes while the logic behind
a port is in reset. After ``rst_n`` the ingress takes its first beat once
``in_ready`` rises, at most 16 cycles after the release.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the block's port
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - load
   * - ``in_*``
     - 500 ps input delay, 500 ps on ``in_ready``
     - 5 fF
   * - ``out_*``
     - 560 ps output delay, 560 ps on ``out_ready``
     - 10 fF
   * - ``reg_*``
     - 1.6 ns of the 4 ns ``reg_clk`` period
     - 5 fF
   * - ``pwr_off_req``
     - asynchronous, synchronized inside (wire bounded to 1111 ps)
     -
   * - ``pwr_off_ack``
     - 500 ps
     - 5 fF
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 100 ps in ``func`` and ``slices_off`` (static there), 3 ns in
       ``shift``
     -
   * - ``scan_out``
     - 500 ps in ``func`` and ``slices_off``, 3 ns in ``shift``
     - 5 fF
   * - every input
     - driven by a ``BUFx2_ASAP7_75t_L``
     -

``scan_out[4]`` is timed against ``reg_clk`` and the other ``scan_out``
ports against ``core_clk``.

Slice pin limits
----------------

The slice pins are driven and loaded only by the top, inside the block, so
the chip sees them only when it times the block flat or reuses the slice.
The slice's timing views carry the limits of the slice's own cells at its
pins, so that the top's repair and its sign-off hold the top's nets to them.
Each input gets the tightest ``max_transition`` of the cell pins it reaches
(a port buffer, and on some inputs a hold delay cell), and each output the
``max_capacitance`` of its port buffer less the slice's own wire and pin
load on that net. The views are written by ``flow/scripts/views.tcl``, and
the figures below come from it on the final slice layout of run
slice-final-4. The Liberty files in the hand-off hold the figures of the
delivered layout.

.. list-table::
   :header-rows: 1

   * - slice pins
     - limit at SS, TT and FF
   * - every input (``clk``, ``rst_n``, ``dsp_*``, ``cpl_credit``,
       ``tick``, ``timeout_ticks``, ``pressure``, ``expire_all``,
       ``test_mode``, ``scan_en``, ``scan_in``)
     - max_transition 320 ps
   * - outputs, 197 of 206
     - max_capacitance 86 to 92 fF (median 91.9 fF)
   * - outputs with the longest wire inside the slice: ``cpl_desc[107]``,
       ``slice_ready``, ``cpl_desc[106]``, ``cpl_desc[110]``, ``cpl_valid``,
       ``cpl_desc[92]``, ``scan_out[3]``, ``cpl_desc[5]``, ``slice_idle``
     - max_capacitance 70.6 to 85.0 fF

The two pins added later for the pressure passes have the same kind of
limits in run ``closure-9``: ``pressure_step`` a max_transition of 320 ps,
and ``pressure_done`` a max_capacitance of 84.8 fF at SS.

Before the limits were added the top drove the slices' ``scan_in`` and
``timeout_ticks`` pins with up to 1.68 ns of slew, which neither its repair
nor its sign-off saw and which failed flat timing at SS in the functional
modes (runs top-final-8 and slice-final-4).

Power sequence
--------------

The board switches ``VDD_SW`` off in wired-only deployments. ``pwr_off_req``
and ``pwr_off_ack`` form a four-phase handshake with the chip's power
manager, and the block needs no power switch of its own:

.. list-table::
   :header-rows: 1

   * - step
     - at the ports
     - inside the block
   * - 1
     - the power manager raises ``pwr_off_req`` while ``pwr_off_ack`` is low
     - new fragments are punted with reason ``POWER``, queued descriptors
       still reach their slices, and every stored slot is expired with
       reason ``POWER``
   * - 2
     - the block raises ``pwr_off_ack``
     - the slices are empty, the clamps are on and the slice resets are
       asserted
   * - 3
     - the board switches ``VDD_SW`` off, only while ``pwr_off_ack`` is high
     - every fragment is punted with reason ``POWER``, and the engine keeps
       forwarding
   * - 4
     - the board switches ``VDD_SW`` on, and once the rail is good the power
       manager lowers ``pwr_off_req``
     - the slice resets are held for 16 cycles, the clamps release and every
       slice clears its slots
   * - 5
     - the block lowers ``pwr_off_ack``
     - fragments go to the slices again. ``pwr_off_req`` may rise again

A sequence once started runs to its end, so a request that falls during the
drain gives a full power-up after it, and ``pwr_off_ack`` then rises and
falls. A board that boots with the slice rail off holds ``pwr_off_req`` high
through the release of ``rst_n``. The block then stays off and raises
``pwr_off_ack`` without a drain, and never unclamps an unpowered slice.

The clamps are ordinary AND and OR gates of the top on ``VDD``, which hold
every slice output at its idle value (0, and 1 on ``slice_idle``). No level
shifters are needed, since both rails run at the same voltage, and nothing
is retained, since the drain empties the slices first.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation. The block has
16 scan chains from ``scan_in[i]`` to ``scan_out[i]`` of 1,079 or 1,080
flops, and chains 4s to 4s + 3 pass through slice s, so ``VDD_SW`` must be
on for every scan test. ``fre_top_scan.txt`` lists each chain with its
ports, length, clock domains and lockup latch, and the shift and capture
settings.

Shift holds ``test_mode`` and ``scan_en`` high and pulses ``clk`` and
``reg_clk`` together from one source at 10 ns. ``test_mode`` passes both
resets straight through their synchronizers and holds the clamps off. Chain
4 ends on the register port's 62 ``reg_clk`` flops behind a ``DLLx1`` lockup
latch clocked by ``core_clk``, and no chain passes from ``reg_clk`` back into
``core_clk``. Every scan flop has an inverted output, so a chain of odd
length inverts its data. Each ``scan_out`` is gated by ``scan_en`` and reads
0 whenever ``scan_en`` is low.

Capture follows a complete load. ``scan_en`` falls in a cycle without a
clock pulse while ``test_mode`` stays high, and the pattern's capture
inputs are applied (every input except the clocks, ``scan_en`` and
``test_mode``, so the resets too). The outputs are strobed, and then one
clock pulses once, ``clk`` or ``reg_clk`` but never both. The registers of
the other clock keep their loaded values. ``scan_en`` then rises in another
cycle without a pulse, and the unload overlaps the next load. The two
clocks must not pulse together in capture, because the ``reg_clk`` tree
reaches its registers about 0.5 ns earlier than the ``core_clk`` tree
(65 ps against 533 ps at SS in sign-off) and hold from ``reg_clk`` into
``core_clk`` is not met under one pulse. Sign-off times capture as a mode
of its own at 10 ns (``fre_top_capture.sdc``), with the two crossings
bounded to one period, since what a capture pulse takes from the other
clock was launched by the last shift edge.

The patterns are stuck-at patterns for full scan with one capture pulse
each. Each pattern stands alone, so the tester may split or reorder them.
The test model counts on the SRAMs' behaviour during the last two shift edges
of each load: a macro whose last edge reads the address written at the
edge before returns the written 1 bits at capture. Every other SRAM output
bit, and the reset synchronizers' flops, are unknown in the model and
carry X in the expected data. The macros themselves, their address and
control logic and the stored data are not tested by these patterns; the
chip's memory test must cover the 24 macros. The scan description lists
the coverage by class, and the coverage report the faults left by unit.

``test_mode`` must be tied low in the system. It opens the slice clamps
whatever the power state, so scan needs ``VDD_SW`` on (design review,
rows DR-17 and DR-29).

Estimates and open items
------------------------

The SRAMs are the kit's fakeram macros, with abstract LEF, typical-only
Liberty and no layout. Every timing figure on a path through an SRAM rests
on that typical view, which carries a 10% derate instead of the 5% of the
other cells, and the SRAM power is the figure that the specification states
(3 mW per 64x256, 6 mW per 256x256 and 1.5 mW per 256x32 macro). The power
and the drop are therefore estimates, and so are the top's 123.1 mW at TT on
the workload (108.0 mW of it in the slices and SRAMs) and the slices'
19.2 mW each (run ``closure-3``).

What stays open:

- The top's setup margin is 3.0 ps at SS, on the ``out_ready`` enable of
  the egress holding registers (run ``closure-3``). A chip that drives
  ``out_ready`` later than its input delay of 560 ps loses that margin
  first.
- Scan test needs the slice rail on, since every chain passes through a
  slice and its clamps (design review, row DR-17).
- The clamp enables are not tested by the scan patterns, since
  ``test_mode`` holds the clamps open in shift and capture (design review,
  row DR-24).
