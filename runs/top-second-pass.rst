Second layout of the top
========================

Run ``top-final-8`` took the top from synthesis to GDS again, at 234783a
for the flow and constraints and 59fd939 and later for its ECO stage, with
the fixes for the misses of ``top-final-7``'s sign-off run. The slice was not
rebuilt: its stamps did not change, and its layout, views and sign-off are
those of ``slice-final-4``. Slack that crosses an SRAM rests on the fakeram
typical-only views and is an estimate.

What changed
------------

.. list-table::
   :header-rows: 1

   * - miss in ``top-final-7``
     - cause
     - change
   * - setup -211.0 ps at SS, ``scan_in[2]`` into ``u_slice0``
     - the slice's timing view keeps its scan arcs, so the case analysis of
       ``scan_en`` does not reach them; the functional modes gave the test
       inputs 500 ps
     - the test inputs are static in functional operation: no outside delay
       in the flow, a nominal 100 ps in sign-off's functional modes
       (``signoff/fre_top_test_ports.sdc``), 3 ns in shift
   * - hold -478 ps in shift, ``reg_clk`` to ``core_clk`` data inputs
     - shift times both clocks as one, and the ``core_clk`` tree is about
       0.5 ns later
     - no hold check from ``reg_clk`` into ``core_clk`` in shift, since no
       chain takes that way (held by the new target check ``scan clock
       changes``, which fails on ``tests/cases/scan/lockup_removed.tcl``)
       and shift loads no data input (design review, row DR-20)
   * - output hold -61.2 ps at ``scan_out[4]`` in shift
     - the chain ends on ``reg_clk`` flops, timed against ``core_clk``
     - ``scan_out[4]`` counts from ``reg_clk``
   * - crossing: chain 4 ends on ``u_regport/field_wdata[6]``, a qualified
       crossing register, which drove ``scan_out[4]``
     - the chain's last flop drives the port in functional operation
     - each top ``scan_out`` is gated by ``scan_en``
       (``flow/scripts/scan_stitch_top.tcl``)
   * - slew up to 2.63 ns on ``test_mode`` and the reset bypass gates
     - the flow's case analysis kept repair off the net
     - the placement's repair step frees ``test_mode`` (design review, row
       DR-21); the net is now driven by a buffer at the port
   * - clock slew 125.2 ps at TT on ``u_ingress/port_length[0]``
     - the tree builder clustered two flops 130 um apart on one leaf
     - registers over 50 um from their leaf buffer move to the nearest leaf
       (``flow/scripts/cts_leaves.tcl``); none was that far in this run's tree
   * - hold -3.2 ps at FF, one endpoint
     - the flow's estimate at global routing
     - an ECO stage on the routed database (below)

The clock tree step inserted 3,035 hold buffers (3,980 in ``top-final-7``)
and global routing 514, with a mean register arrival of 601 ps at SS and the
SRAM clock gates 142 to 166 ps ahead of it. Global routing's repair ended at
+39.0 ps against its 40 ps setup margin, and the router ended with no
violation.

ECO on the routed database
--------------------------

The flow's own extraction of the routed top (``5_3_fillcell.odb``) read:

::

    eco: before: worst setup -12.4 ps, 41 endpoints under 10 ps; worst hold -6.6 ps,
    1 endpoints under 0; 5 pins over their slew limit

The setup misses are the egress holding and tag registers loaded from
``out_ready``: the port's 560 ps budget, then an enable net of 62 to 64
loads behind a long-wire buffer, into registers whose clock arrives about
100 ps ahead of the mean register arrival. The hold miss is the scan link
from ``u_ingress/port_data[165]`` into ``u_cplq/punt_entry[1].rec[37]``, an
unbuffered ``QN`` to ``SI`` link into a gated subtree clocked 95 ps later,
which missed at SS, TT and FF.

The first ECO tried (``top-final-8``, first round) added 76 hold buffers and
routed the level again, since a router run in place on the routed database had
climbed to 808,968 violations at 40% of its first pass in run
``top-eco-trial-1`` on ``top-final-7``. Hold then met (+14.4 ps), but setup
fell to -61.5 ps in the flow's extraction, and a sign-off run on that layout
read -44.9 ps at SS over 31 endpoints. That database was also written after
the extraction, which drops the router's patches: sign-off's routing check
found 17,146 minimum-area markers on M2, and 7 wires were missing from the
GDS. That layout was dropped.

