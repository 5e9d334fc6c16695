Ischia-FRE interface
====================

Ischia-FRE takes CAPWAP tunnel fragments on a 256-bit ingress stream and gives
reassembled frames and punted fragments on a 256-bit egress stream. Every
fragment that the ingress accepts leaves the egress exactly once, either inside
a reassembled frame or as a punted fragment with a reason code.

All times are in cycles of ``clk`` unless stated otherwise. A transfer on a
valid/ready stream happens at a rising edge of ``clk`` where valid and ready
are both high.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (SDC clock ``core_clk``)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - 1
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - ingress beat taken when high with ``in_valid``
   * - ``in_first``
     - in
     - 1
     - first beat of a fragment
   * - ``in_data``
     - in
     - 256
     - payload, byte 0 of the beat in bits 7:0
   * - ``in_tunnel``
     - in
     - 8
     - tunnel index
   * - ``in_frag_id``
     - in
     - 16
     - CAPWAP fragment ID
   * - ``in_offset``
     - in
     - 13
     - fragment offset in 8-byte units
   * - ``in_length``
     - in
     - 12
     - fragment length in bytes
   * - ``in_last``
     - in
     - 1
     - CAPWAP last-fragment flag
   * - ``out_valid``
     - out
     - 1
     - egress beat valid
   * - ``out_ready``
     - in
     - 1
     - egress beat taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 256
     - payload, byte 0 of the beat in bits 7:0
   * - ``out_first``
     - out
     - 1
     - first beat of a frame or punted fragment
   * - ``out_end``
     - out
     - 1
     - last beat of a frame or punted fragment
   * - ``out_bytes``
     - out
     - 6
     - valid bytes in this beat, from byte 0 (0 to 32)
   * - ``out_punt``
     - out
     - 1
     - the beat belongs to a punted fragment
   * - ``out_reason``
     - out
     - 3
     - punt reason (table below), 0 for a reassembled frame
   * - ``out_tunnel``
     - out
     - 8
     - tunnel index
   * - ``out_frag_id``
     - out
     - 16
     - fragment ID
   * - ``out_offset``
     - out
     - 13
     - fragment offset, 0 for a reassembled frame
   * - ``out_length``
     - out
     - 12
     - fragment length, or total frame length
   * - ``out_last``
     - out
     - 1
     - the fragment's last flag, 1 for a reassembled frame
   * - ``reg_req``
     - in
     - 1
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the ``reg_ack`` cycle of a read
   * - ``pwr_off_req``
     - in
     - 1
     - slice rail power-down request, asynchronous
   * - ``pwr_off_ack``
     - out
     - 1
     - slices drained and clamped
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

The ingress and egress ports and ``pwr_off_ack`` are synchronous to ``clk``.
The register port is synchronous to ``reg_clk``. ``pwr_off_req`` is
synchronized inside and can change at any time.

Ingress stream
--------------

A fragment of ``in_length`` bytes takes ceil(``in_length``/32) beats, and a
fragment of length 0 takes one beat. Bytes fill each beat from byte 0, and the
unused bytes of the final beat are ignored. ``in_first`` is high on the first
beat of every fragment and low on the others. The sideband (``in_tunnel``,
``in_frag_id``, ``in_offset``, ``in_length``, ``in_last``) is held constant on
every beat of a fragment, and the engine uses the value of the first beat.
Once ``in_valid`` is high, the sender holds the beat until it is taken.

``in_first`` is read only where the engine expects the first beat of a
fragment. A beat taken there with ``in_first`` low is dropped and counted in
``DROPPED_BEATS``. After ``rst_n`` the engine expects a first beat, so a sender
that was not reset and goes on with an interrupted fragment loses only the
rest of that fragment, and the next fragment is framed correctly. Nothing of a
partly received fragment is kept across ``rst_n``, and a fragment counts as
accepted only once its final beat is taken.

``in_ready`` falls while ``rst_n`` is low (in the same cycle), until the top
has initialized after reset (at most 16 cycles after the release), and while
the buffer or the descriptor path has no room. It can fall between any two
beats of a fragment.

Ingress checks
~~~~~~~~~~~~~~

A fragment is punted at the ingress with reason ``LENGTH`` when any of these
holds, where L is ``in_length`` and O is ``in_offset``:

- L is 0
- 8 O + L is more than 2048 (this covers L above 2048)
- ``in_last`` is low and L is not a multiple of 8

