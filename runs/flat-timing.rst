Flat timing of both levels
==========================

Sign-off times the top with each slice as a hardened block, read through
the slice's timing view, and times the slice alone against its port
budgets. Flat timing checks what neither run sees: the top's nets as they
arrive at the slices' first cells, and the slices' flops on the same clock
tree as the top's. ``make flat-timing`` reads both final netlists of
sign-off's own outputs, the top's SPEF and the slice's SPEF under each of
``u_slice0`` to ``u_slice3``, and times every sign-off mode of the top at SS
and FF in OpenSTA, one session a mode and corner (four threads). The inputs
here are the outputs of runs ``top-final-8`` and ``slice-final-4``. Slack
that crosses an SRAM rests on the fakeram typical-only views and is an
estimate.

Method
------

Each session reads what sign-off reads for that mode:

- The SDC files of the mode, in order, as the top's sign-off configuration
  lists them. ``flow/scripts/flat_modes.py`` takes them from there, so the
  lists cannot drift. In func and slices_off they include the budgets of
  the test inputs, which the previous flat run left out.
- The kit's SS or FF views of all three threshold voltages, and the
  fakeram views. The clock gates' pass arc loses its ``when`` condition
  (``flow/scripts/flat_libs.py``), because OpenSTA otherwise passes no edge
  through an ICG whose SE is held at 1, and the registers behind it go
  untimed in shift. The edited views are identical to the ones sign-off
  times with.
- The slice SDC's 10% derate on the slices' typical-only 64x256 macros.
  The top's SDC never names them, since the top sees the slice as a block.

The session then counts the drivers without parasitics from
``report_parasitic_annotation -report_unannotated`` and fails before any
timing if a driver with a load has none, if a driver is only partly
annotated, or if the report cannot be read.

Annotation
----------

The previous run reported 1,946 unannotated drivers. None of them has a
load, so no loaded net was ever without parasitics. The extractor writes no
net for a driver that drives nothing, and those are:

.. list-table::
   :header-rows: 1

   * - drivers
     - count
   * - dummy loads of the clock trees (``clkload*/Y``, no net), top
     - 499
   * - the same in the four slices
     - 752
   * - unused read data of the header macros in the slices (``rd_out``)
     - 592
   * - unused read data of the next-pointer macros in the top
     - 88
   * - unread inputs (``reg_addr[1:0]``, ``reg_wdata[31:19]``)
     - 15

Names matched throughout: no SPEF net went unfound, no driver was partly
annotated, and the top's nets into the slices join the slices' own nets at
the slice pins. The stray word ``true`` came from the flow's ``print-``
target, whose silent ``@true`` recipe is echoed into the library list when
make runs with ``-n``, so real runs never read it. The library list is now
written out in ``flow/flat.mk`` and no longer asks the flow. Every session
of this run reported:

::

    flat_timing: annotation func SS: 0 loaded drivers unannotated, 0 partially, 1946 without a load

With the slice's parasitics left out (``make flat-timing-bad``, see
``tests/cases/flat``) the same check stops the session:

::

    flat_timing: annotation func FF: 89736 loaded drivers unannotated, 1122 partially, 1946 without a load
    flat_timing: FAIL func FF: 90858 loaded drivers without full parasitics

Results
-------

Flat figures are the worst of all checks in the session. The hierarchical
ones are sign-off's ``setup`` and ``hold`` items of run ``top-final-8``
and, for paths inside a slice, of run ``slice-final-4``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - flat (ps)
     - flat worst path
     - top sign-off (ps)
     - slice sign-off (ps)
   * - func SS
     - setup
     - -283.3
     - ``scan_in[2]`` to ``u_slice0/in_entry[14]`` SI
     - +10.7
     - +1.5
   * - func SS
     - hold
     - +9.8
     - ``u_cplq/slice_queue[2].entry[1].rec[7]`` to ``slice_queue[3]``
     - +8.0
     - +36.9
   * - func FF
     - setup
     - -8.9
     - ``scan_in[2]`` to ``u_slice0/in_entry[14]`` SI
     - +151.6
     - +331.1
   * - func FF
     - hold
     - +3.8
     - ``u_cplq/slice_queue[2].entry[1].rec[7]`` to ``slice_queue[3]``
     - +2.3
     - +12.4
   * - slices_off SS
     - setup
     - -282.2
     - ``scan_in[2]`` to ``u_slice0/in_entry[14]`` SI
     - +10.7
     - (no such mode)
   * - slices_off SS
     - hold
     - +29.0
     - ``u_ingress/skid_data[233]`` to ``port_data[228]``
     - +29.0
     -
   * - slices_off FF
     - setup
     - -10.9
     - ``scan_in[2]`` to ``u_slice0/in_entry[14]`` SI
     - +149.2
     -
   * - slices_off FF
     - hold
     - +10.5
     - ``u_bufmgr/free_map[905]`` to ``u_ingress/port_data[126]``
     - +10.5
     -
   * - shift SS
     - setup
     - +1041.6
     - ``pwr_off_req`` to ``u_pwrctl/u_req_sync/stage1``
     - +1041.6
     - +6067.1
   * - shift SS
     - hold
     - +9.8
     - ``u_cplq/slice_queue[2].entry[1].rec[7]`` to ``slice_queue[3]``
     - +8.0
     - +36.9
   * - shift FF
     - setup
     - +1074.2
     - ``pwr_off_req`` to ``u_pwrctl/u_req_sync/stage1``
     - +1074.2
     - +6370.2
   * - shift FF
     - hold
     - +3.8
     - ``u_cplq/slice_queue[2].entry[1].rec[7]`` to ``slice_queue[3]``
     - +2.3
     - +12.4

