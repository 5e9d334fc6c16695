Ischia-FRE specification
========================

Ischia-FRE reassembles CAPWAP tunnel fragments at line rate for one ingress
pipeline of the switch. Fragments arrive on a 256-bit stream at one 32-byte
beat per cycle of the 900 MHz core clock, which is 230 Gb/s. The top level
writes every beat into a 32 KB linked buffer and sends one descriptor per
fragment to one of four slice partitions. A slice keeps the reassembly state
of ``BANKS`` x 64 slots and reports when a frame is complete or has to be
punted. The top then walks the frame's cells in offset order, realigns them
onto the 256-bit egress stream, and sends punted fragments out unchanged with
a reason code. What is seen at the ports and registers is given in the
interface specification, which this document does not repeat.

The design is ASAP7, taken from RTL to GDS with OpenROAD-flow-scripts and our
own Tcl hooks. The slice is hardened once and placed four times on the
switched rail ``VDD_SW``. The top stays on the always-on rail ``VDD``.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``fre_top``, rail ``VDD``
   * - slice partition
     - ``fre_slice``, instances ``u_slice0`` to ``u_slice3``, rail ``VDD_SW``
   * - ground
     - ``VSS``, shared and joined in metal
   * - core clock
     - port ``clk``, SDC clock ``core_clk``, 1111 ps
   * - register clock
     - port ``reg_clk``, SDC clock ``reg_clk``, 4000 ps, asynchronous
   * - modes
     - ``func``, ``slices_off`` (clamps on), ``shift`` (both clocks at 10 ns),
       ``capture`` (one clock a pulse, 10 ns)
   * - corners
     - SS at 0.63 V and 100 C for setup, FF for hold, TT for power

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``fre_ingress``
     - top
     - port registers, beat framing, ingress checks, hash to slice and slot,
       descriptor build
   * - ``fre_bufmgr``
     - top
     - free bitmap of 1024 cells, allocation, the four data and four
       next-pointer macros, link queues, pressure
   * - ``fre_dispatch``
     - top
     - per-slice descriptor queues and credits, the punt path
   * - ``fre_cplq``
     - top
     - record queues per slice, round-robin, sort by offset, egress job queue
   * - ``fre_egress``
     - top
     - chain walker, 8-byte-lane realignment, holding and output registers
   * - ``fre_regs``, ``fre_regport``
     - top
     - registers, counters and timer; ``reg_clk`` port and its crossing
   * - ``fre_pwrctl``
     - top
     - power sequencer, clamp enable, slice reset
   * - ``fre_passctl``
     - top
     - pressure passes: one threshold step for every bank of every slice
   * - ``fre_iso``
     - top
     - clamps on every slice output, from kit AND and OR cells
   * - ``fre_slice``
     - slice
     - input queue, ``BANKS`` banks, timer sweep, clearing sweep, record path
   * - ``fre_bank``
     - slice
     - 64 slots in a header macro and a coverage macro, read-modify-write
       pipeline

Wrappers keep the kit's cells out of the logic: ``fre_sram_64x256``,
``fre_sram_256x256`` and ``fre_sram_256x32`` around the fakeram macros, each
with its clock gated by its enable through ``fre_clkgate``, and ``fre_sync``
and ``fre_rst_sync`` for the crossings and resets.

Bank schedule
~~~~~~~~~~~~~

Each bank holds a header row and a coverage row for each of its 64 slots. The
header row holds the key, the total length and its known flag, the count of
covered 8-byte units, the descriptor count and four descriptors. The coverage
row holds one bit per 8-byte unit of a 2 KB frame. Slot valid bits and 3-bit
age stamps are flops, so the timer sweep can choose a slot without a macro
read, and they change only when the write-back register loads.

A bank operation (a fragment or an expiry) reads both macros at edge R. In the
next cycle the read data pass the same-slot bypass, the key compare, the range
merge (row OR mask), the overlap test (row AND mask) and the completion check,
and the result loads the write-back register and the bank's record register at
R + 1. The macros write the row at R + 3 if the slot stays open. A completion,
a punted slot or an expiry only clears the valid flop. The mask and the
thermometer of the fragment's end are decoded in the cycle before R.

.. list-table::
   :header-rows: 1

   * - edge
     - operation k
     - operation k + 1 (same slot)
   * - R
     - read
     -
   * - R + 1
     - write-back and record register load
     -
   * - R + 2
     -
     - read (old row)
   * - R + 3
     - macro write
     - bypass of the write-back register
   * - R + 4
     -
     - write-back load
   * - R + 5
     -
     - macro write