While the slices are off, powering up or draining (see Power sequence), judged
at the edge at which the fragment's final cell is written, every fragment that
passes these checks is punted with reason ``POWER``. Otherwise the fragment
goes to its slot.

Slot selection
~~~~~~~~~~~~~~

The frame key is (``in_tunnel``, ``in_frag_id``). A 16-bit hash
H = ``in_frag_id`` XOR {``in_tunnel``, ``in_tunnel``} chooses the slice, bank
and slot:

.. list-table::
   :header-rows: 1

   * - field
     - bits of H (``BANKS`` = 2)
     - general
   * - slice
     - 1:0
     - 1:0
   * - bank
     - 2
     - the next log2(``BANKS``) bits
   * - slot index
     - 8:3
     - the next 6 bits

Frames whose keys share a slot are not reassembled at the same time. The
second frame's fragments are punted with reason ``CONFLICT`` while the slot
holds the first.

Slot rules
~~~~~~~~~~

A slot keeps the key, the total frame length once a last fragment has been
stored, a coverage bitmap with one bit for each 8-byte unit of the frame, and
up to four fragment descriptors. A fragment at offset O with length L covers
the units O to O + ceil(L/8) - 1, and its end is E = O + ceil(L/8). Fragments
for one slot are handled in the order in which their final beats are taken.
The first rule that matches decides:

.. list-table::
   :header-rows: 1

   * - slot state
     - condition
     - outcome
   * - empty
     - none
     - the slot opens with this fragment
   * - holds another key
     - none
     - the fragment is punted alone, ``CONFLICT``
   * - same key
     - a unit of the fragment is covered already
     - the fragment is punted alone, ``OVERLAP``
   * - same key
     - total known and 8 O + L above the total
     - the fragment is punted alone, ``OVERLAP``
   * - same key
     - a last fragment while the total is known
     - the fragment is punted alone, ``OVERLAP``
   * - same key
     - a last fragment and a unit at or above E covered
     - the fragment is punted alone, ``OVERLAP``
   * - same key
     - four fragments stored
     - the slot is punted, the new fragment with it, ``FRAGS``
   * - same key
     - otherwise
     - the fragment is stored

A stored last fragment sets the total to 8 O + L. A frame is complete when the
total is known, the covered units number ceil(total/8), and no unit at or
above ceil(total/8) is covered. The slot then empties and the frame leaves
reassembled. A frame with a hole never completes, and leaves by expiry.

Expiry
~~~~~~

A slot expires when no fragment has been stored in it for ``TICKS`` timer
ticks, where a tick comes every (``PRESCALE`` + 1) x 256 cycles. The slot
expires between ``TICKS`` and ``TICKS`` + 1 tick periods after the last
fragment was stored in it, once the timer sweep reaches it. The expiry needs
the bank's record register, so while egress backpressure holds that register
full the expiry waits. Once the register frees, or once expiry by age is
turned on again, the slot can take up to 8 more ticks to expire, since its age
is kept modulo 8. A change of ``TICKS`` or ``TIMEOUT_EN`` applies to every
slot at once, by its age. An expired slot is punted with reason ``TIMEOUT``.
Each stored fragment leaves as a punted fragment and the slot empties. A
fragment and an expiry for one slot are ordered. A fragment handled first
refreshes the slot, and the expiry is then dropped. An expiry handled first
punts the stored fragments, and the new fragment then opens the slot again.

When free buffer cells plus cells held by queued egress jobs fall below 64,
the sweep expires valid slots, oldest first, with reason ``PRESSURE``, until
the count recovers. The sweeps see the count a few cycles late, so once enough
cells have come back, pressure can still expire up to 4 more slots in each
bank and 18 in all. All banks keep one age threshold and go below it only once
every bank has looked at all its slots at it. So a bank whose record register
is held full by egress backpressure holds the pressure expiry of every bank at
the present threshold until its own expiry can go on. Age is kept in ticks
modulo 8, so among slots that have not been written for 8 ticks or more the
order is free. That can happen only while expiry by age is off or held up by
backpressure. Backpressure at the egress alone never expires a slot, since the
cells of queued jobs count as returning. ``in_ready`` falls instead.