Each session also prints the worst path of each part (top, inside a slice,
into and out of a slice). With the ``scan_in`` paths aside, the flat figures
stay close to the hierarchical ones:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - top setup, flat / sign-off (ps)
     - inside a slice, setup, flat / sign-off (ps)
     - inside a slice, hold, flat / sign-off (ps)
     - into a slice, hold (ps)
     - out of a slice, hold (ps)
   * - func SS
     - +8.4 / +10.7
     - +1.5 / +1.5
     - +36.9 / +36.9
     - +174.6
     - +40.8
   * - func FF
     - +143.9 / +151.6
     - over +200 / +331.1
     - +12.4 / +12.4
     - +64.1
     - +39.2
   * - slices_off SS
     - +8.4 / +10.7
     - +1.5
     - +36.9
     - +174.6
     - clamped
   * - slices_off FF
     - +141.9 / +149.2
     - over +200
     - +12.4
     - +64.1
     - clamped

Gaps
----

Setup in func and slices_off misses at both corners, from ``scan_in`` into
the slices. The top's net from ``wire3353`` (BUFx10, 81.6 fF) reaches
``u_slice0/hold7035/A`` with 1,681 ps of slew at SS, so that hold buffer
alone takes 978.6 ps:

::

         1   81.6   17.9   30.7  688.5 v wire3353/Y (BUFx10_ASAP7_75t_L)
         1    2.0  116.3  978.6 1667.1 v u_slice0/hold7035/Y (HB4xp67_ASAP7_75t_L)
                                -283.3   slack (VIOLATED)

At SS, 24 pins inside the slices (the first cells behind the ``scan_in``
and ``timeout_ticks`` inputs) and two in the clamps of ``u_iso2`` are over
the 320 ps slew limit. The slice view's inputs carry no slew limit, so neither the top's repair
nor its sign-off saw these nets. The next top layout gives the view's inputs
a slew limit. Until then func and slices_off fail here, and the failure is
not in doubt. The path carries no data in those modes, but it is timed in
them (the case analysis of ``scan_en`` does not switch off the check at a
scan flop's SI), against the test inputs' 100 ps budget. That budget is
also why FF now misses by 8.9 and 10.9 ps: the previous flat run
gave the test inputs no outside delay and passed FF with +91.1 ps.

The top's setup at FF is 7.7 ps worse flat (``out_ready`` to
``u_egress/out_tag[57]``). That is the port budgets' reference: the flat
session averages the clock arrival over 17,242 registers, 11,152 of them in
the slices, and picks ``u_slice1/issue_mask[220]`` at 354.9 ps, where the
hierarchical run leaves the block out and picks a top register at
347.2 ps. Every other gap is under 10 ps. Hold is 1.5 to 1.8 ps better flat
on the top, and paths inside a slice match the slice's own sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - before: setup / hold (ps)
     - after: setup / hold (ps)
   * - func SS
     - -183.3 / +9.8
     - -283.3 / +9.8
   * - func FF
     - +91.1 / +3.8
     - -8.9 / +3.8
   * - slices_off SS
     - -182.2 / +29.0
     - -282.2 / +29.0
   * - slices_off FF
     - +89.1 / +10.5
     - -10.9 / +10.5
   * - shift SS
     - +1041.6 / +29.0
     - +1041.6 / +9.8
   * - shift FF
     - +1074.2 / +10.5
     - +1074.2 / +3.8

Setup in the functional modes moved by the test input budget. Hold in shift
moved once the registers behind the scan-enabled clock gates were timed:
the stock views left them untimed.

Not run
-------

The typical corner was not timed flat. The run used the saved copies of
sign-off's outputs of ``top-final-8`` and ``slice-final-4``, not a fresh
``build/``. Recovery and removal are folded into the flat setup and hold
figures and were not compared apart. Inside a slice, setup at FF and in
shift is only bounded (no path within 200 ps of the worst), so those
columns give no exact figure.
