Runs
====

Every run that decided something, in order. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, the specification's uncertainties, scan flops
and clock gates in, and ideal clocks before the clock tree. Hold is at the fast
corner. Figures that rest on the macros' typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - r01 first synthesis, ALIGN_DEPTH 6, 8, 10
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 40,673 / 42,605 / 44,841
     - 6,109 / 6,604 / 7,108
   * - r02 placement, depth 8
     - detailed placement
     - +4.3
     - 0
     - +19.1
     - not routed
     - not routed
     - 43,286
     - 7,906
   * - r03 placement, depth 10, registered events
     - detailed placement
     - -3.9
     - -3.9
     - +19.4
     - not routed
     - not routed
     - 45,458
     - 8,525
   * - r06 clock trees, own trunks, placement parasitics
     - clock tree and repair
     - +3.5
     - 
     - +4.7 (FF), +27.9 (SS)
     - not routed
     - not routed
     - 55,164
     - 
   * - r07 routing, hold ECO with a full reroute, GDS
     - GDS
     - +101.7 (own), +2.8 (signoff)
     - 0
     - -10.9 (own), -0.5 (signoff)
     - 0
     - 0 router markers
     - 52,997
     - 9,474
   * - r08 slew and hold fix, whole sign-off run
     - GDS, signoff
     - +2.8 (signoff)
     - 0
     - +3.0 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 53,161
     - 9,492
   * - r09 slew at SS in the fix stage, sign-off run
     - GDS, SIGNOFF PASS
     - +1.9 (signoff)
     - 0
     - +2.7 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 53,183
     - 9,494

   * - r10 r09 rebuilt by ``make signoff`` from a clean checkout (2afa1a8)
     - GDS, SIGNOFF PASS
     - +1.9 (signoff)
     - 0
     - +2.7 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 53,183
     - 9,494
   * - r11 hold ECO and fix on extracted wires, setup repair, sign-off run
     - GDS, SIGNOFF PASS
     - +20.5 (signoff)
     - 0
     - +4.7 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 52,040
     - 9,377
   * - r12 clock tree attempts and scan chain order on r11's placement,
       ECO sessions on r11's routed database
     - clock tree and global route (own reports)
     - +1.4 (tree stage), -0.4 (global route)
     - 
     - +4.1 (tree stage, shift FF)
     - 0
     - not routed
     - 54,930 after the tree stage
     - 
   * - r13 release run: new trees, chains by domain, ECO on estimated wires,
       configuration loaded at odd edges
     - GDS; SIGNOFF FAIL (gatesim, crossings), then SIGNOFF PASS with --release at 17fdd3d
     - +32.8 (signoff)
     - 0
     - +4.7 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 51,132
     - 9,288
   * - r14 release run: one clean make signoff of 3c45277, hand-off Liberty
       measured at the ports
     - GDS, hand-off views; SIGNOFF PASS, own checks 17 of 17
     - +31.9 (signoff)
     - 0
     - +3.1 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 51,251
     - 9,300
   * - r15 clean make signoff of a1cb6b4, fix stage routing every net
       again
     - GDS; hold failed after the fix route, sign-off run spoiled
     - +33.0 (flow)
     - 0
     - -4.5 (flow, FF, 29 endpoints)
     - 0
     - 0 router markers
     - 51,173
     - 9,292
   * - r16 release run: one clean make signoff of f835597, fix stage routing
       beside the kept wires with its retry
     - GDS, hand-off views; SIGNOFF PASS, own checks 19 of 19
     - +32.8 (signoff)
     - 0
     - +4.7 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 51,132
     - 9,288
   * - r17 release run: one clean make signoff of f42b5cf, fix stage routing
       the tile edge nets with the repaired ones
     - GDS, hand-off views; SIGNOFF PASS, own checks 19 of 19
     - +32.6 (signoff)
     - 0
     - +2.8 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 51,132
     - 9,288
   * - r18 release candidate: one clean make signoff of 7cfa450 (no
       optimize_mirroring, trim stage); r18b the same to the GDS, identical
     - GDS, hand-off views; SIGNOFF FAIL (slack: output hold in shift at FF),
       own checks 20 of 21
     - +32.5 (signoff)
     - 0
     - -1.7 (signoff, shift FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 51,185
     - 9,294
   * - r19 release run: one clean make signoff, flow of 53d5ff4 (owed-burst
       limit, aclk copy of rst_phy_n, aclk stand-ins), sign-off and own
       checks at 695256f
     - GDS, hand-off views; SIGNOFF PASS, own checks 22 of 22
     - +26.3 (signoff)
     - 0
     - +5.5 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 50,886
     - 9,265
   * - r20 release run: make handoff of bbf69f0 (aclk record of
       rst_phy_n) in a fresh clone, then make signoff at f5d5b80, which
       changes tests and documents only
     - GDS, hand-off views; SIGNOFF PASS, own checks 21 of 22 (divider-phase-netlist-bad
       stopped at its 900 s time-out, passed alone at 5d4da8f in 1,482 s)
     - +45.6 (signoff)
     - 0
     - +5.4 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 50,781
     - 9,277
   * - r21 make signoff at 078079b in r20's clone, every stage up to date
     - hand-off views; SIGNOFF PASS, own checks 22 of 22
     - +45.6 (signoff)
     - 0
     - +5.4 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 50,781
     - 9,277
   * - r23 release run: make signoff of the counter handshake repair in a
       fresh clone, stages from 8d11dff, stopped at the session end in the
       ECO stage and continued at ecd98b3; sign-off and own checks at
       21142b9, which lists the new chain-end crossing
     - GDS, hand-off views; SIGNOFF PASS, own checks 24 of 24
     - +37.9 (signoff)
     - 0
     - +5.1 (signoff)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 50,857
     - 9,264

Records:

* ``r01_first_synthesis.rst``
* ``r02_place_depth8.rst``
* ``r03_place_depth10.rst``
* ``r04_bench_and_mutants.rst``
* ``r05_divider_power_up.rst``
* ``r06_clock_tree.rst``
* ``r07_route_eco.rst``
* ``r08_signoff.rst``
* ``r09_signoff.rst``
* ``r10_clean_run.rst``
* ``r11_eco_on_wires.rst``
* ``r12_clock_offsets.rst``
* ``r12_eco_wires.rst``
* ``r12_hold_classes.rst``
* ``r12_handoff_views.rst``
* ``r13_release.rst``
* ``r14_handoff_liberty.rst``
* ``r14_release.rst``
* ``r15_fix_route.rst``
* ``r15_mutant_tests.rst``
* ``r16_release.rst``
* ``r17_tile_edge.rst``
* ``r17_release.rst``
* ``r18_trim.rst``
* ``r18_tree_offsets.rst``
* ``r18_repeatability.rst``
* ``r18_release.rst``
* ``r19_release.rst``
* ``r20_release.rst``
* ``r21_signoff.rst``
* ``r23_release.rst``