Punt reasons
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``out_reason``
     - name
     - cause
   * - 0
     - none
     - reassembled frame
   * - 1
     - ``POWER``
     - slices off, powering up or draining, or a slot expired by the power-down
       drain
   * - 2
     - ``LENGTH``
     - failed an ingress check
   * - 3
     - ``CONFLICT``
     - the slot holds another key
   * - 4
     - ``OVERLAP``
     - overlaps the slot's coverage or contradicts its total
   * - 5
     - ``FRAGS``
     - a fifth fragment for one slot
   * - 6
     - ``TIMEOUT``
     - the slot expired
   * - 7
     - ``PRESSURE``
     - the slot expired for buffer pressure

Egress stream
-------------

A reassembled frame of T bytes leaves in ceil(T/32) beats with ``out_punt``
low, ``out_reason`` 0, ``out_offset`` 0, ``out_length`` T and ``out_last`` 1.
Beat k holds frame bytes 32k to 32k + 31, byte 0 in bits 7:0.

A punted fragment of L bytes leaves in ceil(L/32) beats (one beat for L = 0)
with ``out_punt`` high, its reason, and its own tunnel, fragment ID, offset,
length and last flag. Its data are the bytes it arrived with, in the same
positions.

``out_first`` marks the first beat and ``out_end`` the final beat of each
frame or punted fragment (both on a one-beat one). ``out_bytes`` is 32 on
every beat but the final one, where it is the remainder (T - 32 (n - 1)). The
sideband is constant on every beat of a frame or punted fragment, and bytes
beyond ``out_bytes`` are unspecified. Once ``out_valid`` is high it stays high
with all outputs unchanged until the beat is taken. ``out_valid`` falls in the
cycle in which ``rst_n`` falls.

The beats of one frame or punted fragment are contiguous. The order of
different frames and punted fragments is free, so a check must compare them
as sets.

Latency
~~~~~~~

Latency is counted from the edge at which the final beat of the completing
fragment is taken to the edge at which the first beat of its frame is taken,
with the egress idle and ``out_ready`` high. It is at most 12 cycles.

Throughput
~~~~~~~~~~

The ingress takes one beat every cycle under sustained 64-byte fragments
spread over the four slices, while ``out_ready`` is high. Any one bank takes a
fragment every two cycles, including a fragment for the same slot. The egress
keeps up with that rate for frames whose fragments are not aligned to 32
bytes, such as 104-byte frames sent as fragments of 40 and 64 bytes.

Register port
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until ``reg_ack`` is high for one cycle of
``reg_clk``. It lowers ``reg_req`` in the next cycle, and can raise it again
one cycle later. The port takes the new request once the previous handshake
has ended inside. An access takes at most 10 cycles of ``reg_clk`` from the
rise of ``reg_req`` to ``reg_ack`` while ``rst_n`` is high.

The registers live in the core domain and are 32 bits wide. A read of an
unmapped address returns 0 and a write to it, or to a read-only register, is
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x46524501
     - identification
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``TIMEOUT_EN``, other bits read as 0
   * - 0x08
     - ``TIMEOUT``
     - RW
     - 0x000403FF
     - bits 15:0 ``PRESCALE``, bits 18:16 ``TICKS``, other bits read as 0
   * - 0x0C
     - ``STATUS``
     - RO
     - none
     - bits 2:0 power state, bit 3 clamps on, bit 4 ``pwr_off_ack``, bits 11:8
       slices ready, bits 26:16 free cells, other bits read as 0
   * - 0x10
     - ``FRAGS_IN``
     - RO
     - 0
     - fragments accepted
   * - 0x14
     - ``FRAMES_OUT``
     - RO
     - 0
     - frames sent reassembled
   * - 0x18
     - ``PUNTS_OUT``
     - RO
     - 0
     - punted fragments sent
   * - 0x1C
     - ``EXPIRIES``
     - RO
     - 0
     - slots expired for timeout, pressure or the power-down drain
   * - 0x20
     - ``DROPPED_BEATS``
     - RO
     - 0
     - beats dropped while a first beat was expected
   * - 0x24
     - ``COUNT_CLEAR``
     - WO
     - none
     - a write clears every counter, reads as 0

``TIMEOUT_EN`` low stops expiry by age, and ``TICKS`` of 0 does the same.
``TICKS`` of 7 acts as 6. Pressure expiry and the power-down drain work
whatever these fields hold. A write to ``TIMEOUT`` restarts the tick
prescaler.