Reads and writes therefore alternate while fragments follow each other, and a
bank accepts one operation every two cycles, including one for the same slot.
A read is never started on a pending write edge nor on the edge after another
read, so the next read comes at R + 2, or at R + 3 when operation k wrote
nothing back, or later. The bypass substitutes the write-back register for the
macro data when the slot matches, since the row that operation k + 1 reads at
R + 2 is written only at R + 3. A bank starts an operation only when its
record register is free or is being emptied on that edge, so every record it
can produce has room.

The critical path of the slice is the macro's clock-to-output, the bypass mux,
the compare and merge, into the write-back register. Completion uses the
covered-unit count in the header, never a population count of the row.

Expiry
~~~~~~

The timer sweep only nominates a slot. A global epoch counter advances on each
``tick`` from the registers, and a slot is stale once ((epoch - stamp) mod 8)
exceeds ``TICKS``. Each bank's sweep looks at one slot per cycle from the
flops. A nomination enters the bank pipeline like a fragment, takes the next
free read edge ahead of a waiting fragment, passes the same bypass, checks
valid and staleness again, and is dropped if the slot has completed or been
refreshed. So a fragment and an expiry on one slot are always ordered, and
neither can lose or repeat a fragment. With ``TICKS`` at most 6 and a tick at
least 256 cycles apart, a stale slot has a whole tick period to be expired
before its stamp could wrap.

Under buffer pressure the sweeps expire valid slots in order of age, in
passes with an age threshold that starts at 7 and rises with the ages at each
tick. All eight banks keep one threshold. A pass covers all 64 slots of a
bank, from the slot under the pointer in its first cycle, and a bank whose
pointer waits on a nomination (many slots to take, or a record register held
full by the egress) simply takes longer. Each sweep reports a finished pass,
each slice sends the AND of its two banks to the top on ``pressure_done``, and
``fre_passctl`` in the top sends ``pressure_step`` to all four slices once all
four report done. The step lowers every bank's threshold on the same edge and
starts a new pass in each. At 7 the threshold cannot rise with the ages, so a
tick there starts a new pass in every bank, for the slots that have just
reached 7, and the top sends no step in a tick cycle. A slice lowers
``pressure_done`` two edges after a step, a tick or a cycle without pressure
reaches it, and the top registers it once more, so ``fre_passctl`` holds the
next step back for three cycles after each of these. The proof
``verif/sby/fre_passctl.sby`` shows, for four slices with real sweeps on free
slot contents, that a step reaches a bank only after that bank has finished
its pass and that all banks keep one threshold.
During the power-down drain the sweep expires every valid slot whatever its
age.

Buffer arbitration
~~~~~~~~~~~~~~~~~~

The four data macros hold 1024 cells of 32 bytes, and the four next-pointer
macros hold each cell's successor. Every cycle the ingress writes at most one
cell and the egress reads at most one cell, and the two never meet in one
macro. The write picks its macro in the cycle of the write, from the macros
with a prefetched free cell, avoiding the one the walker reads. Link writes
are queued for each next-pointer macro and drained in cycles that the walker
leaves that macro free. A bypass makes sure that the walker never follows a
link that is still queued. A fragment's descriptor goes to its slice only once
its final cell is written.

Cells of records held in the top count as returning. When free cells plus
returning cells fall below 64, one 2 KB frame, ``pressure`` rises and the
sweeps expire the oldest slots until the count recovers. A shortage from
egress backpressure alone lowers ``in_ready`` and expires nothing.

Latency
~~~~~~~

Latency is counted between the port handshakes, from the edge E0 at which
the final beat of the completing fragment is taken, with the egress idle and
``out_ready`` high.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - E1
     - final cell written, descriptor loads the dispatch register
   * - E2
     - slice input register
   * - E3
     - bank read
   * - E4
     - write-back register and record register
   * - E5
     - top completion register, loaded with its offset-0 head cell and the
       next grant
   * - E6 to E9
     - first one to four cell reads into the lane select and shifter
   * - E7 to E10
     - output register loaded, ``out_valid`` high
   * - E8 to E11
     - first egress handshake

Each record entry of the top finds its offset-0 descriptor and head cell as
it loads, in the E4 to E5 cycle, and the grant for the next cycle is
registered beside it. So the first read address at E6 comes from flops
through one AND-OR. A first beat from one cell takes 8 cycles and one from
four cells (four 8-byte fragments) takes 11, against the specification's 12.

