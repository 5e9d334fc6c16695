Static drop at 1.25 times the workload on the final layouts
===========================================================

The top carries the always-on rail ``VDD`` for its own logic and buffer
macros, and passes ``VDD_SW`` from the switched-rail bumps down its M9, M8
and M7 straps to the M6 pins of the four slices, whose own grids feed their
cells and bank macros. ``VSS`` runs through both levels. A slice cell
therefore sees the top's drop at the slice's pins plus the slice's own drop,
and the specification's 3% at 1.25 times the peak workload applies to that
sum on each rail.

Run ``ir-final-1`` analysed the final databases of ``top-final-8`` and
``slice-final-4`` (copies of ``build/`` kept with their sign-off outputs,
whose hashes match what those sign-off runs read) at 1.25 times the
workload's power with sign-off's own ``ir`` check, and then added the levels
up at each slice. The working tree was at commit 5ce1207, with the scripts
and sign-off configurations that commit 61060b8 then added. The constraints,
RTL and power settings that the check reads are the same at both commits.
Every figure below rests on the SRAM powers that the specification states
and on the fakeram abstract views, which are typical only, so all of them
are estimates.

Workload
--------

The peak workload is the bench's ``test=workload`` run, which is also the
run whose activity sign-off's ``power`` check reads (no ``[power] workload``
is configured, so it takes the run named after the workload). Eight lanes,
one per bank, each keep one frame in progress on tunnel 3. Every fragment
is 64 bytes, the minimum, so two beats. A frame has two to four of them at
offsets 0, 8, 16 and 24 (8-byte units) in random order, and the lanes are
served in turn whenever the ingress queue has room. The port stays full, at
one beat per cycle:

::

    test workload seed 1 core period 1.111 ns
    FIGURE ingress_gbps 230.42
    workload: 20000 beats in 20000 cycles, 3491 frames out
    workload: 10517 fragments taken, 3506 frames and 0 punts sent, 21615 cycles

Sign-off simulates this run on each level's final netlist, 24,035 ns with
``clk`` at 1.112 ns, and the ``ir`` runs below read exactly that activity
(their ``activity/activity.tcl`` files are byte for byte the sign-off
runs'). ``flow/scripts/ir_activity.py`` runs the same bench and seed on the
RTL with a probe on every SRAM's pins, and counts, at each core clock edge,
the enables and the bits that changed. Over the 21,017 cycles with the
lanes on:

.. list-table::
   :header-rows: 1

   * - macros
     - accesses per cycle
     - writes per cycle
     - address toggles per bit and cycle
   * - slice 0, bank 0 and bank 1 (header and coverage each)
     - 0.1043, 0.1038
     - 0.0418, 0.0413
     - 0.200, 0.192
   * - slice 1, bank 0 and bank 1
     - 0.1042, 0.1042
     - 0.0418, 0.0417
     - 0.193, 0.204
   * - slice 2, bank 0 and bank 1
     - 0.1041, 0.1044
     - 0.0415, 0.0419
     - 0.197, 0.197
   * - slice 3, bank 0 and bank 1
     - 0.1041, 0.1041
     - 0.0415, 0.0416
     - 0.198, 0.192
   * - four 256x256 data macros
     - 0.499 to 0.500
     - 0.250
     - 0.153 (write data 0.405)
   * - four 256x32 next-pointer macros
     - 0.374 to 0.375
     - 0.125
     - 0.250

The header and coverage macros of a bank are enabled together, so they share
a row. Every bank of every slice takes its fragment every 16 cycles, the
ingress rate of 0.5 fragments per cycle spread evenly over eight banks, so
no bank is idle and none is favoured. The banks could take one every two
cycles, so the workload's rate is set by the ingress port at one beat per
cycle. The sign-off activity files agree: at the top each
``u_sliceN/dsp_valid`` is high 12.2% of the time and each data macro's
``ce_in`` 48.5 to 48.8%, and the slice's file has every bank macro's
``ce_in`` high 10.4% and ``we_in`` 4.3% of the run.

Method
------

Sign-off's ``ir`` check was used rather than ``flow/scripts/ir_static.tcl``,
because it judges the final layout the way the sign-off does: the typical
corner at 0.7 V, parasitics extracted from the routed database, power from
the simulated workload, the SRAMs at their stated power through
``power.macro_mw``, each slice at its own run's 19.17 mW, and the bump
points of ``signoff/fre_top_power.toml`` as the top's sources. The flow's
own script works on a placed database at SS with a flat activity of 0.2,
which is no measure of the workload.

Sign-off has no setting that scales power, but it turns each instance's
power into a current at the rail's voltage, and ``power.volts`` sets that
voltage while the power stays Liberty's. The configurations
``signoff/fre_slice_ir125.toml`` and ``signoff/fre_top_ir125.toml`` are the
sign-off ones with every supply rail at 0.7 V / 1.25 = 0.56 V, so every
instance, slice and SRAM draws exactly 1.25 times its workload current. The
static solution is linear in the currents, so the drop in mV is the drop at
1.25 times the power on 0.7 V rails. The runs print their percentages
against 0.56 V. Those are not used here, and every percentage below is of
0.7 V.

::

    make ir125 FRE_IR125_DB=<folder of the kept copies>

runs ``ir_activity.py``, then

::

    signoff run signoff/fre_slice_ir125.toml --only ir -j 4 -D database=... --out build/ir125/fre_slice
    signoff run signoff/fre_top_ir125.toml --only ir -j 4 -D database=... --out build/ir125/fre_top

and last ``flow/scripts/ir_levels.py``, which reads both runs' voltage and
current files, adds the levels up and draws the maps. The power that the
runs computed equals the sign-off runs' (8.71 mW of Liberty power in the
slice, 26.75 mW in the top, before the SRAM additions). At each of the
648,120 terminals in the five voltage files, the 1.25 times run is within
1 uV of 1.25 times the sign-off run.

