Testbench, mutants and coverage
===============================

The self-checking testbench runs twelve times through the sign-off tool at
each level (``make bench``), and the slice is tested where it stands in the
top (instance ``dut.u_slice0``). All twelve runs pass at commit 247b8a3, in
about 3.3 s of simulation together. The workload run prints
``FIGURE ingress_gbps 230.42`` and the latency run ``FIGURE latency_cycles 11``.

Mutants
-------

``make mutants`` (about 5 minutes for the top and 4 for the slice on three
cores each) draws 30 mutants over all modules and 20 more in control logic
at each level. Slice mutants are applied to all four slice instances.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (at least 26 of 30 killed)
     - control logic (at least 14 of 20 killed)
   * - top, first run
     - 25
     - 19
   * - top, with the added tests
     - 28
     - 20
   * - slice, first run
     - 26
     - 14
   * - slice, with the added tests
     - 28
     - 18

The survivors of the first runs led to these checks: probes that overlap
exactly one unit of a stored fragment at every unit 0 to 255 (unit-mask
decode), slots opened over 12 tick periods with an upper bound on each
expiry (age stamps), expiry while another slot of the bank takes a fragment
every two cycles, ``TICKS`` of 7, an age-order check and a 2 KB fill per
bank under pressure (pressure threshold), and a lower bound on the
power-up time (clearing sweep).

The survivors that remain change nothing at the top's ports:

- ``fre_bank.v`` line 144, ``last`` stuck at 0 in ``beyond_total | last``.
  Once the total is known the stored last fragment covers the last unit, so
  a second last fragment always overlaps, ends beyond the total, or finds a
  unit covered beyond its end.
- ``fre_rst_sync.v`` line 12, the first stage of the register port's reset
  synchronizer never reset. The port leaves reset one ``reg_clk`` cycle
  sooner, and the crossing waits for the core side anyway.
- ``fre_slice.v`` line 431, ``bank_busy[1]`` stuck at 0. ``slice_idle``
  rises a cycle early during an execute cycle, and the power sequencer ends
  a drain only after four quiet samples.
- ``fre_slice.v`` line 297, ``record_full`` stuck at 1 in the second
  arbitration step. It changes the ``cpl_*`` data only while ``cpl_valid``
  is low.
- ``fre_sweep.v`` line 56, the pressure threshold starting at 6 instead of
  7. It changes only the first, partial pass, which no rule of the
  specification tells apart.
- ``fre_bank.v`` line 250, ``clear`` stuck at 0 in the stamp write. Stamps
  are read only for valid slots, and each slot's stamp is written when it
  opens, so the term is redundant.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - lines (at least 90%)
     - branches (at least 90%)
   * - top
     - 99.45% (909 of 914)
     - 99.15% (464 of 468)
   * - slice
     - 100%
     - 99.2%

Not reached:

- ``fre_sweep.v`` line 34, the ``TICKS`` of 7 arm. ``fre_regs`` turns 7 into
  6 before the slices, so the top can never send 7.
- ``fre_egress.v`` line 407 and the next, ``out_from_rest``. Whenever the
  residue register holds a finished beat the holding register is full, so
  this arm is never taken.
- ``fre_bufmgr.v`` lines 247 to 249 and 254, the link queue's second entry.
  It needs two consecutive cells of one fragment in one data macro, which
  happens only when no other macro has a free cell, with the walker reading
  that macro at the next cell's write. No run has hit it.

``scan_en`` is not driven by the bench, since in functional traffic it makes
every gated register load each cycle. Scan shift is tested on the netlists
once the chains are stitched.

Line numbers above are those of the RTL when this record was written; the
egress change of the first full pass moved them.

First full pass
---------------

The slice's first whole sign-off run failed every gate-level run, from
random starts and from all ones:

::

    ERROR cycle 0: in_ready is not low while rst_n is low
    ERROR cycle 5: reg_ack is not low while reg_rst_n is low