Counters wrap at 2^32. The event of ``DROPPED_BEATS`` is the edge after the
dropped beat is taken or, where ``in_ready`` is low in the cycle after it is
taken, the edge after ``in_ready`` rises again. The event of ``FRAGS_IN`` is
the edge at which the final cell of a fragment is written, which is the edge
after its final beat is taken, or later while the buffer or the descriptor
path stalls the write. The event of ``FRAMES_OUT`` and ``PUNTS_OUT`` is the
handshake edge of the final beat of a frame or punted fragment. The event of
``EXPIRIES`` is the edge after the top takes up the expired slot's last punted
fragment for the egress, which is before that fragment's first beat is taken.
Every counter adds its event one edge later, the same for all of them, which
the register port cannot see. An event that reaches its counter in the cycle
of a ``COUNT_CLEAR`` write is counted after the clear, so that counter reads
1.

The power state field reads 0 off, 1 powering up, 2 on, 3 draining. The
clamps-on bit reads the clamp enable as applied, so it reads 0 while
``test_mode`` is high.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 4 cycles of ``clk``
     - the ingress, buffer, dispatch, slices (through their resets), egress,
       registers and counters; the power sequencer goes to its off state
     - the register port and its crossing
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - the register port and both sides of its crossing
     - the registers and everything in the core

Both resets are asserted asynchronously and released through a synchronizer
in their own clock domain. ``in_ready``, ``out_valid`` and ``reg_ack`` fall in
the cycle in which their domain's reset is asserted, so no transfer completes
while the logic behind a port is in reset. A frame or fragment that was
leaving the egress when ``rst_n`` fell is cut off there, and the rest of it is
never sent.

While ``rst_n`` is low a register request waits, and the engine acknowledges
it after the release. A request that the core side has already performed when
``rst_n`` falls completes with the data of that access. While ``reg_rst_n`` is
low the port takes no request, and a handshake in flight is abandoned. A write
in flight is either done once or not at all, and a read is not acknowledged.
The requester lowers ``reg_req`` while ``reg_rst_n`` is low, and a request
raised after the release is a new access. The core side takes ``reg_rst_n``
through a synchronizer on both edges, so the crossing flops on the core side
change only at a ``clk`` edge.

After the release of either reset the first access is taken normally, and the
ingress takes its first beat once ``in_ready`` rises.

Power sequence
--------------

``pwr_off_req`` and ``pwr_off_ack`` form a four-phase handshake with the chip
power manager.

1. ``pwr_off_req`` rises while the slices are on. New fragments are punted
   with reason ``POWER``, while the descriptors already in the dispatch queues
   still go to their slices. Every stored slot is punted with reason
   ``POWER``, slots opened by those late descriptors too. When the dispatch
   queues are empty with every credit back, no slot is valid, every slice
   pipeline is empty and the top holds no slice record, the clamps turn on,
   the slice resets are asserted and ``pwr_off_ack`` rises. The slice rail may
   then be switched off.
2. ``pwr_off_req`` falls once the rail is good again. The slice resets are
   held for 16 cycles, the clamps release, and every slice clears its slots.
   Fragments go to the slices again once every slice reports ready, and then
   ``pwr_off_ack`` falls, at most 110 cycles after ``pwr_off_req`` fell.

A sequence once started runs to its end, and ``pwr_off_req`` is read again
only in the on and off states. So a request that falls during a drain leads
to a full power-up after the drain, and ``pwr_off_ack`` rises and then falls.

The power sequencer resets into its off state, with the clamps on, the slice
resets asserted and every fragment punted. ``pwr_off_ack`` falls in the cycle
in which ``rst_n`` falls and stays low during ``rst_n``. After the release the
sequencer reads the synchronized ``pwr_off_req``. If it is high, the sequencer
stays off and raises ``pwr_off_ack`` with no drain. If it is low, the
sequencer runs the power-up sequence. ``test_mode`` high holds the clamps off,
so that the slices' scan chains can shift.