Protocol model check
--------------------

Reassembly is the ordering and replay rules of the slot protocol, so two
Murphi models check it (``make model``, rumur, about two minutes). In run
``model-1`` both pass with no error, no deadlock, and every fragment still
able to leave from every reachable state.
``make -f model/model.mk model-rules`` takes each rule below out in turn and
shows that the checker then finds a counterexample (run ``model-rules-1``).

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states (run ``model-1``)
   * - ``model/slot_protocol.m``, the messages
     - one slice, two banks of one slot, two keys, six fragments of a 4-unit
       frame, two descriptors a slot, an input queue of 2, one record credit,
       four buffer cells, on, drain and off
     - 2,508,177
   * - ``model/bank_pipeline.m``, cycle by cycle
     - one slice, two banks of two slots, five fragments on four keys,
       2-unit frames, one record credit
     - 1,222,499

They check that every accepted fragment is owned by exactly one of the input
queue, the pipeline, the slot, the record register and the top's record
queue, that it leaves the egress exactly once, that a completed frame holds
only its own key's fragments and covers 0 to its total exactly, and that the
macro row with the bypass equals the slot's state at every edge. A message
that a state does not expect (an overflow, a read on a write edge, an
overwritten record register) is an error.

The rules that the models need, each now in the design:

- After a read at R, the next read of the bank is at R + 2 or from R + 4.
  Without the first limit the write-back and record registers are
  overwritten, and without the second the macro reads and writes on one
  edge.
- The write-back register replaces the macro data whenever it holds the row
  being read, for every operation including an expiry and a write-back that
  leaves the row unchanged (case ``mc_bypass``, ``mc_expiry``).
- An expiry checks valid and staleness again on the current flops. The sweep
  can nominate a slot again while its expiry is in the pipeline, and without
  the check the old fragments are sent twice. The slice evaluates the
  nomination on the flops in the cycle before the read, which cannot change
  before the execute cycle, so this is the same check.
- A bank starts a read only when its record register is empty or is being
  emptied on that edge (case ``mc_record``).
- The drain ends only once the top holds no record of the slice, and a
  ``cpl_credit`` pulse that reaches a slice in reset is dropped, with the
  reset held longer than the pulse takes (case ``mc_drain``).
- Completion needs the covered-unit count to equal the total (case
  ``mc_lone_last``).

Decided while writing them:

- A slot whose valid flop is 0 is opened from a zero row.
- Valid and age flops change at the write-back edge and need no bypass.
- Read data are used only in the cycle after the read.
- Every bank operation produces at most one record.
- A pending nomination takes the next read edge ahead of a waiting fragment.
  This rests on argument, since the checker does not judge fairness.

What the cut-down models leave out: several slots per bank in the message
model, four descriptors a slot, the real queue depths and credits, whole
buffer cells, the clearing sweep, ingress punts, a reset in mid-operation,
pressure as its own reason, and fairness, latency and throughput. Each
counterexample is a case in ``tests/cases``.

Clocking
--------

``core_clk`` clocks everything but the register port. Each slice builds its
own clock tree from its ``clk`` pin. At the top the slices' clock pins stay on
the clock net, and the tree builder balances them against the top's registers
by the insertion delay in the slices' timing views.

Each SRAM's clock gate leaves the clock net before the tree is built and hangs
on the register tree afterwards, at a tap that is early by a fixed offset
(``FRE_SRAM_CLOCK_OFFSET``, 140 ps at SS). The write-back registers drive the
SRAM inputs directly, and the macros want 50 ps of hold (an estimate from
the typical-only SRAM views), so with the SRAM clocked with the registers
each input would need three to five hold buffers at FF. The offset must also
cover the gate's own delay after the tap. The RTL's ``ICGx1`` takes 134 ps at
SS into 30 fF, a little more than the macro's 25 fF clock pin, so the flow
swaps each SRAM gate for an ``ICGx4`` (57 ps, run ``gate-probe-1``). The
slice's register tree is only about 270 ps deep, so 140 ps puts the gates on
the root buffer's output, and the SRAM clock arrives about 90 ps ahead of the
registers at SS (an estimate, since the macro's clock pin load comes from its
typical-only view).
Hold repair may also use the kit's ``HB`` delay cells, which the platform's
list of cells not to use would bar; one ``HB4`` gives about the delay of
three buffers at FF. The gate and scan flop swaps are database edits of our
own, which that list does not bind.