The bench holds both resets low from time zero, so they have no falling
edge, and the reset synchronizers act only at the first clock edge. The
bench judged the outputs at that same edge. It now judges them from the edge
after, or from a falling edge of the reset, as sign-off asks for gate-level
runs; the checks themselves did not change. With that, the slice's
gate-level runs passed on the synthesized and the final netlist (24 of 24)
and the slice signed off.

Three RTL changes of the first full pass came from layout reports, not from
the bench: the egress beat is cleared by reset (the power-cycle bench found
``out_data`` unknown after reset), the buffer manager reads a macro whether
or not the port takes the beat, and the egress beat registers load on
enables. After each, the bench passed at the top (16 of 16), and after the
last the top's mutants and coverage passed (``make mutants``,
``make coverage`` at a59397d).

The power-cycle bench (``tb/fre_powercycle_tb.sv``, ``make power-cycle``)
passed on the RTL at a59397d (two power cycles, 1,710 fragments). It was not
run on the final netlists of the top. The four-state reset run and the scan
shift passed on the slice's final netlist.

Survivors at the freeze
-----------------------

Four survivors of the freeze draw were taken up again: the register port's
reset synchronizer, ``bank_busy[1]`` in the slice's idle status, and the two
``fre_bank`` terms listed above as redundant. The buffer manager's second
link-queue entry, which no run reached, got a directed test at the same time.
The two proofs keep their bad inputs in ``tests/cases/verif``, and
``make verif`` runs them every time. The three new bench checks (the held
request through a reset, the drain against an execute cycle and the second
link-queue entry) have no kept bad input. Each was seen to fail only once,
on a bad copy of the RTL outside the repository that the bench before these
tests passed, and its section below gives the message. That run is not
kept.

Register port reset
~~~~~~~~~~~~~~~~~~~

The resets run now raises a request as a reset falls and holds it through
the reset, which lasts exactly its minimum low time. This is done for
``rst_n``, ``reg_rst_n`` and both together, for a read of ``ID`` and a write
of ``TIMEOUT``, with the release 0.05, 0.3, 1.2, 2.5, 3.6 and 3.95 ns after a
``reg_clk`` edge. No ``reg_ack`` may come while the reset is low, and the
access must then be acknowledged once, with the read data or the written
value. A port that ignores a request raised during ``reg_rst_n`` fails it
(``request held through reset 1 never acknowledged``).

The mutant with the first synchronizer stage never reset still passes. It
changes one thing: after each ``reg_rst_n`` but the first, the port leaves
reset one ``reg_clk`` edge sooner, so a request waiting in the first cycle
after the release is taken at the second edge instead of the third. The run
prints it:

::

    design: a request held through   reg_rst_n is acknowledged 8 to 8 reg_clk edges after the release, 6 without a reset
    mutant: a request held through   reg_rst_n is acknowledged 7 to 7 reg_clk edges after the release, 6 without a reset

The Resets section of the Ischia-FRE interface gives ``reg_rst_n`` a minimum
low time of 4 ``reg_clk`` cycles, which both meet with room, since the
mutant's first stage is already high and the second is cleared
asynchronously. For the first access it says only that it "is taken
normally", and the Register port section says that an access takes "a few
cycles of each clock". Neither bounds the edge at which the first request
after the release may be taken, so an acknowledge one ``reg_clk`` cycle
earlier meets the specification and no test can reject it without a bound
that the specification does not give. The mutant stays a survivor. What it
loses is the settling stage before the port's flops see the release, which
is a matter for the reset crossing check, not for simulation.

Drain against an execute cycle of bank 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power run now sends one 64-byte fragment to bank 1 of an empty engine
and raises ``pwr_off_req`` 0 to 29 cycles after it is offered, once as a
fragment that opens a slot and once as a frame in one fragment, each followed
by a full power-up (60 drains). The drain thus meets the fragment at the
ingress check, in dispatch, in the slice's input register, in the bank's read
and execute cycles, at the write-back and as a record, and the fragment must
leave before the slice reset. A probe bound into ``fre_slice`` outside the
bench saw the mutant's early idle cycle inside a drain in 6 of the 60 drains.
A power sequencer that ends the drain on one quiet sample in place of four
loses the fragment at a delay of 0 cycles and fails the run (``fragments still
inside after 2000 cycles``).

