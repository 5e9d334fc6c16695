First full pass of the top
==========================

The top was taken through the clock tree step three times, and each try
found a path that the placed, ideal-clock timing had not shown. Each fix is
in the RTL or the constraints, and the fourth layout (``top-final-7``) is
the one taken to GDS and sign-off. All slack that crosses an SRAM rests on
the fakeram typical-only views and is an estimate.

Clock tree tries
----------------

``top-cts-1`` read the slice's timing view from its placed database. The
view's clock pin then carried the whole register load of the slice
(1,295 fF), and the slice pins hung on the root net saw the clock at 7 to
11 ns:

::

    cts_post: u_slice0/clk arrives at 11338 ps, -9848 ps ahead of the mean register arrival

The views now come from the routed slice, and the slices' clock pins stay on
the clock net, so that the tree builder balances them by the insertion delay
of the view (250 to 268 ps at SS). They then arrived at 290 to 305 ps, with
the top's registers at 585 ps.

``top-cts-2`` found that one of the SRAM gate taps was a buffer behind
another clock gate (``u_cplq/slice_queue[3].entry[1].gclk``), which would
have gated three next-pointer macros' clocks with a queue's enable. A tap
must now reach the ``clk`` port through buffers alone. The same run stopped
at -190 ps: ``scan_en`` into the ``reg_clk`` flops' ``SE`` pins fell under the
1111 ps crossing bound, since the flow's input delays count from the mean
register arrival, and the slice's ``rst_n`` pin had a 595 ps setup arc in the
view because ``test_mode`` was free there. The flow now bounds the test
inputs by the shift period, the views hold ``test_mode`` low (the arc became
-107 ps), and shift times both clocks as one.

``top-cts-3`` and ``top-final-6`` then showed the egress stage:

::

    0* | ... | -209.955 | ... | 690 | u_bufmgr/u_next0/u_cg/u_icg/ENA
    0* | ... | -175.424 | ... | 677 | u_egress/u_out_gate/u_icg/ENA

The port's ``out_ready`` arrives 560 ps into the cycle. It reached every SRAM
enable, whose gates are tapped 140 ps early, and the enables of the egress
output, holding and residue clock gates, whose clock pins sat 206 ps ahead of
the mean register arrival (383.5 against 589.8 ps). At global routing the
second one stood at -98.7 ps with 1,277 endpoints failing. Two RTL changes
followed, each with its report line in the commit: the buffer manager now
reads the macro whether or not the port takes the beat, and drops the read
otherwise, and the egress beat registers load on enables instead of through
clock gates.

Global routing of ``top-final-6`` showed 710 congested cells after five
iterations, all horizontal, over the inner data macro of each pair, where
the read data of both macros of the pair cross to the datapath on M6 alone.
It converged to no overflow after about fifteen iterations.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup after the tree's repair (ps)
     - endpoint
     - cause
   * - ``top-cts-1``
     - not reached
     - slice clock pins at 7 to 11 ns
     - view from the placed slice
   * - ``top-cts-2``
     - -190.0
     - ``u_slice3/rst_n``, ``scan_en`` to ``reg_clk`` ``SE``
     - view with ``test_mode`` free, crossing bound on test inputs
   * - ``top-cts-3``
     - -90 (stopped)
     - SRAM gate ``ENA``
     - ``out_ready`` into the SRAM enables
   * - ``top-final-6``
     - -10.4, then -98.7 at global routing (stopped)
     - ``u_egress/u_out_gate/u_icg/ENA``
     - ``out_ready`` into the egress clock gates

Fourth layout
-------------

``top-final-7`` (RTL at a59397d) went to GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - register mean arrival 599 ps at SS; SRAM gates 126 to 164 ps ahead;
       slice clock pins at 306 to 328 ps, so with the views' 250 to 268 ps
       of insertion the slice registers sit within about 40 ps of the top's
       mean; setup after repair +40.2 ps; 3,980 hold buffers, hold +15.0 ps
   * - global routing
     - 789 congested cells after five iterations, 21 after ten, no overflow
       at the end; setup after repair +39.0 ps; 386 more hold buffers
   * - detailed routing
     - 13,715 violations after the first pass, 1,884 after the second, 0 at
       the end
   * - targets (``make top-check-final``)
     - every target met: band 28.9%, channels 9.94 um, 16 chains of 1,079
       or 1,080 flops with one lockup latch, SLVT 10.8%, signals to M7, bumps
       on the 50 um array with ``VDD_SW`` only over the slice row
   * - the project's own checks on the final netlists
     - scan shift through all 16 chains (17,269 flops) passed in 50 s; the
       four-state reset run passed in 35 s

The first whole sign-off run of the top on this layout failed in
structure, crossings, electrical, slack and clocks, and passed lock,
placement, size, design, bench, coverage, grid, parasitics, corners,
gatesim, macros, equiv, power, constrained, exceptions, sdc, mutants, ir,
routing, lvs, rtl, drc and levels, in 26 minutes; its record check had no
row for the top yet. The static drop at the workload was 0.80% on VDD,
1.06% on VDD_SW and 0.86% on VSS, against the top's 2.0% share, with the
top's SRAMs at Liberty's power (estimates). The misses and their causes are in ``signoff/pending``:

::

    fail setup/func/SS: -0.21101 ns, scan_in[2] to u_slice0/scan_in[2]; 5 of 13750 endpoints miss
    fail hold/func/FF: -0.003244 ns, u_dispatch/punt_head[28]$_DFFE_PP_/QN to u_cplq/punt_entry[1].rec[27]$_DFF_P_/D
    fail hold/shift/SS: -0.4783 ns, u_regport/req_level$_SDFFE_PN0P_/QN to u_regport/u_req_sync/stage1$_DFF_P_/D; 28 of 13743 endpoints miss
    fail slew/func/SS: 14 pins over; worst u_regport/u_port_rst/_6_/A 2.628 ns (at most 0.32)
    fail slew/func/TT: 125.22 ps (at most 60), u_ingress/port_length[0]$_DFFE_PP_/CLK; 1 of 6146 pins over
    fail qualified/u_regport/field_write: scan_out[4] takes u_regport.field_wdata with no select, enable or clock gate ...
    fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], ...

The power check gave each slice its own run's 19.17 mW and the top's SRAMs
Liberty's figures (1.63 mW a 256x256, 1.02 mW a 256x32 at the workload), all
of them estimates. The top's SRAM adjustment was derived from that report
afterwards.

Not run on this layout: flat timing over both levels, the power-cycle bench
on the final netlists, and a sign-off run with the configuration changes
made after it (the unread inputs allowed, the top's SRAM power added).