The port's ``out_ready`` comes 560 ps into the cycle, too late for the early
SRAM clocks, so it never reaches an SRAM pin. The walker offers a read as
``rd_now`` or as ``rd_on_pop`` (only if the port takes the output register),
and the buffer manager reads the macro on either. A ``rd_on_pop`` read that
the port did not take is dropped, with its data and the release of its
cell, and made again.

At the top, a register that the tree builder left more than 50 um from its
leaf buffer moves to the nearest leaf of the same tree
(``flow/scripts/cts_leaves.tcl``), after a leaf with two flops 130 um apart
gave 125 ps of clock slew at TT against the 60 ps limit (run
``top-final-7``).

The top's last setup, slew and hold misses are repaired on the routed
database and routed in place (``flow/scripts/eco.tcl``, ``make top-eco``).
LVT cells on failing setup paths and drivers over their slew limit move to
their SLVT twins, a net of more than 32 loads on a failing path gives its
farther half a buffer of its own, sizing takes setup to a 10 ps margin and
delay cells take hold to 12 ps. Only the new and resized cells are
legalised, and only the nets whose pins changed lose their wires and are
routed again. The parasitics are extracted in sessions of their own, since
the extraction rewrites every wire in memory and drops the router's patches
(a router run after it climbed to 808,968 violations in run
``top-eco-trial-1``).

The ``reg_clk`` domain holds only the port, its reset synchronizer and the
acknowledge synchronizer. The request level crosses into ``core_clk`` through
``fre_sync``, and the address and data, held stable by the requester and by
the port, are taken once the synchronized request is seen. The acknowledge
level crosses back the same way.

Resets
------

Every reset is synchronous, so that every flop can be a scan flop. Only
``fre_rst_sync`` asserts asynchronously, and ``test_mode`` bypasses it.
Datapath registers whose contents a valid flop qualifies have no reset.
``in_ready``, ``out_valid`` and ``reg_ack`` are gated by the asynchronously
asserted output of their domain's reset synchronizer, so they fall in the
cycle in which the reset is asserted.

``rst_n`` must be low for at least 4 cycles of ``clk``. Every core flop is
reset at the first edge after the synchronizer's output falls, and the
synchronizer holds its output low for two more edges after the release. Four
cycles cover a reset that falls just after an edge. ``rst_n`` does not reset
the register crossing. It only blocks new accesses, so a handshake always
ends the same way, whatever the phase of the two clocks.

``reg_rst_n`` must be low for at least 4 cycles of ``reg_clk`` (16 ns). The
port side is reset through its own ``fre_rst_sync``. The core side of the
crossing takes ``reg_rst_n`` through a two-flop ``fre_sync``, so both its
assertion and its release reach those flops at a ``clk`` edge, and the request
synchronizer and the acknowledge level are always cleared in the same cycle.
The crossing needs the reset to last one ``reg_clk`` cycle, so that the port
clears its request level, plus one ``clk`` cycle for the core side to flush
the request synchronizer, plus one synchronizer cycle to be sampled at all,
which is about 6.2 ns. The specified 16 ns leave a margin of 2.6 times.

The slice reset comes from ``fre_pwrctl`` and is held for 16 cycles. Inside
the slice it passes one ``fre_rst_sync``, and the clearing sweep then writes
every row of both macros in each bank, which takes 64 cycles. Function does
not need it, since a slot opens from a zero row, but it leaves no unknown
value in the macros after power-up.

Power sequence
--------------

``fre_pwrctl`` has four states: off, powering up, on and draining. It resets
into off, with the clamps on, the slice resets asserted and every fragment
punted. The drain ends only when the dispatch queues are empty with every
credit back, no slot is valid, every slice pipeline and record queue is empty
and the top holds no slice record. Only then do the clamps turn on. So a
fragment still in a dispatch queue when the drain starts reaches its slice,
opens a slot, is expired with reason ``POWER`` and leaves the egress, and is
never lost when the clamps turn on. After a reset with ``pwr_off_req`` high,
the sequencer stays off with no drain, since the reset has emptied the
slices, so a board that boots with the slice rail off never unclamps a dead
slice.

Floorplan and power grid
------------------------