The mutant itself passes, and no test at the ports can catch it.
``bank_busy[1]`` is the only term that holds ``slice_idle`` low in the cycle
after an execute cycle of bank 1 when that bank has no valid slot. The cycle
before that has the descriptor in the input register or the queue, and the
cycle after has either the new slot valid or the record register full, so the
early high of ``slice_idle`` always lasts exactly one cycle between two low
ones. ``slice_idle`` reaches no top port and no ``STATUS`` field, and the
power sequencer ends a drain only after four quiet samples in a row, so the
single cycle never ends one. This survivor stays, for that reason.

Proofs of the two bank survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make verif`` (``verif/verif.mk``) proves both ``fre_bank`` mutants against
the design with SymbiYosys, k-induction on ``smtbmc z3``. Each proof reads
``rtl/fre_bank.v`` as it stands and builds the mutant's value beside it.
The bank's macros are replaced by ``verif/sby/fre_sram_64x256_watch.v``, which
keeps only the row of one watched slot, chosen freely and held, and returns
free data for every other row, so the proof covers every content of the other
rows and every slot in turn.

.. list-table::
   :header-rows: 1

   * - mutant
     - what is proved
     - environment
     - result
   * - ``fre_bank.v`` line 144, ``last`` at 0 in ``beyond_total | last``
     - in every execute cycle of a fragment for the watched slot, the
       mutant's ``contradict`` equals the design's
     - reset, the clearing sweep's write of the row, then free operation;
       the issue fields decoded from the descriptor as the slice does, and
       every fragment past the ingress length checks (length 1 or more,
       8 O + L at most 2048)
     - PASS at depth 4, 12 s
   * - ``fre_bank.v`` line 250, ``clear`` at 0 in the stamp write
     - the mutant's stamps equal the design's for every valid slot, and a
       timer sweep on the mutant's stamps makes exactly the nominations of
       the design's sweep (pointer, level, slot and reason)
     - free resets, operation and inputs, with the clearing sweep only
       while the bank is empty and idle, as after each slice reset
     - PASS at depth 4, 5 s

The first proof rests on four invariants that the induction also proves: a
row that knows its total has its last unit, ``ceil(total/8) - 1``, covered,
for the stored row, the write-back row on its way and the row just read, and
the bypass is taken only while the write-back is pending. Since ``contradict``
acts only in execute cycles of fragments, and the stamps only through the
sweep, both mutants give the slice the same behaviour as the design.

Each proof has a bad input in ``tests/cases/verif``, a bounded run of the
same check against a change that does matter (dropping the ``last &
hit_above`` term as well, or a stamp that misses a refresh). ``make verif``
requires a counterexample from each, and gets one at step 6 and step 5.
Yices was not used, since it can pass a false property on wide sums. ``abc
pdr`` was tried on the first proof and had not finished after about 30 s, so
it is not part of the target.

Second link-queue entry
~~~~~~~~~~~~~~~~~~~~~~~

The backpressure run now ends with two rounds of a fill. A 2 KB frame waits
at the egress with ``out_ready`` low while 50 open 512-byte fragments fill the
three data macros that the walker does not address, until ``in_ready`` falls.
``out_ready`` then pops one beat every 7 cycles in the first round and every 9
in the second. As the walker steps off and back onto its macro, the waiting
fragments can go only to the macro it left, and the frame's freed cells
reopen the other macros one at a time, so two cells of one fragment land in
one macro with the walker back on it at the next write. The open fragments
then leave by expiry, and the bench checks their data. Faster or even pop
rates missed the cycle. A probe bound into ``fre_bufmgr`` outside the bench
counted 40 cycles with a second entry valid and 8 moves of it to the first
entry, the same at seeds 1 to 4. A buffer manager that never keeps a second
entry fails the run (``egress data byte 0 of beat 13 is 97, expected 72``).

