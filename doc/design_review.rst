Design review
=============

Rows DR-1 to DR-13 were found in the plan before design work, and DR-14 to
DR-29 in later changes to it. Each row gives its failing case. Where nothing
was changed, the fix column gives the reason. The last column names the
testbench run or flow run that covers it. Runs that need a routed layout
come with the first full pass and are marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The latency count ran from the ingress register to the egress register,
       one cycle short of handshake to handshake, and took at most two cells
       for a first output beat. A frame of four 8-byte fragments needs four
       cell reads and took 14 cycles against 12.
     - high
     - Latency is counted between port handshakes. The dispatch register
       loads on the final cell's write edge, the slice record register loads
       beside the write-back register, the offset-0 descriptor is chosen in
       the top completion register's cycle, and read data go through the
       shifter straight into the output register (8 to 11 cycles).
     - bench run ``test=latency`` (first beats of one to four cells,
       ``FIGURE latency_cycles``, goal at most 12)
   * - DR-2
     - The sweep read descriptors outside the same-slot bypass, so a fragment
       written at edge 11 was lost or sent twice by a sweep that read the old
       row at edge 10. At power-down a fragment still in a dispatch queue
       opened a slot after the expire-all pass and was lost under the clamps.
     - high
     - The sweep only nominates. The expiry is a bank operation through the
       same bypass, with valid and age checked again. The drain lets queued
       descriptors reach their slices, expires slots opened by them too, and
       ends only when no slot is valid.
     - bench runs ``test=timeout`` and ``test=power``; the bank pipeline
       model; the scoreboard's exactly-once check
   * - DR-3
     - Completion by covered-unit count passed a frame with a hole (units 0-7,
       a last fragment at 16-23, then a non-last fragment at 24-31), and a
       stray fragment of an older frame with the same key did the same.
     - high
     - Completion also needs no unit covered at or above the total. A fragment
       that ends beyond a known total, a second last fragment, a last
       fragment with a unit covered beyond its end, and a non-last fragment
       whose length is not a multiple of 8 are punted.
     - bench runs ``test=random`` and ``test=cases`` (case ``dr3``); the
       reference model; the slot protocol model
   * - DR-4
     - A board that booted with the slice rail off, or a core reset while the
       slices were off, left ``in_ready`` low for good or let dispatch send
       fragments into a dead slice.
     - high
     - ``fre_pwrctl`` resets into off. After reset it stays off and raises
       ``pwr_off_ack`` if the synchronized request is high, and powers up if
       it is low. ``in_ready`` waits only for the top's own initialization.
     - bench run ``test=power`` (boot with ``pwr_off_req`` high, a core reset
       in each power state)
   * - DR-5
     - Resets assert asynchronously but flops reset synchronously, so
       ``in_ready`` stayed high for part of a cycle after ``rst_n`` fell. A
       register write acknowledged just before ``rst_n`` fell was either
       acknowledged during reset or repeated, by the phase of ``reg_clk``.
     - high
     - ``in_ready``, ``out_valid`` and ``reg_ack`` are gated by the
       asynchronously asserted reset of their domain. ``rst_n`` only blocks
       new register accesses.
     - bench run ``test=resets`` with assertions that no handshake completes
       in reset
   * - DR-6
     - With ``out_ready`` low for 1,000 cycles at full ingress rate, free
       cells fell below 64 and the pressure sweep punted every open frame.
     - medium
     - Cells of queued records count as returning. Pressure expiry starts only
       when free plus returning cells fall below 64.
     - bench runs ``test=backpressure`` (2,000 cycles, no ``PRESSURE`` punt)
       and ``test=pressure``
   * - DR-7
     - The top's drop share was below what the bump density gives with one
       source point a bump, and the stated SRAM power was added on top of the
       Liberty clock energy, counting it twice.
     - high
     - Shares are 0.4% for the slice and 2.0% for the top. Bumps are given as
       their pad footprints on the M9 straps. The configuration adds only the
       stated SRAM power less Liberty's, and SRAM clocks are gated.
     - static drop on the bump map at placement on both levels (runs
       ``ir-place-1`` and ``ir-place-3``); sign-off ``ir`` at both levels
       (first full pass)
   * - DR-8
     - Every SRAM input has a 50 ps hold in the typical-only SRAM view (an
       estimate), so a write-back flop beside a macro needed three to five
       hold buffers a pin at FF, thousands a level, and none were in the
       budgets.
     - medium
     - Each SRAM is clocked from an earlier point of the register tree by a
       fixed offset sized at FF. Hold and scan growth are in the area budget.
     - hold at FF after clock tree synthesis, with the hold buffer count in
       the run table (first full pass)
   * - DR-9
     - The outline held only two banks per slice, and four banks no longer
       fit the die.
     - medium
     - The slice outline follows ``BANKS`` and the placed area. ``BANKS`` is
       fixed after the first synthesis, before the die and bump map.
     - first synthesis of both levels and the floorplan run, in the run table
   * - DR-10
     - A slice had one record path for two banks. A completion in bank 0 and
       an expiry in bank 1 read on the same edge both cleared their slots but
       only one record fitted, and a bank read also went ahead while the
       top's record queue was full. The other frame's fragments were lost.
     - high
     - Each bank has its own record register and starts an operation only when
       it is free. The slice sends records to the top against credits, so
       nothing is written that has no room.
     - bench run ``test=timeout`` (completion and expiry lined up in two banks
       with ``out_ready`` low); the bank pipeline model
   * - DR-11
     - The ingress found fragment boundaries only by counting beats. A core
       reset after the first beat of a fragment, with a sender that went on
       with the second beat, shifted the framing of every later fragment by
       one beat.
     - high
     - ``in_first`` marks each fragment's first beat. Where a first beat is
       expected, a beat without it is dropped and counted, so framing recovers
       at the next fragment.
     - bench run ``test=resets`` (a sender that continues its fragment after
       ``rst_n``)
   * - DR-12
     - The core side of the register crossing was reset by an asynchronously
       asserted copy of ``reg_rst_n``. Falling just before a core edge, it
       cleared the acknowledge flop while the request synchronizer kept its
       value, and the core saw a new request and repeated the access.
     - high
     - The core side takes ``reg_rst_n`` through a synchronizer on both edges,
       and the port holds the request fields until the core side is idle.
     - bench run ``test=resets`` (``reg_rst_n`` in every cycle of a transfer,
       checked by a write side effect)
   * - DR-13
     - Frames of 104 bytes sent as fragments of 40 and 64 bytes need five
       output cycles per four ingress beats with one output register, since a
       frame's tail and the next frame's first beat cannot overlap. Egress
       then carries four beats in five cycles, about 184 Gb/s (four fifths
       of 230 Gb/s), and ``in_ready`` falls with ``out_ready`` high.
     - medium
     - A one-beat holding register ahead of the output register, bypassed
       when empty, lets the walker go on while a tail is pending.
     - bench run ``test=unaligned``
   * - DR-14
     - After the first full pass the port's ``out_ready`` (560 ps budget)
       still reached every SRAM enable and its clock gate enable, which the
       SRAM clock tap runs 140 ps ahead of the registers. Timed at SS, the
       path had about +60 ps of slack with LVT gates and -27 ps with RVT,
       and the SRAM pins sat 83 to 140 ps off the mean clock arrival of the
       port's registers (estimates on the typical-only SRAM views). Run
       ``top-cts-3`` showed -210 ps at a gate enable.
     - high
     - The buffer manager reads the macro on ``rd_now`` or ``rd_on_pop``
       whether or not the port takes the beat. Without the pop the read data
       and the release of the cell are dropped, and writes avoid the read
       macro either way, so ``out_ready`` reaches flops only.
     - top sign-off ``slack`` and ``clocks``; bench runs
       ``test=backpressure`` and ``test=workload``
   * - DR-15
     - The ``ICGx4`` that drives each SRAM clock pin was chosen on delay.
       Read from the kit's Liberty tables, its output slew into the 25 fF
       pin is 51 to 70 ps at TT (RVT and wire included), against sign-off's
       60 ps clock-pin limit, and 78 to 95 ps at SS.
     - medium
     - None yet: the slice passed sign-off's clock-pin slew check with the
       LVT gate. The SDC sets no clock-path slew limit, so no slew at SS is
       claimed. ``ICGx8DC`` is the fallback if the top misses.
     - slice and top sign-off ``clocks``
   * - DR-16
     - The platform's list of cells not to use holds ``SDF*`` and ``ICG*``,
       so OpenROAD's own scan replacement would find no scan cell and leave
       the chains empty.
     - low
     - No change: the flow swaps flops and clock gates by its own database
       scripts, which that list does not bind. The Ischia-FRE
       specification says so in section Clocking.
     - target check ``scan flops`` and the scan shift simulation
   * - DR-17
     - Every top chain enters through a slice chain and its clamp. With the
       slice rail off the top's own flops cannot be scan tested: with
       ``test_mode`` high the clamps pass the unpowered slices' outputs,
       and with the clamps on each top segment loads only the clamp value.
     - medium
     - None in this design: scan test needs both rails on, as the shift
       mode's constraints assume. A bypass of each slice chain in
       ``fre_iso`` would lift this and is listed as an open item.
     - not covered; an open item (Ischia-FRE, section Open items)
   * - DR-18
     - The one-column slice floorplan fits only ``BANKS`` = 2. Three or four
       banks need a column of 281 or 374 um against a slice of about 232 or
       263 um.
     - low
     - ``BANKS`` is 2 since the first synthesis, and the Ischia-FRE
       specification, section Floorplan and power grid, says the column is
       for two banks.
     - target check ``macro orientation``
   * - DR-19
     - Every load of the egress output, holding and residue registers waits
       on ``out_ready`` through the pop, and those registers sat behind clock
       gates whose clock pins the tree put 206 ps ahead of the mean register
       arrival. The gate enable path was -10.4 ps after the clock tree's
       repair and -98.7 ps at global routing (``top-final-6``), with 1,277
       endpoints failing.
     - high
     - The registers load on enables, under the same conditions, and have no
       clock gate.
     - top sign-off ``slack``; bench runs ``test=backpressure``,
       ``test=unaligned`` and ``test=workload``
   * - DR-20
     - Scan chain 4 ended on a register port flop that crosses into the core
       qualified by the synchronized request, and in functional operation it
       drove ``scan_out[4]``, an unqualified destination. In shift, which
       times ``core_clk`` and ``reg_clk`` as one clock, the ``reg_clk`` to
       ``core_clk`` data paths missed hold by up to 478 ps, since the
       ``core_clk`` tree is about 0.5 ns later.
     - medium
     - Each top ``scan_out`` is gated by ``scan_en``. Hold from ``reg_clk``
       into ``core_clk`` is not checked in shift: no chain takes that way,
       which the target check holds on every layout, and shift loads no data
       input. Capture pulses one of the two clocks, never both, and is
       timed as a mode of its own with the two crossings bounded to one
       shift period.
     - top sign-off ``crossings`` and ``slack``; target check ``scan clock
       changes`` and its bad input in ``tests/cases/scan``
   * - DR-21
     - The flow held ``test_mode`` at 0 by case analysis, and repair skips
       such a net, so it crossed the die unbuffered: 0.84 ns of slew at the
       port and up to 2.63 ns at the reset bypass gates (run
       ``top-final-7``, sign-off ``electrical``).
     - medium
     - The top's placement repair step frees ``test_mode``; timing repair
       still sees it held.
     - top sign-off ``electrical``
   * - DR-22
     - The changed buffer macro floorplan (every pin edge towards the
       datapath) left the plan without a way for the top's grid, on M8 and
       M9 only, to reach the macros' M4 supply rails or the slices' M6 pins.
       Fed from the macro ends alone, a 256x256 macro at its stated 6 mW
       would drop about 58 mV per rail against the top's 14 mV share (an
       estimate, like the stated power).
     - medium
     - The Ischia-FRE specification, section Floorplan and power grid, now
       states the band's M5 and M6 straps, which meet each macro's M4 rails
       over it, and the M7 straps that meet the slices' M6 pins. The grid
       script already had them.
     - top sign-off ``grid`` and ``ir``; the flow's connectivity check in
       the final report (every shape on ``VDD``, ``VDD_SW`` and ``VSS``
       connected in run top-final-8)
   * - DR-23
     - The plan had the outer macros' buses cross the inner macro on M5 to
       M7, but M6 is the only horizontal signal layer there, so the crossing
       has one layer: 1,312 tracks over a 256x256 macro for 523 nets.
     - low
     - The specification's section Floorplan and power grid names M6 and
       the track count. About 40% of the tracks suffice.
     - global routing of run top-facing-1 (M6 75% used over the inner data
       macros, no overflow)
   * - DR-24
     - ``test_mode`` holds the clamp override on in every shift and capture
       cycle, so no pattern sees a clamp closed. A clamp enable stuck at its
       open value (for example ``B`` of the ``AND2`` on the slice's
       ``cpl_valid`` stuck at 1) passes every pattern, and in
       ``slices_off`` the floating slice output then reaches ``fre_cplq``.
       About 850 faults of the four clamp groups are affected.
     - medium
     - None in this release, since the RTL is frozen. Taking the override
       from ``scan_en`` instead would let capture test both clamp states;
       the bench passed with that change in the trial ``bypass-trial-1``,
       but it is a top RTL change whose layout was not closed. The clamps'
       function is covered by sign-off in ``slices_off`` and by the
       power-cycle simulation, not by manufacturing test, and the
       integration notes say so.
     - coverage report of the top (``u_iso0`` to ``u_iso3``, AU for the
       test constraint)
   * - DR-25
     - The plan stated no coverage target, and with the SRAM outputs
       unknown the logic behind the read data cannot be tested: 8,048
       faults in the slice and 56,966 at the top, so test coverage stayed
       at 93.46% and 91.90% against 95% (run ``atpg-blackbox-1``).
     - medium
     - The specification states the target (95% test coverage, listed and
       collapsed fault lists both reported) and the memory model of the
       last two shift edges, which the kit's SRAM model bounds to the
       written 1 bits. It is checked against the kit's SRAM models by the
       ATPG's self-test.
     - ``make atpg`` at both levels (runs ``atpg-memory-1`` and ``dft-1``)
   * - DR-26
     - The SRAM macros, their clock gates and their address and control
       logic have no test: a clock gate enable stuck at 0 in a slice bank
       stops that bank storing any row and passes every scan pattern.
     - medium
     - The integration notes, section Test, say that the scan patterns do
       not test the macros or their control and that the chip's memory
       test must cover the 24 macros. The coverage report lists those
       faults as AU for the SRAM inputs.
     - integration notes, section Test; coverage reports
   * - DR-27
     - The tester sequence did not say that both clocks rest low between
       pulses, nor the inputs held in shift, and ``scan_en`` is a constant
       in every timed mode, so its path to the scan enables of 17,269 flops
       is never timed by sign-off. Rising right after the capture edge, it
       could make a late-clocked flop take its scan input.
     - low
     - The procedure in the specification and the scan description now
       says both, and that ``scan_en`` changes only in a cycle without a
       pulse, one before and one after the capture pulse. The flow bounds
       the test inputs to one 10 ns period. The pattern check simulates
       those idle cycles.
     - scan description; ``make patcheck``
   * - DR-28
     - From ``core_clk`` into ``reg_clk`` a capture pulse has about 9.5 ns,
       since the ``reg_clk`` tree is about 0.5 ns earlier, while the bound
       ``set_max_delay 10000 -ignore_clock_latency`` checks against 10 ns.
     - low
     - Kept, as sign-off's rule for crossings asks for this form. Every
       setup path in capture has at least 1,064.5 ps of slack at SS at the
       top (run ``capture-1``), far more than the 0.5 ns.
     - top sign-off ``slack`` in capture
   * - DR-29
     - ``test_mode`` opens all 824 clamps whatever the power sequencer
       does. With ``VDD_SW`` off, their slice-side inputs float into the
       always-on top.
     - low
     - The integration notes say that ``test_mode`` is tied low in the
       system and that scan needs ``VDD_SW`` on (as DR-17 already gives
       for the chains).
     - integration notes, section Test
