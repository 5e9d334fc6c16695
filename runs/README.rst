Runs
====

One row for each run that decided something. Up to placement, timing is
setup at SS with ideal clocks, with scan flops, clock gates, 5% derate on
cells and nets, 10% on the SRAMs and 30 ps of uncertainty. From the clock
tree on it is the flow's own figure at that stage, and for a routed level
the sign-off command's, from extracted parasitics, at SS for setup and FF
for hold. The SRAM figures rest on the fakeram abstract views, typical
only, so every slack that crosses an SRAM, and every power and drop figure,
is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``banks-1`` to ``banks-4``
     - efe61f0
     - fre_slice
     - synthesis
     - not timed
     -
     - not run
     - not run
     - not run
     - 11,432 / 18,818 / 26,343 / 33,544 cells
   * - ``slice-place-1``
     - 8784fe8
     - fre_slice
     - detailed placement
     - +41.9
     - 0
     - not run
     - not run
     - not run
     - 8,760 (48.4% of 97.6 x 192.8)
   * - ``top-place-1``
     - 8784fe8
     - fre_top
     - detailed placement
     - -127.2
     - -96,773
     - not run
     - not run
     - not run
     - die 442.8 x 341.3, band 27.8%
   * - ``top-place-2``
     - 176e236
     - fre_top
     - detailed placement
     - +25.8
     - 0
     - not run
     - not run
     - not run
     - die 442.8 x 341.3, band 27.8%
   * - ``ir-place-1``
     - a17840d
     - fre_top
     - static drop at placement
     - not timed
     -
     - not run
     - not run
     - not run
     - drop 2.64% VDD, 3.08% VDD_SW, five bumps off their net
   * - ``ir-place-2``
     - a17840d (``ir_grid_trial.tcl`` of 04a67c6)
     - fre_top
     - static drop at placement on a trial M9 grid (an analysis of a rebuilt
       copy, not a flow run)
     - not timed
     -
     - not run
     - not run
     - not run
     - drop 1.66% VDD, 1.54% VDD_SW, 1.47% VSS, every bump on a strap of
       its net
   * - ``ir-place-3``
     - 04a67c6
     - both
     - static drop at placement
     - not timed
     -
     - not run
     - not run
     - not run
     - drop 1.66% VDD, 1.54% VDD_SW, 1.47% VSS (top), 0.27% (slice)
   * - ``top-place-3``
     - 04a67c6
     - fre_top
     - detailed placement
     - +25.8
     - 0
     - not run
     - not run
     - not run
     - die 442.8 x 341.3, band 27.8%
   * - ``model-1``
     - 0aee5e7
     - slice protocol
     - Murphi models
     - not timed
     - 
     - not run
     - not run
     - not run
     - 2,508,177 and 1,222,499 states, no error
   * - ``model-rules-1``
     - 0aee5e7
     - slice protocol
     - Murphi models with one rule taken out at a time
     - not timed
     -
     - not run
     - not run
     - not run
     - a counterexample for each of the twelve rules
   * - ``sram-place-1``
     - a17840d
     - both
     - SRAM pin slack at placement
     - slice addr_in +75.2 (SS)
     - 
     - not run
     - not run
     - not run
     - hold at FF -17.2 ps on slice wd_in, ideal clocks
   * - ``slice-cts-1``
     - 8784fe8
     - fre_slice
     - clock tree, stopped in hold repair (RSZ-0060)
     - +0.9 (both corners)
     - 
     - -46.5 ps after 4,303 buffers
     - not run
     - not run
     - SRAM offset 80 ps
   * - ``slice-cts-2``
     - 810c4f6
     - fre_slice
     - clock tree, stopped in hold repair (RSZ-0060)
     - -10.3 (both corners)
     - 
     - +13.9 ps against a 15 ps margin, 4,304 buffers
     - not run
     - not run
     - SRAM offset 180 ps, gates on the root net
   * - ``slice-cts-2-repair``
     - 810c4f6 (scratch session)
     - fre_slice
     - clock tree repair of ``slice-cts-2`` again with a 40% buffer limit
     - -10.3 (both corners)
     - -22.6
     - +15.0 ps, 4,332 buffers
     - not run
     - not run
     - SRAM offset 180 ps, gates on the root net
   * - ``gate-probe-1``
     - none (kit Liberty only)
     - cells
     - one-cell delay probe in OpenSTA
     - not timed
     -
     - not run
     - not run
     - not run
     - ``ICGx1`` 134 ps, ``ICGx4`` 57 ps at SS into 30 fF
   * - ``cts2-a140``, ``-b100``, ``-c140``
     - 1229eff (scratch hooks)
     - fre_slice
     - clock tree, all three complete
     - +0.4
     - 
     - +15.0 ps; 595, 1,010 and 1,018 hold buffers
     - not run
     - not run
     - ICGx4 on the SRAM clocks; tap and HB cells varied
   * - ``slice-cts-3``
     - c050b67
     - fre_slice
     - clock tree
     - +0.4
     - 
     - +15.0 ps, 595 hold buffers
     - not run
     - not run
     - no scan chains yet
   * - ``slice-route-1``
     - c050b67
     - fre_slice
     - global routing, stopped
     - 
     - 
     - 
     - about 14,900 congested cells in the last report; stopped after 30
       extra iterations and 23 of a second round
     - not run
     - macros in facing pairs across a channel
   * - ``fp2-column``
     - c050b67 (scratch macro script)
     - fre_slice
     - global routing, no repair
     - +64.9 (placed)
     - 0
     - not run
     - 0
     - not run
     - macros in one west column, 298,438 um of wire
   * - ``slice-final-1``
     - 013dd81
     - fre_slice
     - GDS, sign-off FAIL
     - -46.9
     - -739.6
     - +12.0 ps (removal in shift -61.3 ps)
     - 0
     - 0
     - 21,879 cells, 50.0%
   * - ``slice-final-3``
     - 15dfb03, signed off at 2b3dd91
     - fre_slice
     - GDS, SIGNOFF PASS
     - +1.5
     - 0
     - +12.4 ps
     - 0
     - 0
     - 21,952 cells, 50.1%, drop 0.23%
   * - ``top-cts-1``
     - c050b67
     - fre_top
     - clock tree, stopped
     - not reached
     -
     - not reached
     - not run
     - not run
     - slice clock pins at 7 to 11 ns (view from the placed slice)
   * - ``top-cts-2``
     - 2b3dd91
     - fre_top
     - clock tree, stopped
     - -190.0 (flow)
     - -25,460
     - 4,503 endpoints before repair
     - not run
     - not run
     - scan_en into reg_clk flops and the slice rst_n view arc
   * - ``slice-final-4``
     - 795a87b
     - fre_slice
     - GDS, SIGNOFF PASS
     - +1.5
     - 0
     - +12.4 ps
     - 0
     - 0
     - same figures and views as ``slice-final-3``
   * - ``top-cts-3``
     - 4d9d2cd
     - fre_top
     - clock tree, stopped
     - -90 (flow)
     - 
     - not reached
     - not run
     - not run
     - ``out_ready`` into the SRAM gate enables
   * - ``top-final-6``
     - 61ee455
     - fre_top
     - global routing, stopped
     - -98.7 (flow)
     - -42,263
     - 
     - 0 after about fifteen iterations
     - not run
     - ``out_ready`` into the egress clock gates
   * - ``top-final-7``
     - a59397d
     - fre_top
     - GDS, first sign-off run (misses in ``signoff/pending``)
     - +39.0 (flow, global routing)
     - 0
     - +15.0 ps (flow); 3,980 and 386 hold buffers
     - 0
     - 0 (router)
     - die 442.8 x 341.3
   * - ``top-eco-trial-1``
     - before de46c8a (first ECO script, routed in place)
     - fre_top
     - ECO on the routed database of ``top-final-7``, detailed route in
       place stopped
     - not timed
     -
     - -3.2 ps before the ECO (flow); 107 hold buffers and one slew buffer
       added
     -
     - 808,968 router violations at 40% of the first pass
     -
   * - ``top-final-8``
     - 7cb2032
     - fre_top
     - GDS, SIGNOFF OPEN (28 passed, ``electrical`` open on ``port_buffers``)
     - +10.7 (sign-off, SS)
     - 0
     - +2.3 ps (sign-off, FF); 3,035 and 514 hold buffers
     - 0
     - 0 (router and sign-off)
     - die 442.8 x 341.3, 38,690 cells, drop 0.95 / 1.06 / 0.92%
   * - ``top-facing-1``
     - 5ce1207 (``macros_top.tcl`` of d759172)
     - fre_top
     - global route, buffer macros MY MY | R0 R0
     - +35.0 (flow, SS; -17.4 for ``top-final-8`` at that stage)
     - 0
     - +15.0 ps (flow)
     - 0 after 3 extra iterations (12 for ``top-final-8``)
     - not run
     - 568,390 um of global route wire (682,035 for ``top-final-8``)
   * - ``flat-8``
     - 9bbc5cd (flat timing of c924442)
     - both, flat
     - flat timing on ``top-final-8`` and ``slice-final-4``
     - -283.3 func SS, -8.9 func FF; shift +1041.6
     -
     - +3.8 ps (func FF)
     -
     -
     - 0 loaded drivers without parasitics
   * - ``power-cycle-8``
     - c924442
     - both, netlists
     - power-cycle simulation on the final netlists of ``top-final-8`` and
       ``slice-final-4``
     - passes (691 fragments, 161 punted for power)
     -
     -
     -
     -
     - UPF read-back: 336 slice outputs buffered ahead of their clamp
   * - ``top-eco-1``
     - 0cb2468 (ECO scripts as committed after it)
     - fre_top
     - ECO on the routed database of ``top-final-8``, routed in place
     - +29.4 (sign-off, SS)
     - 0
     - +12.3 ps (sign-off, FF), 7 cells added, 50 swapped to SLVT
     - 0
     - 0 (router)
     - SLVT 11.5%; finish and GDS not run
   * - ``top-clamps-1``, ``top-clamps-2``
     - e8ce0bf
     - fre_top
     - from ``closure-1``'s global placement with the clamps moved under
       their slice pins: clock tree repair stopped (ODB-0373), then
       placement repair stopped (RSZ-3006)
     - -227.3 at the start of the tree's repair
     -
     - not run
     - not run
     - not run
     - clamp placement taken out of the flow again
   * - ``top-clamps-3``
     - aca05b4
     - fre_top
     - from ``closure-1``'s pin placement with the clamps fixed under their
       slice pins before global placement: detailed route, sign-off of
       slack, electrical, clocks and constrained before the ECO
     - -7.3 (sign-off, SS, before the ECO); +15.8 at global route (flow)
     - -39.3
     - -2.4 ps (sign-off, FF, before the ECO); 3,827 hold buffers at the tree
     - 0 after 3 extra iterations
     - 0 (router)
     - no slew, clock slew or port budget miss; its ECO finished after the
       record was first written (0 routing violations, +3.6 ps setup and
       +11.7 ps hold at FF in the flow's extraction), finish not run
   * - ``top-eco-2``
     - d287a5b
     - fre_top
     - ECO routed in place on ``closure-1``'s routed top, finish and GDS
     - +24.8 (sign-off, SS)
     - 0
     - +12.1 ps (sign-off, FF), 26 hold cells added
     - 0
     - 0 (router)
     - electrical and clocks stay open as in ``closure-1``
   * - ``ir-final-1``
     - 5ce1207 (scripts and configurations of 61060b8)
     - both
     - static drop at 1.25 times the workload on ``top-final-8`` and
       ``slice-final-4`` (sign-off's ir check)
     - not timed
     -
     -
     -
     -
     - bump to cell 1.19% VDD, 1.62% VDD_SW, 1.33% VSS (estimates)

   * - ``closure-1``
     - c924442
     - fre_slice
     - ``make signoff`` from a clean checkout: GDS, SIGNOFF PASS (28)
     - +22.6 (sign-off, SS)
     - 0
     - +13.4 ps (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - die 97.6 x 192.8, 21,956 cells, drop 0.24%
   * - ``closure-1``
     - c924442
     - fre_top
     - ``make signoff`` from a clean checkout: GDS, SIGNOFF FAIL (26 passed;
       clocks, electrical, constrained)
     - +25.0 (sign-off, SS)
     - 0
     - +7.4 ps (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - die 442.8 x 341.3, 37,863 cells, drop 1.07 / 1.06 / 1.39%; flat timing,
       power cycle and hand-off pass

   * - ``closure-2``
     - 479673e
     - both
     - ``make signoff`` on ``closure-1``'s build: slice SIGNOFF PASS again;
       the top stopped in placement repair (an unset variable)
     - not timed
     -
     -
     -
     -
     - stopped after 399 s of the top's layout
   * - ``closure-3``
     - 2d40ffe
     - fre_slice
     - ``make signoff`` from a clean checkout: GDS, SIGNOFF PASS (28)
     - +22.6 (sign-off, SS)
     - 0
     - +13.4 ps (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - die 97.6 x 192.8, 21,805 cells, drop 0.24% (estimate)
   * - ``closure-3``
     - 2d40ffe
     - fre_top
     - ``make signoff`` from a clean checkout: GDS with the ECO routed in
       place, SIGNOFF PASS (29); 12 of 13 steps pass, ``drop_125`` failed
       on its make target (the scaled run's own bar)
     - +3.0 (sign-off, SS)
     - 0
     - +11.7 ps (sign-off, FF), 42 cells added by the ECO
     - 0 after 3 extra iterations
     - 0 (router and sign-off)
     - die 442.8 x 341.3, 38,141 cells, drop 1.12 / 1.06 / 1.35% (estimates)
   * - ``closure-4``
     - c99ede3
     - both
     - ``make signoff`` on ``closure-3``'s build, every layout stage up to
       date by its stamp: SIGNOFF PASS at both levels, 13 of 13 steps pass
     - +22.6 slice, +3.0 top (sign-off, SS)
     - 0
     - +13.4 slice, +11.7 top (sign-off, FF)
     - as ``closure-3``
     - 0 (sign-off)
     - figures as ``closure-3``; the release build until ``closure-5``
   * - ``release-2``
     - c99ede3
     - both
     - ``signoff run --release`` on the build of ``closure-4``
     - as ``closure-3``
     -
     -
     -
     -
     - slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks);
       release 1.0 until ``release-3``
   * - ``ir-final-2``
     - 74f0c6d
     - both
     - ``make ir125`` on the build of ``closure-4``, each rail judged at its
       worst cell in either level
     - not timed
     -
     -
     -
     -
     - bump to cell 1.40% VDD, 1.63% VDD_SW, 1.69% VSS (estimates)
   * - ``closure-5``
     - e0b1da6
     - both
     - ``make signoff`` from a clean checkout: GDS of both levels with the
       top's ECO routed in place, SIGNOFF PASS at both levels, 13 of 13
       steps pass
     - +22.6 slice, +3.0 top (sign-off, SS)
     - 0
     - +13.4 slice, +11.7 top (sign-off, FF)
     - 0 after 3 extra iterations (top)
     - 0 (router and sign-off)
     - layouts and figures as ``closure-3``; drop at 1.25 times 1.40 /
       1.63 / 1.69% (estimates); the release build
   * - ``release-3``
     - e0b1da6
     - both
     - ``signoff run --release`` on the build of ``closure-5``
     - as ``closure-5``
     -
     -
     -
     -
     - slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks):
       release 1.0
   * - ``release-1``
     - 2d40ffe
     - both
     - ``signoff run --release`` on the build of ``closure-3``
     - as ``closure-3``
     -
     -
     -
     -
     - slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); not
       the release, since ``closure-3`` failed ``drop_125``
   * - ``capture-1``
     - 7703c45
     - both
     - ``signoff run --only timing,crossings`` and flat timing on the build
       of ``closure-5``, capture added as a mode
     - capture +6,058.4 slice, +1,064.5 top (SS)
     -
     - capture +13.4 slice, +11.7 top (FF)
     -
     -
     - every check run passes; other modes as ``closure-5``
   * - ``capture-2``
     - 8d683d1
     - both
     - whole ``signoff run --record`` of each level on the build of
       ``closure-5``, capture among the modes
     - +22.6 slice, +3.0 top (SS); capture as ``capture-1``
     -
     - +13.4 slice, +11.7 top (FF)
     -
     - 0 (sign-off)
     - SIGNOFF PASS at both levels (28 and 29 checks); ``runs/signoff.csv``
       renewed
   * - ``atpg-blackbox-1``
     - c054575 (``ATPG_SRAM=blackbox``)
     - both
     - stuck-at ATPG on the final netlists of ``closure-5``, SRAMs as
       black boxes
     - not timed
     -
     -
     -
     -
     - test coverage 93.46% slice, 91.90% top (listed), below 95%
   * - ``atpg-bound-1``
     - c054575 (``ATPG_SRAM=bound``)
     - both
     - as ``atpg-blackbox-1``, every SRAM output bit 1 or X at will
     - not timed
     -
     -
     -
     -
     - bound of any memory model under the kit's SRAM model: 97.00% slice,
       95.72% top
   * - ``atpg-memory-1``
     - c054575 (``ATPG_SRAM=model``)
     - both
     - as ``atpg-blackbox-1`` with the memory model of the last two shift
       edges
     - not timed
     -
     -
     -
     -
     - 97.00% slice, 95.72% top (listed); 96.22% and 95.04% collapsed
   * - ``bypass-trial-1``
     - 07f2667 (branch ``bypass-trial``)
     - both
     - trial of an SRAM bypass in test mode and the clamp override from
       ``scan_en``: slice to GDS, top to detailed routing, its ECO stopped
       (FLW-0924)
     - -9.6 slice (sign-off slack, SS); top +17.1 before the ECO
     - -12.7 slice
     - +12.8 slice (FF); top -7.6 before the ECO
     -
     - top ECO 213 routing violations
     - slice test coverage 95.26% listed, 93.17% collapsed with black-box
       SRAMs; not adopted
   * - ``dft-1``
     - c054575
     - both
     - the release's test steps on the build of ``closure-5``: ATPG with
       its self-test, pattern checks and their bad inputs, hand-off and
       read-back
     - not timed
     -
     -
     -
     -
     - test coverage 97.00% slice, 95.72% top; pattern checks and bad
       inputs pass
   * - ``four-state-1``
     - 5880bd2
     - fre_top
     - ``make patcheck-top-four-state`` on the first 64 patterns of
       ``dft-1`` in Icarus, on the build of ``closure-5``
     - not timed
     -
     -
     -
     -
     - PASS: 0 of 1,175,588 known bits differ, none unknown (4,050 s)
   * - ``closure-6``
     - 5880bd2
     - both
     - ``make signoff`` from a clean checkout with the test steps of
       release 1.1: SIGNOFF PASS at both levels, 18 of 18 steps pass
     - +22.6 slice, +3.0 top (sign-off, SS)
     - 0
     - +13.4 slice, +11.7 top (sign-off, FF, every mode)
     - 0 after 3 extra iterations (top)
     - 0 (router and sign-off)
     - layouts, figures and pattern files as ``closure-5`` and ``dft-1``;
       test coverage 97.00% slice, 95.72% top; the release 1.1 build
   * - ``release-4``
     - 5880bd2
     - both
     - ``signoff run --release`` on the build of ``closure-6``
     - as ``closure-6``
     -
     -
     -
     -
     - slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks):
       release 1.1
   * - ``order-probe-1``
     - c12d505
     - both (RTL)
     - pressure order probed in a scratch copy of the testbench, outside
       the project
     -
     -
     -
     -
     -
     - a younger slot went before an older one across banks whose sweep
       pointers had drifted (170 of 448 arranged cases), and for a slot of
       age 7 behind the pointer when pressure began (23 of 150 random)
   * - ``slice-final-4``
     - c12d505
     - fre_slice
     - GDS; sign-off without the bench's new cases
     - met (timing repair +48.5 at global routing)
     -
     - met
     - 0
     - 0
     - slews over 0.32 ns on 4 to 15 pins, behind two gate clones;
       not kept
   * - ``slice-final-5``
     - 99fa6f2
     - fre_slice
     - GDS; slack and electrical checks of sign-off
     - -13.7 (sign-off, SS), 17 endpoints
     -
     - met
     - 0
     - 0
     - no gate clones: slews met, setup missed; not kept
   * - ``order-probe-2``
     - 99fa6f2
     - both (RTL)
     - the probe again, and pointers held during pressure
     -
     -
     -
     -
     -
     - 0 breaks in the first probe's 1,375 cases; breaks with a record
       register held 512 cycles or more (235 of 770), many small older
       slots in one bank (44 of 480), and a pointer held in the last cycle
       before pressure (15 of 704)
   * - ``closure-7``
     - 94627d9 (layout), 9a30b77 (checks)
     - fre_slice; fre_top stopped
     - slice: GDS, SIGNOFF PASS (28 checks), target check, ATPG and
       pattern check; top: ECO stopped with 201 routing violations
     - +9.3 slice (sign-off, SS)
     - 0
     - +9.7 slice (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - slice test coverage 97.17% (96.46% collapsed), 2,977 patterns;
       top not signed off
   * - ``eco-route-1``
     - 1369827
     - fre_top
     - ``closure-7``'s top ECO again, routed in new sessions; GDS; sign-off
       without ``--record``
     - +26.9 (sign-off, SS)
     -
     - +2.0 (sign-off, FF)
     - 0
     - 0 (router, after a second session: 314, 148, 147, 5, 0)
     - 29 of 30 sign-off checks pass, the record check fails against
       release 1.1's figures; not kept (the sweep changed again)
   * - ``closure-8``
     - 2f054a8 (layout, ECO stage of ad23c7a), ad23c7a (checks)
     - both
     - GDS of both levels, SIGNOFF PASS (slice 28 checks, top 29), the
       project's own checks
     - +3.2 slice, +26.0 top (sign-off, SS)
     - 0
     - +9.5 slice, +9.6 top (sign-off, FF)
     - 0
     - 0 (router and sign-off); top ECO routed in its second session
     - test coverage 97.10% slice, 95.78% top; every step of ``make
       signoff`` passes, run as its make target on one build, not as one
       whole run
   * - ``closure-9``
     - 990bb95 (RTL), af5dac4 (layouts), d71295b (slice sign-off),
       a9a04de (top sign-off and checks)
     - both
     - GDS of both levels with the shared pressure threshold, a slice ECO,
       SIGNOFF PASS (slice 28 checks, top 29), the project's own checks
     - +25.1 slice, +25.0 top (sign-off, SS); the slice's first sign-off
       -3.4, before its ECO
     - 0
     - +12.6 slice, +11.5 top (sign-off, FF)
     - 0
     - 0 (router and sign-off); top ECO routed in its second session
     - test coverage 97.19% slice, 95.78% top; every step of ``make
       signoff`` passes, run as its make target on one build, not as one
       whole run; top mutant 22 survives

Records
-------

- First synthesis and the bank count: cell counts and the choice of
  ``BANKS``
- Trial placement of both levels: the placed floorplans and the top's long
  path
- Static drop and SRAM hold at placement: the bump map, the M9 strap change,
  and the SRAM hold estimate that sizes the clock offset
- Testbench, mutants and coverage: scores, surviving mutants and gaps
- Protocol models: the Murphi runs and their rule checks
- Clock tree trial of the slice: both clock tree runs, the arrival fix in
  the hook and why the 180 ps offset did not converge
- Slice clock tree and floorplan: the larger SRAM clock gate, the HB delay
  cells and the one-column macro floorplan
- First full pass of the slice: the first sign-off run's misses, their
  fixes and the passing run
- First full pass of the top: the clock tree tries, the two RTL changes
  they called for, and the routed top
- Second layout of the top: the fixes for the first sign-off's misses, the
  two ECOs on the routed top and why the first was dropped, the sign-off run
  and flat timing
- Buffer macros facing the datapath: both macro arrangements of the top at
  placement and global route, with pictures
- Flat timing: the annotation check, the sign-off SDC lists and the flat
  against the hierarchical slacks of ``top-final-8``
- Test sign-off: capture timing, stuck-at coverage with black boxes, the
  memory model's bound and the model, the bypass trial, and run ``dft-1``
- Power-cycle simulation: the bench on the RTL and every netlist, its bad
  inputs, and the clamp buffers that its UPF read-back found
- ECO on the routed top, routed in place: why the router climbed to
  808,968 violations, and the stage that adds, sizes and routes in place
- Closure run 1: the first whole ``make signoff`` from a clean checkout,
  its verdicts and the fixes for its misses
- Closure runs 3 and 4: SIGNOFF PASS at both levels, the top's ECO, flat
  against sign-off timing, the drop target's fault, and the release runs
- Closure run 5: every check passing from a clean checkout, the release
  run on its build, and what limits the top's setup margin
- Closure run 6: release 1.1 from a clean checkout, the 18 steps with the
  test steps among them, and the release run on its build
- Closure run 7: the slice laid out and signed off after the sweep's
  pressure-order mend, its two trials, and the top's ECO that stopped on
  routing violations
- Closure run 8: both levels after the sweep's pass-end change, the cause
  of ``closure-7``'s ECO routing violations and the ECO's route in
  sessions of its own
- Closure run 9: both levels with the pressure threshold shared by all
  banks, the proof and testbench cases, the slice's ECO and the stamps of
  the stages that read the slice's views
- Static drop at 1.25 times the peak workload: the workload's activity,
  both levels' drop and their sum along each rail, where the macros draw
  their current

``make pictures`` draws ``img/fre_slice_final.png`` and
``img/fre_top_final.png`` from the routed databases
(``flow/scripts/picture.py``), and ``make ir125`` draws the ``ir125_``
maps. The layout pictures come from ``closure-9``. The ``ir125_`` maps
come from ``closure-5`` (``make ir125`` on the build of ``closure-6`` drew
the same files again), as their record says; the maps of ``closure-8``
and ``closure-9`` stayed in their builds. ``fre_slice_place.png`` and
``fre_top_place.png`` came from the placed databases of ``slice-place-1``
and ``top-place-3``, and the ``fre_top_macros_`` ones from the two macro
arrangements (their record).