Mutants after these tests
~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutants`` on 4 cores, the same draw before and after:

.. list-table::
   :header-rows: 1

   * - level
     - all modules (at least 26 of 30 killed)
     - control logic (at least 14 of 20 killed)
     - survivors
   * - top, before
     - 28
     - 20
     - 7 (``last`` at 0), 13 (port synchronizer)
   * - top, after
     - 28
     - 20
     - 7 (proved equivalent), 13 (allowed by the specification)
   * - slice, before
     - 28
     - 18
     - 8 (``bank_busy[1]``), 18 (``record_full`` at 1), 94 (pressure
       threshold), 110 (stamp ``clear`` at 0)
   * - slice, after
     - 28
     - 18
     - 8 (invisible at the ports), 110 (proved equivalent), 18 and 94 as
       before

Both levels meet their limits. Survivors 18 and 94 got no new test, because
18 changes ``cpl_*`` only while ``cpl_valid`` is low and 94 changes only the
first, partial pressure pass, which no rule of the specification tells
apart.

``make coverage`` after these tests reaches the link queue's second entry, so
``fre_bufmgr.v`` no longer appears among the lines not reached:

.. list-table::
   :header-rows: 1

   * - level
     - lines (at least 90%)
     - branches (at least 90%)
     - not reached
   * - top
     - 99.78% (918 of 920)
     - 99.58% (477 of 479)
     - ``out_from_rest`` in ``fre_egress.v``, the ``TICKS`` of 7 arm in
       ``fre_sweep.v``
   * - slice
     - 100% (213 of 213)
     - 99.22% (127 of 128)
     - the ``TICKS`` of 7 arm in ``fre_sweep.v``

The bench still passes at both levels (``make bench``, 16 of 16 and 15 of 15
items, ``FIGURE ingress_gbps 230.42`` and ``FIGURE latency_cycles 11``).


Pressure order
--------------

A report against the release 1.1 RTL showed pressure expiry keeping the
oldest slot and taking younger ones when a tick falls inside the sweep's
pass whose threshold equals the oldest slot's age: every age rises by one,
the younger slots meet the threshold, and once their cells count as
returning the pressure ends. The sweep now raises its threshold with the
ages at each tick (c12d505). A probe outside the bench (run
``order-probe-1``) then found a second way inside one bank: the first pass
at threshold 7 covered only the slots ahead of the pointer, so a slot of
age 7 behind it could stay while a slot of age 6 went. Passes now count
from where the pointer stood when pressure began (99fa6f2). Two cases in
the pressure run hold both, written from the Expiry section of the
interface specification.

``pressure_tick_order`` stores a slot one tick before a pair beside it in
its bank and the pair one tick before ten younger slots that fill the
buffer to 960 cells, with ``PRESCALE`` 1. Across 104 cases the sweep's
restart (``pwr_off_req``) and the pressure trigger both move one cycle per
case, so that the tick falls at each of the 64 offsets of the pass at the
oldest slot's age, whether passes count from the restart or from the onset
of pressure, for a lag of 2 to 42 cycles between trigger and tick. Each case
prints the distances and the range of offsets that they give.
``pressure_walk_phases`` resets the core with the ``TIMEOUT`` write held
through the reset, stores one slot of age 7 and one to four of age 6 in
every bank, fills the buffer to 64 free cells and triggers pressure one
cycle later in each of 64 cases. Both require the oldest slot of each bank
to go first and to go at all.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``pressure_tick_order``
     - ``pressure_walk_phases``
     - ``pressure_stalled_expiry``
   * - e1c9337 (release 1.1)
     - 81 of 104 cases fail
     - not run on its own
     - not run
   * - c12d505 (threshold follows the tick)
     - passes
     - 62 of 64 cases fail
     - not run
   * - 99fa6f2 (passes from the onset)
     - passes
     - passes
     - 64 of 64 cases fail
   * - 2f054a8 and later
     - passes
     - passes
     - passes

