First full pass of the slice
============================

The slice was taken from the RTL to GDS with scan chains stitched, and the
whole sign-off was run on it twice. The first run (``slice-final-1``, from
commit 013dd81) failed in four checks. The fixes went into commit 15dfb03,
and the second layout (``slice-final-3``) signed off at commit 2b3dd91. All
slack through the SRAMs, and the SRAM part of the power and drop, rest on the
fakeram typical-only views and are estimates.

First run
---------

The flow's own figures looked clean: 0 DRC after detailed routing, setup
+0.3 ps and hold +15.2 ps at global routing. Sign-off said:

::

    FAIL  electrical   6 of 13 items passed
      fail slew/func/SS: 38 pins over; worst g_bank[0].u_bank/place4322/A 0.3968 ns (at most 0.32)
      fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        41 of 45 items passed
      fail setup/func/SS: -0.046926 ns, g_bank[0].u_bank/execute_bypass$_DFF_P_/QN to record[0][26]$_DFFE_PP_/D
      fail removal/shift/SS: -0.061257 ns, rst_n to u_rst_sync/stage2$_DFF_PN0_/RESETN
    FAIL  gatesim      0 of 24 items passed
      ERROR cycle 0: in_ready is not low while rst_n is low

Causes and fixes:

- Setup. The worst path runs from the bank's bypass flag through a 76-load
  buffer and the row merge into the record register. Extracted, it was 47 ps
  slower than the global-route estimate had it. The flow now repairs to a
  50 ps setup margin in the slice (40 ps in the top).
- Slew. The same wide nets came out up to 24% over the 0.32 ns limit once
  routed. Repair now keeps a 25% slew margin and a 20% load margin.
- Removal in shift. In shift the tester drives ``rst_n`` as a timed input,
  but the flow's constraints left it untimed for hold, so nothing was
  repaired at the reset synchronizer's own reset pins. The flow now times
  the resets as shift does, at both levels.
- Port buffers. The scan stitch drove ``scan_out`` straight from the last
  flop. It now puts a ``BUFx2`` ahead of each ``scan_out`` port.
- Gate-level simulation. The testbench judged ``in_ready``, ``out_valid`` and
  ``reg_ack`` at the first clock edge of a reset that was low from time zero.
  With no falling edge, the reset synchronizer acts only at that edge, and the
  sign-off simulation starts every flop at random. The testbench now judges
  from the edge after, or from a falling edge. The checks themselves are
  unchanged.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup at SS (func)
     - -46.9 ps
     - +1.5 ps
   * - hold at FF (func)
     - +12.0 ps
     - +12.4 ps
   * - removal in shift at SS
     - -61.3 ps
     - met
   * - pins over the slew limit
     - 38
     - 0
   * - placed cells
     - 21,879
     - 21,952
   * - utilization (cells, taps and macros over the core)
     - 50.0%
     - 50.1%
   * - hold buffers after the clock tree
     - 2,003
     - 1,989
   * - setup at global routing (flow)
     - +0.3 ps
     - +50.2 ps
   * - power at the workload
     - 8.7 mW (Liberty only)
     - 19.2 mW (SRAMs at 3 mW each)
   * - static drop on VDD_SW (share 0.4%)
     - 0.25%
     - 0.23%
   * - verdict
     - FAIL (gatesim, slack, electrical, record)
     - PASS, 27 checks

The drop did not rise when the SRAMs' stated power was added (11.6 mW more in
all). The sign-off check's report gives no split by instance for the drop, so
whether it draws the macros' current through their own supply pins was not
checked here. The record on the static drop at 1.25 times the peak workload,
section Where the macros draw their current, settles this.

The project's own checks on the final netlist (``6_final.v``): the four-state
reset run (``make xcheck XCHECK_STAGE=6_final``, slice part) passed in 11 s,
and the shift through all four chains (``scripts/scan_shift.py``) passed in
10 s. The SRAM power adjustment was derived from the first run's power report
(Liberty gives 0.385 mW per 64x256 at the workload, so 2.615 mW is added) and
checked against the second run's.

Setup at SS closed with 1.5 ps to spare, so any later change to the slice is
likely to need another repair round.