Results by level
----------------

Sign-off's lines for the two runs (percentages of 0.56 V):

::

    pass drop/VDD_SW: 0.36143 % (at most 0.4), 2.02 mV at clkbuf_0_clk (63.882, 94.77)
    pass drop/VSS: 0.30804 % (at most 0.4), 1.72 mV at clkbuf_0_clk (63.882, 94.5)
    pass drop/VDD_SW: 1.6588 % (at most 2), 9.29 mV at u_slice3 (382.56, 243.897)
    pass drop/VSS: 1.4416 % (at most 2), 8.07 mV at clkbuf_5_20_0_clk_regs (231.606, 11.88)
    pass drop/VDD: 1.4855 % (at most 2), 8.32 mV at u_bufmgr/place8115 (135.891, 74.79)

The figures at the workload come from the sign-off runs of ``top-final-8``
and ``slice-final-4``. The levels' shares are 0.4% and 2.0% at the workload
(the Ischia-FRE specification, section Budgets), so 0.5% and 2.5% at 1.25
times it.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - at the workload
     - at 1.25 times
     - share at 1.25 times
     - worst point at 1.25 times
   * - fre_slice
     - ``VDD_SW``
     - 1.62 mV, 0.23%
     - 2.02 mV, 0.29%
     - 0.5%
     - ``clkbuf_0_clk`` (63.88, 94.77)
   * - fre_slice
     - ``VSS``
     - 1.38 mV, 0.20%
     - 1.73 mV, 0.25%
     - 0.5%
     - ``clkbuf_0_clk`` (63.88, 94.50)
   * - fre_top
     - ``VDD``
     - 6.66 mV, 0.95%
     - 8.32 mV, 1.19%
     - 2.5%
     - ``u_bufmgr/place8115`` (135.89, 74.79)
   * - fre_top
     - ``VDD_SW``
     - 7.43 mV, 1.06%
     - 9.29 mV, 1.33%
     - 2.5%
     - ``u_slice3`` (382.56, 243.90)
   * - fre_top
     - ``VSS``
     - 6.46 mV, 0.92%
     - 8.07 mV, 1.15%
     - 2.5%
     - ``clkbuf_5_20_0_clk_regs`` (231.61, 11.88)

From the bumps to the cells
---------------------------

The top's drop at a slice is the voltage that sign-off gives the slice's
supply terminal in the top run. The slice's own worst drop is added to it,
since all four slices run the same activity. ``VDD`` reaches no slice, so
its figure is the top's alone.

::

    ir_levels: VDD_SW u_slice3: top 9.289 mV + slice 2.024 mV = 11.313 mV, 1.616%
    ir_levels: pass VDD_SW bump to cell 11.313 mV, 1.616% against 3.0%
    ir_levels: VSS u_slice0: top 7.581 mV + slice 1.725 mV = 9.306 mV, 1.329%
    ir_levels: pass VSS bump to cell 9.306 mV, 1.329% against 3.0%
    ir_levels: pass VDD bump to cell 8.319 mV, 1.188% against 3.0%