The ECO of this run (``flow/scripts/eco.tcl`` and ``eco_apply.tcl`` at
7cb2032, since replaced by the routed ECO of the record on the ECO routed in
place) changes
threshold voltage only, between twins of the same footprint and pins, so no
cell moves and no wire changes: cells on the failing setup paths from LVT to
SLVT, the drivers of nets over their slew limit too, and for the hold miss
the buffers of the capturing clock gate's own subtree. It kept each step
only where the next one did not undo it:

::

    eco: round 1, 44 cells to SLVT: worst setup -6.8 ps, 34 endpoints under 10 ps; worst hold -6.6 ps
    eco: slew, 5 drivers to SLVT: ... 0 pins over their slew limit
    eco: hold, 15 gated clock buffers to SLVT: worst setup -6.8 ps, 33 endpoints under 10 ps;
         worst hold 2.3 ps, 0 endpoints under 0; 0 pins over their slew limit
    eco: 65 cells to SLVT in 3 rounds

The flow's extraction reads setup about 16 ps worse than sign-off's on these
paths (-61.5 against -44.9 ps on the dropped layout); sign-off's own
figures follow.

Sign-off
--------

``signoff run signoff/fre_top.toml --record`` on this layout (the build of
7cb2032), with the slice's report of ``slice-final-4``:

::

    SIGNOFF OPEN fre_top (not signed off): 28 passed; open: electrical; not applicable:
    frozen, antenna, rebuilt, faults, record
    OPEN  electrical   18 of 19 items passed, 125 s
            fail port_buffers: 13 ports meet logic with no buffer or pad between:
            scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 8 more

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func and slices_off
     - +10.7 ps
   * - hold at FF, func
     - +2.3 ps (TT +2.5, SS +8.0)
   * - setup and hold in shift
     - +1,041.6 ps at SS, +2.3 ps at FF
   * - static drop at the workload, SRAMs at their stated power
     - VDD 0.95%, VDD_SW 1.06%, VSS 0.92% (limit 2.0%; estimates)
   * - power at TT on the workload
     - 122.8 mW, of which the macros 106.7 mW (estimate)
   * - cells placed, SLVT share
     - 38,690; 11.5% (target check)
   * - router violations, DRC
     - 0, 0

The figures were recorded in ``runs/signoff.csv`` at d0a1b61. That file now
holds those of ``closure-1``. The SRAM power adjustment read back from this
run's power report passes (``make check-sram-power``: 4.370 mW and 0.476 mW
added against 4.368 and 0.476 configured). Scan shift through all 16 chains
(17,269 flops), the four-state reset run and every target of the target check
pass on the final netlist and database.

The one open item comes from the scan_out gate: the stitch replaced each
port buffer by the gate, and repair put a buffer back on only three ports.
The next layout puts a buffer between each gate and its port, which needs
placement again.

Flat timing
-----------

``make flat-timing`` on this run's sign-off outputs and those of
``slice-final-4`` (both netlists, each slice's parasitics under its
instance):

::

    flat_timing: FAIL func SS setup -183.3 ps hold 9.8 ps
    flat_timing: PASS func FF setup 91.1 ps hold 3.8 ps
    flat_timing: FAIL slices_off SS setup -182.2 ps hold 29.0 ps
    flat_timing: PASS slices_off FF setup 89.1 ps hold 10.5 ps
    flat_timing: PASS shift SS setup 1041.6 ps hold 29.0 ps
    flat_timing: PASS shift FF setup 1074.2 ps hold 10.5 ps

The failing path at SS is ``scan_in[2]`` to ``u_slice0/in_entry[14]$_DFF_P_``
(its scan input). Until this run the script printed its slacks in seconds
as "-0.0 ps"; it now converts them, which the lines above show.

Hold passes in every mode and corner. The one failing path is a scan input
in a functional mode, and its cause is electrical: the top's nets into the
slices' ``scan_in`` and ``timeout_ticks`` pins reach the slices' first cells
with up to 1.68 ns of slew (``u_slice0/hold7035/A``, on ``scan_in[2]``),
since the slice view's input pins carry no slew limit and the top's repair
never buffered them. The top's own sign-off, which reads the view, cannot
see it. 1,946 drivers were left without parasitics in the flat session.
The flat session reads the top's own constraints and not the sign-off file
of the test input budgets, so its scan inputs have no outside delay there.
The next layout gives the slice view's inputs a slew limit.

The power-cycle bench did not run on the final netlists: they are flat, and
the bench reaches the clamp outputs and the SRAM models by hierarchical name:

::

    POWERCYCLE FAIL: /var/cache/ischia-fre/build/fre_top/results/6_final.v has no module fre_iso