The report's own sequence (``PRESCALE`` 3, the large fragment at 29 times
from 668 to 780 cycles after the second tick) is not in the bench: a first
version ran 8 of the 29 times (4 failed on e1c9337) but cost about 89,000
cycles, and the 104 cases cover every offset that it samples. The pressure
run now takes about 537,000 cycles (watchdog 600,000) and the twelve runs
about 10 s of wall time together; the slice's gate-level runs on the
netlists of ``closure-7`` passed in 460 s on four threads.

A second probe on 99fa6f2 (run ``order-probe-2``) found no order break in
the first probe's 1,375 cases, but found two that remain: a bank whose
pointer waits during pressure (record register held full by the egress, or
many small older slots taken two cycles apart) falls behind the other
banks, which then step down and take a younger slot elsewhere; and a
pointer that waits in the last cycle before pressure sets the bank's pass
end one slot short, so that bank runs one level low.

The second is mended in 2f054a8: the pass end is the pointer when it
advances in the last cycle without pressure, and the slot before it when it
waits. ``pressure_stalled_expiry`` holds it, written from the Expiry
section of the interface specification. With ``PRESCALE`` 1 and ``TICKS``
6, two slots of every bank are one tick older than six others, and they
time out with the seventh tick. Before that tick ``out_ready`` falls and
completed one-cell frames fill the egress, the record queues and every
bank's record register, so each bank's sweep waits on the first older slot
that it reaches. A 4095-byte fragment then begins pressure during that
wait, and ``out_ready`` rises again. Eight rounds turn the slots of every
bank, so the 64 cases put the older pair at every slot index. No younger
slot of a bank may go for ``PRESSURE`` while an older one is still there,
and both older slots must go. Two guards fail a round when pressure never
began or no slot went for ``PRESSURE``, and each was seen to fire on a
shortened fragment. On 99fa6f2 all 64 cases fail, the first with::

    pressure stalled expiry: case 0, bank 0: slot 0 went first, slot 1 went for PRESSURE before the older slot 32

On 2f054a8 all pass, and in a build of this case alone under seeds 2 to 9
too (on 99fa6f2 seeds 2, 3 and 5 fail all 64). The case adds about 33,500
cycles, so the pressure run takes about 570,000 (watchdog 640,000). Its tick
times were found once by watching the tick and pressure inside the design
in a scratch simulation; the case itself reads only ports, and nothing in
it checks that every sweep was waiting, other than the order of the punts
and the guards. The moment of onset is fixed, and pressure that begins in
the very cycle in which the waiting expiry is taken is not arranged.

The first break, a bank falling behind the others, now has two cases in the
pressure run, written from the Expiry section of the interface specification
and read only at the ports.

``pressure_crowded_bank`` puts the oldest group in one bank: a 64-cell slot A
on index i and one-cell slots on the 40 indices before it. Twelve 64-cell
slots follow one tick later in the other seven banks, and three fragments one
tick after that leave 8 cells free. The one-cell slots give back only 40 of
the 56 cells needed, so A must go, and no younger slot may go for
``PRESSURE`` before the whole oldest group has left. Over 64 cases the bank,
i and the delay of the last group change so that pressure begins at each of
the 64 pointer positions against A. Each case prints the first oldest slot to
leave, which shows where the pass began.

``pressure_held_record`` keeps four older 64-cell slots in one bank and ten
younger ones in the banks of the other slices. With ``out_ready`` low, eight
completed one-cell frames for the older bank fill the egress, the records of
its slice and its record register, and 80 more cells bring on pressure. The
egress runs again 700 cycles later. No younger slot may then go for
``PRESSURE`` while an older one is inside, and at least one older slot must
go. The eight cases put the older slots in each bank in turn and move the
trigger by 9 cycles each. Nothing at the ports shows that the record register
was full, so that rests on the eight frames against the two records that the
top holds for a slice. The cases read only the ports, but the frame count
of the second case and the onset arithmetic of the first were sized from
reading the sweep and slice RTL, not from the specification alone. No
internal signal was probed.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``pressure_crowded_bank``
     - ``pressure_held_record``
   * - 55e443f
     - 33 of 64 cases fail
     - 8 of 8 cases fail
   * - 990bb95 (passes shared by all banks)
     - passes
     - passes

