Integration notes
=================

Ischia-FRE is delivered as one hard block, ``fre_top``, with the four slice
partitions placed inside it. The chip instantiates it once per ingress
pipeline. The ports and registers are in the Ischia-FRE interface.

Views
-----

``make handoff`` builds every view from the repository and collects them in
``build/handoff/``, one folder a level. The slice's LEF and Liberty are the
ones the top is built with. Its Liberty is written one corner a session from
constraints without input drivers, and holds ``test_mode`` low, since that
input only bypasses the reset synchronizer for shift.

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS (fakeram macros as empty cells)
     - ``fre_slice.gds``
     - ``fre_top.gds``, with the slice's layout merged in
   * - LEF, Liberty (slow, typical, fast)
     - ``fre_slice.lef``, ``fre_slice_*.lib``
     - ``fre_top.lef``, ``fre_top_*.lib``
   * - final netlist, SPEF
     - ``fre_slice.v``, ``fre_slice.spef``
     - ``fre_top.v``, ``fre_top.spef``
   * - SDC by mode
     - ``fre_slice_*.sdc`` with ``fre_slice.sdc``
     - ``fre_top_*.sdc`` with ``fre_top.sdc``
   * - power intent
     - in the top's file
     - ``fre_top.upf``
   * - pin order
     - south edge by interface (``flow/scripts/pins_slice.tcl``)
     - ``pin_order.txt``

Clocks and resets
-----------------

``clk`` is the 900 MHz core clock and ``reg_clk`` the 250 MHz register clock.
They are asynchronous to each other, and every crossing is inside the block.
Both resets are active low and may be asserted asynchronously. ``rst_n`` must
be low for at least 4 cycles of ``clk``, and ``reg_rst_n`` for at least 4
cycles of ``reg_clk``, with both clocks running. In scan test ``test_mode``
passes both resets straight through their synchronizers.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the block's port
registers. Every stream input and output goes straight to or from a flop.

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
     - asynchronous, synchronized inside
     -
   * - ``pwr_off_ack``, ``test_mode``, ``scan_*``
     - 500 ps in functional modes, 3 ns in scan shift
     - 5 fF
   * - every input
     - driven by a ``BUFx2_ASAP7_75t_L``
     -

Power
-----

The block has three supplies. ``VDD`` is the always-on rail of the top,
``VDD_SW`` the switched rail of the four slices, and ``VSS`` the shared
ground, joined in metal. M8 and M9 carry all three. The chip's bump array has
a 50 um pitch, with ``VDD_SW`` supply bumps over the slice row, ``VDD``
elsewhere and ``VSS`` interleaved everywhere.

The board may switch ``VDD_SW`` off only while ``pwr_off_ack`` is high, and
must lower ``pwr_off_req`` only once the rail is good again. The block then
raises and lowers ``pwr_off_ack`` by the four-phase handshake of the
interface specification. While the slices are off every fragment is punted
with reason ``POWER``, and the engine keeps forwarding.

Floorplan
---------

The four slices stand in a row across the north of the block, and the top's
logic and the eight buffer macros fill a band along the south edge. The stream
ports sit in the middle of the south edge in lane order, ingress and egress
byte lanes interleaved (in byte 0, out byte 0, in byte 1 and so on), with the
sideband at the lane-0 end. The register and power ports sit on the west edge
and the test ports on the east edge. The pin order becomes a committed file at
RTL freeze.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation. The block has
16 scan chains on ``scan_in`` and ``scan_out``, and chains 4s to 4s + 3
pass through slice s. The chains are stitched after placement; each
``scan_out`` is gated by ``scan_en`` and reads 0 whenever ``scan_en`` is low.
The test inputs are static in functional operation and carry no budget
there; in shift (10 ns) each has 3 ns. ``scan_out[4]`` ends on the register
port's ``reg_clk`` flops and is timed against ``reg_clk``; the others against
``clk``. The tester pulses ``clk`` and ``reg_clk`` from one source in shift.
Capture is not timed: the ``reg_clk`` tree is about 0.5 ns earlier than the
``clk`` tree, so a capture pulse must reach the two domains apart.