The slice is a rectangle about twice as tall as wide at 52% utilization
(cells, taps and macros over the core). The four bank macros stand in one
column along the west edge, bank 0 header at the north, then bank 0 coverage,
bank 1 header and bank 1 coverage, each mirrored so that its pins face the
logic to the east. The column holds the two banks of ``BANKS`` = 2; more
banks would need a second column. A first layout put each bank's two macros at opposite
edges facing a channel, but the channel then carried every macro pin and the
issue buses, and global routing did not converge. The ports are on the south
edge, with the input and output registers just inside it. Signals route up to
M5, and the slice grid (M1 and M2 rails, M5 and M6 straps, pins on M6) carries
``VDD_SW`` and ``VSS``.

The four slices form one row across the north of the die with channels of at
most 10 um. The top's logic lies in a band along the south edge. Its stream
pins are in the middle of the south edge in lane order, ingress and egress
byte lanes interleaved, with the port registers and the shifter just above
them. The four data macros stand two on either side of that datapath with every
pin edge towards it, each with its next-pointer macro stacked above it in
the same orientation. The inner two face the 100 um datapath column
directly, and each outer one faces a 30 um channel of its own, whose buses
cross the inner macro on M6, the one horizontal layer above the macro that
carries signals (about 1,300 tracks over a data macro for 523 nets). A first layout turned each pair to face
a shared channel, so that every data bus crossed an inner macro to reach the
datapath; global routing then needed four times the iterations and a sixth
more wire, and lost 52 ps of setup (``top-final-8`` against run
``top-facing-1``). Each slice's clamps and dispatch registers sit below that
slice's south edge. The nets from the slice outputs to their clamps carry
no buffer, since while the slice is off its pins float and only the clamp
may see them, so every clamp is fixed at a site in the three rows under its
slice pin before global placement (``flow/scripts/iso_nets.tcl``), and
timing repair neither swaps pins nor clones gates on the top. The top routes signals to M7, and M8 and M9 carry
``VDD``, ``VDD_SW`` and ``VSS``. Below them the band has ``VDD`` and ``VSS``
straps on M5 (5.4 um pitch) and M6, and M7 straps of all three rails at
10.8 um. Each macro's M4 supply rails meet the M5 straps that run over it,
and each slice's M6 supply pins meet the M7 straps over the slice row. A 50 um bump array feeds them: over the slice
row the supply bumps are ``VDD_SW``, elsewhere ``VDD``, with ``VSS`` bumps
interleaved everywhere. The stream pin order is kept in
``flow/fre_top/pin_order.txt``, which the floorplan reads.

Scan
----

Every flop without an asynchronous reset becomes an ``SDFH`` scan flop after
the floorplan, and the chains are stitched by location once the cells are
placed. The slice has four chains of 695 or 696 flops between its
``scan_in`` and ``scan_out`` pins. At the top each of the sixteen chains runs
from its ``scan_in`` port through one slice chain, then through the slice's
clamp into 383 or 384 of the top's own flops, and out at ``scan_out``, so
every chain holds 1,079 or 1,080 flops. The 62 ``reg_clk`` flops close the
chain of ``scan_out[4]``, behind a ``DLLx1`` lockup latch clocked by
``core_clk``, so that chain changes clock once. ``SDFH`` has only an
inverted output, so every link inverts. No chain ends on the first stage of
a synchronizer. The reset synchronizers' flops have an asynchronous reset
and no scan twin, and ``test_mode`` bypasses them during shift.

At the top each ``scan_out`` leaves through an ``AND2x2`` gated by
``scan_en``. Chain 4 ends on a register port flop that crosses into the core
qualified by the synchronized request; ungated, it drove its ``scan_out`` in
functional operation, an unqualified destination for that crossing, and the
gate also keeps the chains' last flops from toggling the outputs. A chain
changes clock only from ``core_clk`` to ``reg_clk``, through the lockup
latch, never back; the target check traces every chain and holds that. In
shift, hold is therefore not checked from ``reg_clk`` into ``core_clk``:
those paths end on data inputs that shift does not load.

Capture
-------

A capture cycle follows a complete load. ``scan_en`` falls while
``test_mode`` stays high, the tester applies the pattern's input values
(every input but the clocks, ``scan_en`` and ``test_mode``, so ``rst_n``,
``reg_rst_n`` and ``scan_in`` included), reads the outputs, and then pulses
one clock once: ``clk`` or, at the top, ``reg_clk``. The two clocks never
pulse together in capture, because the ``reg_clk`` tree reaches its
registers about 0.5 ns ahead of ``core_clk``'s, and hold from ``reg_clk``
into ``core_clk`` is not met under one common pulse. The registers of the
clock that is not pulsed keep their loaded values. ``scan_en`` then rises
and the unload overlaps the next load.