On 55e443f, 31 of the failing crowded cases keep A and two keep one-cell
slots while a younger slot goes. Every held case lets a younger slot go while
the egress waits and keeps all four older slots. On 990bb95 no younger slot
goes in either case, so the check never depends on the order of punts at the
egress, which the specification leaves free. The same holds at seeds 2 to 4.
The two cases add about 220,000 cycles, so the pressure run takes about
790,000 (watchdog 860,000) and about 11 s of wall time.

The top's mutant check then left one survivor in the sweep: bit 5 of the
pass end that a tick sets at threshold 7, stuck at 0 in slice 1 bank 1, so
that this bank's pass can end up to 32 slots early. ``pressure_tick_restart``
kills it, written from the Expiry section of the interface specification.
Slice 1 bank 1 holds 64 one-cell slots, one on every index, that reach age 7
with a tick, and the other seven banks hold 112 one-cell slots one tick
younger. Pressure begins 16 to 56 cycles before that tick and needs 48 cells
back, which the older bank alone can give before it has visited all its
slots, so no younger slot may go for ``PRESSURE`` at all, and at least 48
older slots must go. The older bank takes its slots one at a time and is the
last to finish the pass that the tick starts. Each of the 16 cases writes
``TIMEOUT`` four cycles later, which moves the ticks against the sweep walk.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``pressure_tick_restart``
   * - a9a04de with the pass end's bit 5 at 0 in slice 1 bank 1
     - 8 of 16 cases fail
   * - a9a04de
     - passes

The failing cases are cases 2 to 9, which fits the half of the walk in
which the pointer stands on slot 32 or above at the tick, though the pointer
was not probed. Each lets a younger slot go after 34 to 36 older ones, for
example::

    pressure tick restart: case 2, TIMEOUT written at 108, bank 2 slot 40 of group 2 went at cycle 3778 after 35 older slots, only 38 older slots went for PRESSURE

On the unchanged RTL every case lets 51 older slots go and no younger one.
The case adds about 67,000 cycles, so the pressure run takes about 858,000
(watchdog 930,000) and 12 s of wall time. It reads only the ports, but the
layout (one older slot per index, so that the older bank finishes last) was
sized from reading the sweep and pass control RTL. The mutant was built in a
scratch copy through a parameter set for slice 1 bank 1 alone, and that run
used a scratch testbench that ran this case alone after boot, with the same
checks. Only seed 1 was run. The sign-off tool's own mutant check is the
judge of the survivor (run record of ``closure-9``).

The slice's mutants in ``closure-7``'s sign-off: 28 of 30 over all modules
(survivors 8, ``bank_busy[1]``, and 18, ``record_full`` at 1, as before) and
18 of 20 in control logic. The control draw changed with the sweep's text:
the pressure threshold's start (survivor 94 before) is no longer drawn, the
stamp ``clear`` at 0 (proved equivalent by ``make verif``) is number 108,
and number 92 is new, ``slice_ready`` stuck at 1 in ``offer_valid``. That
term matters only in the cycle after a slice reset, before the clearing
sweep starts, and the top dispatches to a slice only after every slice
reports ready, so no descriptor can reach the slice then. This reason comes
from reading the RTL; it was not proved and has no test. The reason given
above for survivor 94 was wrong: the first, partial pass could break the
order of an age-7 slot, as ``order-probe-1`` showed.

Coverage of the slice in that run: lines 100% (218 of 218), branches
99.23% (129 of 130, the ``TICKS`` of 7 arm).
