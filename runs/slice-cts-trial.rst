Clock tree trial of the slice
=============================

The placed slice (``build/fre_slice/results/3_place.odb``) was taken through
the clock tree step with ``make slice-cts`` on 6 cores, with
``FRE_SRAM_CLOCK_OFFSET`` raised from 80 to 180 ps as derived in the SRAM
hold section of the static drop record. Run ``slice-cts-1`` is the earlier
trial at 80 ps, and ``slice-cts-2`` the run at 180 ps. Neither reached
``4_cts.odb``: both stopped in hold repair on the buffer limit. Slacks
through the SRAMs rest on the fakeram typical-only views and are estimates.

Clock arrivals
--------------

``cts_post.tcl`` read each pin's latest arrival of either edge, which on the
clock tree is the falling edge, half a period (555.5 ps) after the rising
one. The 822 ps mean register arrival of ``slice-cts-1`` is therefore
555.5 ps plus a rising-edge insertion of 266 ps. Differences between
arrivals were little affected, but the figures were not insertion delays.
The script now reads the rising edge.

The tree has 225 ``BUFx12`` in four levels and 180 dummy loads. At SS the
rising edge reaches the register clock pins at 268 ps on average, with
about 35 ps between the earliest and the latest. Of that, 66 ps is the
SDC's ``BUFx2`` driving cell into the 19 fF net of the ``clk`` pin, and the
root buffer's output is at 122 ps:

::

    19.02  123.76   66.21   66.21 ^ clk (in)
    14.46   29.81   55.31  121.52 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    10.13   20.86   40.21  263.54 ^ clkbuf_leaf_169_clk/Y (BUFx12_ASAP7_75t_L)

So no buffer of the tree runs ahead of the registers by 180 ps. With taps later than
their target refused, the first try stopped at once:

::

    [ERROR FLW-0941] cts_post: no clock tap for g_bank\[0\].u_bank/u_cover/u_cg/u_icg

The clock root, which the script's taps were meant to include, was then
added as a tap, and the four SRAM clock gates were hung on the ``clk`` net:

::

    cts_post: g_bank\[0\].u_bank/u_cover/u_cg/u_icg on clk, tap arrival 66 ps against 88 ps target
    cts_post: 4 early sinks hung, mean register arrival 268 ps
    cts_post: mean register arrival 385 ps with the early sinks hung
    cts_post: g_bank\[0\].u_bank/u_cover/u_cg/u_icg/CLK arrives at 194 ps, 191 ps ahead of the mean register arrival
    cts_post: g_bank\[1\].u_bank/u_cover/u_cg/u_icg/CLK arrives at 183 ps, 202 ps ahead of the mean register arrival

The gates run ahead by 191 to 202 ps at their clock pins, as planned. But their
wires now hang on the pin's own net, and the whole register tree moved
117 ps later behind the slower root. After the gate, the SRAM clock pins see
the edge at 349 to 365 ps, 20 to 36 ps ahead of the registers at SS.

Repair
------

Setup failed only at the clock gates, since their enables now have to arrive
about 200 ps ahead of the register clock. Repair took the ten endpoints from
-143.7 ps to -10.3 ps and left three:

::

    0* |  ... | -143.746 | -5805.7 | -933.0 | 10 | g_bank\[1\].u_bank/u_header/u_cg/u_icg/SE
    final | ... | -10.295 | -4941.7 | -22.5 | 3 | g_bank\[0\].u_bank/u_cover/u_cg/u_icg/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair found 1,021 endpoints. The worst was no longer an SRAM pin but the
scan inputs of the input register, which are tied to their own D until the
chains are stitched and are fed from the dispatch ports at 0 ps minimum
input delay. Repair ended 1.1 ps short of the 15 ps margin on the buffer
limit:

::

    0 | 0 | 0 | 0 | +0.0% | -72.608 | -24282.074 | in_entry[6]$_DFF_P_/SI
    final | 0 | 4304 | 0 | +3.5% | 13.869 | 0.000 | g_bank[0].u_bank/u_cover/u_ram/wd_in[142]
    [INFO RSZ-0032] Inserted 4304 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM gate tap
     - mean register arrival at SS (ps)
     - advance at the gate (ps)
     - setup after repair (ps)
     - hold, first / last (ps)
     - hold buffers
     - end
   * - ``slice-cts-1``, 80 ps
     - level-four buffers, 23 to 29 ps after target
     - 266
     - 51 to 57 at the tap
     - +0.9
     - -114.2 / -46.5
     - 4,303
     - RSZ-0060
   * - ``slice-cts-2``, 180 ps
     - ``clk`` net, 22 ps before target
     - 385
     - 191 to 202
     - -10.3 (``SE`` of 3 gates)
     - -72.6 / +13.9
     - 4,304
     - RSZ-0060

Hold is the worst over both corners as the repair reports it. The flow gives
no split by corner until the step completes.

The SRAM pins were no longer the worst at the start. They first led the
repair at -38.4 ps (iteration 140), against -114.2 ps in ``slice-cts-1``.

Run ``slice-cts-2-repair``, a scratch session in ``build/cts/``, repeated the
step with the same scripts and ``repair_timing -max_buffer_percent 40``, and
closed hold with 4,332 buffers, 28 more than the limit allowed. Its figures
after repair are the worst over both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - -10.3 ps, -22.6 ps (``SE`` of three SRAM clock gates)
   * - hold WNS
     - +15.0 ps
   * - hold at the SRAM pins (``wd_in``, ``addr_in``, ``ce_in``, ``we_in``)
     - +15.0, +33.8, +44.4, +52.0 ps
   * - register clock at SS, mean and range
     - 385.4 ps, 352.6 to 404.8 ps
   * - SRAM clock gate input at SS
     - 183.5 to 194.0 ps
   * - SRAM clock pin at SS
     - 349.5 to 364.9 ps

The three gates' ``SE`` come from the ``scan_en`` port, whose 600 ps budget
counts from the mean register arrival and so ends after the gates' early
clock.

Diagnosis
---------

The offset was derived for a tree whose taps span its whole insertion, but
the slice's register tree is only about 200 ps from its pin, so a 180 ps advance
is only found on the pin's own net. Hanging the gates there loads that net
and delays every register, and the clock gates' enables pay the advance in
setup. The slice's insertion delay is then 385 ps at SS from the ideal edge
(268 ps without the gates on the root), against the top's placeholder of
250 ps. Both figures include the driving cell of the slice's SDC, so the top
will see a different one behind its own buffer. Two changes look worth a
run: a clock buffer of its own for the four gates on the root net, so that
the pin's net carries one more pin and no long wires, and the larger clock
gate that the static drop record estimates at a 100 ps offset, which the
first level of the tree (102 ps ahead at SS) can serve.

Not run
-------

No ``4_cts.odb`` was written, so routing, the slice's timing views at the
clock tree stage and sign-off's timing were not run. The top's
``FRE_SLICE_INSERTION`` stays at its 250 ps placeholder. Hold at FF and
setup at SS were not split by corner in the flow run.