Sign-off times capture as a mode of its own at the shift period (10 ns),
with the ports budgeted at 3 ns as in shift. The case analysis selects the
scan flops' data inputs and the functional enables of the clock gates, so
hold is checked within each clock on the functional paths, together with
the reset bypasses from ``rst_n`` and ``reg_rst_n`` and the clamp
overrides. What a capture pulse takes from the other clock was launched by
the last shift edge, one period earlier, so the two crossings are bounded
to 10 ns with ``set_max_delay -ignore_clock_latency`` and their hold is not
checked. Capture takes no other exception that ``func`` does not have.

The stuck-at test model is full scan with one capture pulse a pattern. The
scan flops' loaded values and the capture inputs are controlled, and the
outputs and the captured values are observed. A scan flop behind a clock
gate captures only when the gate's enable is high before the pulse. The
reset synchronizers' flops are not scanned, and their outputs are unknown
in the model. The lockup latch passes its input, since its clock is low
whenever its output matters.

The SRAMs are clocked on every shift edge, because their clock gates take
``scan_en`` as test enable, and the model uses the last two edges of each
load. A macro whose last edge reads (``ce`` high, ``we`` and the address
known) the address that the edge before wrote returns the 1 bits of that
write at capture. Every other output bit is unknown, since the kit's SRAM
model writes by OR into an unknown array and reads X when idle, so a
stored 0 is never known. The macro inputs at those two edges follow from
the load shifted back by one and two places along each chain. A fault
that can reach a macro input or its clock gate in shift leaves that macro
unknown in the faulty machine, and the macro inputs are not observed
otherwise. With the macros as plain black boxes the test coverage was
93.46% in the slice and 91.90% at the top, below the 95% target, almost
all of it in the logic behind the read data.

``dft/atpg`` generates the patterns on the final netlists, and
``dft/patcheck`` simulates them on the same netlists through the chains.

Budgets
-------

Setup at SS with 5% derate on cells and nets, 10% on the SRAMs' typical-only
views and 30 ps of uncertainty leaves the bank read path (about 240 ps of
derated macro clock-to-output, then bypass, compare and merge) about 750 ps of
logic and wire. Both figures are estimates from the typical-only SRAM
views. Ingress inputs and egress outputs go straight to and from flops at
the pins, with 611 ps and 551 ps left of the period after the port
budgets. ``out_ready`` reaches only flops, through the walker and the
buffer manager's release, never an SRAM pin. Top-to-slice buses are
registered at both ends.

Static drop is limited to 3% at 1.25 times the peak workload, which is 2.4% at
the workload that sign-off simulates. The levels' drops add, so the slice
gets 0.4% and the top 2.0%. Each SRAM counts at a stated power of 3 mW per
64x256, 6 mW per 256x256 and 1.5 mW per 256x32 (all estimates). Its Liberty
already charges every clock edge, so the project adds only the stated figure
less what Liberty gives at the workload, never below zero.

The cell estimates are 22,000 per slice and 17,000 in the top. The slice
outline is sized for its synthesized cells with scan flops at 1.25 times
their area, one hold buffer on each SRAM input, and 1.25 for the tree and
repair, at 52% utilization. ``BANKS`` is
set after the first synthesis to come nearest 22,000 cells per slice.

The top came out at about twice its estimate of 17,000 cells. Its planned
size is 34,000 synthesized cells. At the RTL freeze it has 31,873 by
sign-off's count and 31,885 in the split by unit below (run
``top-final-8``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - what takes them
   * - ``fre_bufmgr``
     - 9,298
     - free bitmap of 1,024 flops, prefetch registers, link queues, macro
       wrappers
   * - ``fre_egress``
     - 6,996
     - chain walker, lane realignment, holding and residue registers
   * - ``fre_cplq``
     - 6,765
     - two-entry record queues of 198 bits for each slice, punt queue,
       arbiter and job former
   * - ``fre_ingress``
     - 3,018
     - port register, skid entry, framing and descriptor build
   * - ``fre_dispatch``
     - 2,939
     - holding and dispatch registers and credit counters of the four
       slices, punt queue
   * - ``fre_regs``, ``fre_regport``
     - 1,898
     - registers, counters and the register port crossing
   * - ``fre_iso`` (four)
     - 824
     - isolation clamps of the slice outputs
   * - other
     - 147
     - power sequencer, synchronizers, reset synchronizers

The placed top holds about 38,700 cells, with scan, the clock tree, repair
and hold buffers (38,690 in run ``top-final-8``).