Test ports
----------

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` high the reset synchronizers pass their reset inputs straight
through, and clock gates are enabled by ``scan_en``. The 16 scan chains run
from ``scan_in[i]`` to ``scan_out[i]``. Chains 4s to 4s + 3 pass through slice
s. Each ``scan_out`` is gated by ``scan_en`` at the top and reads 0 while
``scan_en`` is low.

Slice partition
---------------

``fre_slice`` is hardened once and placed four times on the switched rail. All
its ports are synchronous to ``clk``, and every output comes from a flop or
through a few gates from flops. Its outputs reach the top through the clamps,
which hold each one at the idle value in the table while the slices are off.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - idle
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - slice reset from the power sequencer, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - test controls
   * - ``scan_in``
     - in
     - 4
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - 0
     - scan chain outputs
   * - ``dsp_valid``
     - in
     - 1
     -
     - a descriptor this cycle (one credit used)
   * - ``dsp_slot``
     - in
     - ``SLOT_BITS``
     -
     - bank (upper bits) and slot index (bits 5:0)
   * - ``dsp_tunnel``, ``dsp_frag_id``
     - in
     - 8, 16
     -
     - frame key
   * - ``dsp_offset``
     - in
     - 8
     -
     - offset in 8-byte units (always below 256)
   * - ``dsp_length``
     - in
     - 12
     -
     - length in bytes (1 to 2048)
   * - ``dsp_last``
     - in
     - 1
     -
     - last-fragment flag
   * - ``dsp_head``
     - in
     - 10
     -
     - first buffer cell of the fragment
   * - ``dsp_credit``
     - out
     - 1
     - 0
     - one input queue entry freed
   * - ``cpl_valid``
     - out
     - 1
     - 0
     - a completion record this cycle (one credit used)
   * - ``cpl_punt``
     - out
     - 1
     - 0
     - 0 for a complete frame, 1 for punted fragments
   * - ``cpl_reason``
     - out
     - 3
     - 0
     - punt reason
   * - ``cpl_tunnel``, ``cpl_frag_id``
     - out
     - 8, 16
     - 0
     - frame key
   * - ``cpl_total``
     - out
     - 12
     - 0
     - total frame length (complete frames)
   * - ``cpl_count``
     - out
     - 3
     - 0
     - number of descriptors, 1 to 5
   * - ``cpl_desc``
     - out
     - 155
     - 0
     - five descriptors of 31 bits, descriptor i in bits 31 i + 30 to 31 i
   * - ``cpl_credit``
     - in
     - 1
     -
     - one record entry freed in the top
   * - ``tick``
     - in
     - 1
     -
     - one-cycle timer tick
   * - ``timeout_ticks``
     - in
     - 3
     -
     - ``TICKS``, 0 when expiry by age is off (the top sends 7 as 6, and
       the slice also takes 7 as 6)
   * - ``pressure``
     - in
     - 1
     -
     - expire the oldest slots
   * - ``pressure_step``
     - in
     - 1
     -
     - one-cycle step: every bank lowers its pressure threshold by one and
       starts a new pass
   * - ``pressure_done``
     - out
     - 1
     - 0
     - every bank of the slice has finished its pass at the present pressure
       threshold
   * - ``expire_all``
     - in
     - 1
     -
     - power-down drain: expire every valid slot with reason ``POWER``,
       including slots opened while it is high
   * - ``slice_ready``
     - out
     - 1
     - 0
     - the clearing sweep after reset has ended
   * - ``slice_idle``
     - out
     - 1
     - 1
     - no valid slot, and the input queue, bank pipelines and record queue are
       empty

The ``dsp_`` fields other than ``dsp_valid`` can change in any cycle, and the
slice takes them only with ``dsp_valid``. ``SLOT_BITS`` is 6 +
ceil(log2(``BANKS``)). With three banks the bank field can name a fourth bank,
which the slice folds onto bank 0. A descriptor is {last (bit 30), offset
(bits 29:22), length (bits 21:10), head (bits 9:0)}. The slice's input queue
holds 4 descriptors and the top starts with 4 credits after each slice reset.
The top holds 2 records for each slice, and the slice starts with 2 credits. A
bank starts a read only once its record register is free, so every record that
a bank can produce has room, and no completion or expiry is ever lost. While
its reset is asserted the slice ignores ``dsp_valid`` and ``cpl_credit``, and
the top holds the slice reset for 16 cycles, longer than any credit pulse
takes to arrive.

Under pressure, all eight banks keep one age threshold. Each bank's sweep
makes a pass of its 64 slots at the threshold, and ``pressure_done`` rises
once both banks of the slice have finished theirs. The top sends
``pressure_step`` to all four slices together once all four report done, so
no bank goes below a threshold while another can still hold an unvisited
slot at it. ``pressure_done`` falls at the second edge after the slice
receives ``pressure_step``, after a cycle without ``pressure``, or after a
``tick`` that comes while the threshold is 7. The top sends no step in a
cycle with ``tick`` or within three cycles after a step, a tick or a cycle
without ``pressure``.