.. list-table::
   :header-rows: 1

   * - rail
     - top at the slice
     - slice
     - sum at 1.25 times
     - at the workload
     - limit
   * - ``VDD``
     - (top only)
     - 
     - 8.32 mV, 1.19%
     - 6.66 mV, 0.95%
     - 3%
   * - ``VDD_SW``
     - 9.29 mV (``u_slice3``)
     - 2.02 mV
     - 11.31 mV, 1.62%
     - 9.05 mV, 1.29%
     - 3%
   * - ``VSS``
     - 7.58 mV (``u_slice0``)
     - 1.73 mV
     - 9.31 mV, 1.33%
     - 7.45 mV, 1.06%
     - 3%

Every rail holds the specification's 3% with more than 1.3 points to spare,
and each level also stays within its own share. The worst points on the
whole chip:

- ``VDD``: the buffer manager's logic between the two western buffer macro
  pairs, at (135.89, 74.79).
- ``VDD_SW``: the clock root buffer of ``u_slice3``, at (397.63, 242.19) on
  the die, since ``u_slice3`` gets the worst feed from the top and
  ``clkbuf_0_clk`` is each slice's worst point.
- ``VSS``: the clock root buffer of ``u_slice0``, at (74.92, 241.92). The
  summed ground drop in the slices is higher than anywhere in the top's own
  logic (8.07 mV at ``clkbuf_5_20_0_clk_regs``).

Each map shows the largest drop in every square micron of the die at 1.25
times the workload, slices included, on one colour scale from 0 (blue) to
12 mV (red), drawn along the bottom edge. Each macro is filled with the
colour of its own terminal's drop, and the worst point is ringed.

.. image:: img/ir125_vdd.png

.. image:: img/ir125_vdd_sw.png

.. image:: img/ir125_vss.png

Where the macros draw their current
-----------------------------------

The slice's drop did not rise when the bank macros went from their Liberty
power (0.385 mW each, 0.25% in ``slice-final-1``) to the stated 3 mW (0.23%
in ``slice-final-3``). The current files show why. In the slice run each bank macro's current enters the grid at its own
M4 supply pins: the vias from its M4 straps up to M5, within its outline,
carry exactly its current on both rails. It is drawn at the middle of each
pin strap and flows along the strap to the vias, most of it to the column
nearest the middle:

::

    ir_levels: fre_slice VDD_SW g_bank[0].u_bank/u_header/u_ram (fakeram7_64x256): 5.357 mA through the vias over its M4 pins, 5.357 mA drawn; terminal drop 0.872 mV
    ir_levels: fre_slice VDD_SW g_bank[0].u_bank/u_cover/u_ram via current by x from its west edge (um: mA): 0.5: 0.13, 5.9: 0.29, 11.3: 0.86, 16.6: 2.82, 22.1: 0.84, 27.5: 0.29, 32.9: 0.13

The macro column stands under the slice's M6 pins, which are the ideal
sources of the slice run, so the macros' current climbs two vias to a source
and never passes the logic's worst point at the clock root buffer, about
30 um east of the column. Their own terminals drop 0.87 to 0.92 mV against the slice's
2.02 mV. The stated SRAM power shows up one level higher, in the slice's
19.17 mW at the top (12.0 mW of it from the four macros).

The top's buffer macros behave the same way (10.83 mA for a 256x256 and
2.67 mA for a 256x32 through the vias over their M4 pins, equal to what they
draw). A slice at the top also draws its current at its own supply pins, the
36 M6 straps, but again at their middles, on the slice's vertical centre
line. From there it runs along the straps to the top's M7 vias, and more
than half of it leaves through the via column next to the centre line:

::

    ir_levels: fre_top VDD_SW u_slice0 via current by x from its west edge (um: mA): 7.2: 1.58, 18.0: 1.30, 28.8: 0.61, 39.6: 4.58, 50.4: 18.68, 61.2: 6.09, 72.0: 0.80, 82.8: 0.52, 93.6: 1.04

The sum over the vias (35.2 mA) is above the slice's 34.23 mA because some
current enters a strap through one via and leaves through another. So the
command does draw every macro's current at the macro's own supply pins, and
no ``tool:`` entry is needed. Two things follow for the figures. The top's
drop at a slice includes the drop along the slice's 0.288 um M6 straps from
the centre line to the nearest via, up to 2.4 mV at the workload on a single
strap segment (current times the strap's resistance at sign-off's 0.38 ohm
per square). The real slice spreads that current along each strap through
its own M5 vias, so the summed figure is pessimistic there. And the bank macros,
about 63% of a slice's power, stand in the slice's west column, about 31 um
from where the top run draws them.

From the bumps to a macro, the top's worst figure at a slice plus the
macro's own terminal, the drops at 1.25 times the workload are:

::

    ir_levels: VDD_SW bump to bank macro 10.210 mV, 1.459% (g_bank[1].u_bank/u_cover/u_ram)
    ir_levels: VSS bump to bank macro 8.502 mV, 1.215% (g_bank[1].u_bank/u_cover/u_ram)
    ir_levels: VDD bump to buffer macro 7.013 mV, 1.002% (u_bufmgr/u_next1/u_ram)
    ir_levels: VSS bump to buffer macro 6.273 mV, 0.896% (u_bufmgr/u_data1/u_ram)

Checks of the scripts
---------------------

``ir_activity.py`` fails when the run never turns the workload's lanes on or
when a macro is not accessed. On the ``test=registers`` run, which carries no
traffic, it stopped with:

::

    ir_activity: FAIL the run never turned the workload's lanes on (10147 cycles, 0 with lanes)

``ir_levels.py`` fails when a rail's sum is over 3% or a file it needs is
missing, for example when pointed at a folder without an ``ir`` run:

::

    ir_levels: FAIL cannot read build/ir125/activity/ir/VDD.tcl: [Errno 2] No such file or directory: 'build/ir125/activity/ir/VDD.tcl'

The release layouts
-------------------

Run ``ir-final-2`` is ``make ir125`` at 74f0c6d on the build of
``closure-4`` (the layouts of ``closure-3``). The drop step of
``closure-5``, on the same layouts rebuilt from a clean checkout, gives the
same three figures. Its
sign-off run of the top fails its own bar, whose percentages are of 0.56 V
against the 2.0% share at the workload, so the target takes it only after
``ir_ran.py`` has seen every rail judged (the closure runs' record explains
why ``closure-3`` stopped there). At 1.25 times the workload:

.. list-table::
   :header-rows: 1

   * - rail
     - top's worst
     - slice's worst
     - bump to cell (judged)
   * - ``VDD``
     - 9.80 mV at ``clkload2``
     -
     - 1.400% (9.80 mV)
   * - ``VDD_SW``
     - 9.30 mV at ``u_slice3``
     - 2.12 mV at ``clkbuf_0_clk``
     - 1.632% (11.42 mV, through ``u_slice3``)
   * - ``VSS``
     - 11.84 mV at ``clkbuf_5_2_0_clk_regs``
     - 1.80 mV at ``clkbuf_leaf_145_clk``
     - 1.692% (11.84 mV, in the top; 1.340% through a slice)

::

    ir_levels: pass VDD_SW bump to cell 11.423 mV, 1.632% at u_slice3 and clkbuf_0_clk, against 3.0%
    ir_levels: pass VSS bump to cell 11.842 mV, 1.692% at clkbuf_5_2_0_clk_regs in the top, against 3.0%
    ir_levels: pass VDD bump to cell 9.797 mV, 1.400% against 3.0%

The maps in ``runs/img`` (``ir125_vdd.png``, ``ir125_vdd_sw.png``,
``ir125_vss.png``) are from this run.

The top's VSS drop at the workload rose from 0.92% in ``top-final-8`` to
1.35% in ``closure-3``, and its worst point is now a buffer of the top's
register clock tree at (110.7, 62.6) um, not a slice. The cause of the
rise was not analysed. Up
to 74f0c6d, ``ir_levels.py`` judged ``VDD_SW`` and ``VSS`` only along the
paths through a slice, which would have passed ``VSS`` at 1.34%. It now
judges each rail at its worst cell in either level, and fails ``VSS`` when
given a 1.5% bar:

::

    ir_levels: FAIL VSS bump to cell 11.842 mV, 1.692% at clkbuf_5_2_0_clk_regs in the top, against 1.5%

Not checked
-----------

- Only sign-off's typical corner at 0.7 V was analysed. The placement runs
  used SS at 0.63 V, where Liberty's power and the supply both differ.
- Dynamic drop and current density were not judged. The current files hold
  each segment for that.
- The SRAM powers are the specification's estimates, and their current is
  spread as sign-off spreads it, from the middle of each pin strap, since the
  abstract views say nothing of where a macro draws it.
- The top run draws each slice from its centre line rather than from its
  macros and logic, as described above. No run moved the slice's current
  to its macro column to measure what that changes.
- The top's drop at a slice is one figure per slice, the terminal voltage
  that sign-off prints. The voltages of the slice's individual pin nodes in
  the top run are not in its files.
- The four slices share one activity in the slice run, so the slice's drop
  is the same in each, and each slice counts at 19.17 mW in the top.
- The activity probe ran on the RTL, not on the final netlists that sign-off
  simulates. Its enable counts match sign-off's activity files.
