====
Runs
====

One row per run of the flow. Timing is at SS with the functional
constraints. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - fcf55ef
     - synthesis, three bank counts
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,711 cells, 9,632 macros (six banks)
     - r01_first_synthesis.rst
   * - r02
     - 740b42d
     - detailed placement, ideal clocks
     - +6.2
     - 0
     - -22.5 (FF, before the tree)
     - 0 (trial global route)
     - \-
     - 9,033 cells, 9,831 macros, 49.6%
     - r02_trial_placement.rst
   * - r03
     - c8de06e
     - detailed routing, first iteration
     - -209.8 (global route)
     - -89,499
     - -8.1, FF -22.6 (global route)
     - 0
     - 17,451 after the first router pass
     - 9,697 cells, 9,831 macros, 52.9%
     - r03_first_full_pass.rst
   * - r04
     - 6f3a77a (RTL c8de06e)
     - global route with repair; detailed routing stopped
     - -29.2 (global route)
     - -120.5
     - +14.9, FF +1.5 (global route)
     - 0
     - 13,281 after the first router pass
     - 9,802 cells, 213 taps, 9,831 macros, 53.2%
     - r04_repair_at_global_route.rst
   * - r05
     - 77e233c, fill 67ad84a
     - GDS and a whole sign-off run (SIGNOFF FAIL, 21 checks passed)
     - -29.2 (sign-off, SS)
     - -31.1
     - func +1.4 (FF), shift -73.2 (SS)
     - 0
     - 0 router markers; 998 of M5.W.3 in the sampled deck windows
     - 9,440 cells, 215 taps, 9,831 macros, 50.6%
     - r05_frozen_pass.rst
   * - r06
     - e8fcc5a
     - GDS and a whole sign-off run (SIGNOFF FAIL, 22 checks passed)
     - +0.6 (sign-off, SS)
     - 0
     - func -6.1 (FF), shift -44.3 (SS)
     - 0
     - 0
     - 9,415 cells, 215 taps, 9,831 macros, 50.6%
     - r06_flow_fixes.rst
   * - t07a
     - 45e3f4e
     - tree stage and its repair on r06's placement (trial)
     - +4.3 (after the tree)
     - 0
     - +14.8, FF +9.8
     - \-
     - \-
     - worst leaf slew 120.4 to 34.9 ps (SS, placement wires)
     - t07_clock_slew.rst
   * - t07b
     - 3092193 (r06 database)
     - repair_design on r06's extracted wires (probe)
     - \-
     - \-
     - \-
     - \-
     - \-
     - slew violations 51 to 19, all on scan_en
     - t07_data_slew.rst
   * - t07d
     - dfcd72d
     - scan enable tree on r06's placement, to global route (trial)
     - +0.5 (global route)
     - 0
     - +11.6, FF +10.0; shift +11.6, FF +10.0
     - 0
     - \-
     - 70,987 cells, 9,476 um2, 50.7%
     - t07_scan_enable.rst
   * - t07e
     - 2424468; ir5 4e86f1a
     - floorplan trials ir1 to ir5, detailed placement
     - +17.3 to +20.9 (detailed placement)
     - 0
     - \-
     - \-
     - \-
     - own IR map, VSS 4.44% (r06) to 3.14% (ir4) on sign-off's count
     - t07_ir_floorplan.rst
   * - t07f
     - 8625741
     - ECO on r06's routed database; incremental route stopped at 643 markers
     - +3.0 (before the route)
     - 0
     - +13.9, FF +6.4 (before the route)
     - \-
     - 643 after five passes
     - 418 + 28 cells changed
     - t07_eco.rst
   * - r07
     - 87e8ff8
     - global route with repair in both modes; stopped
     - -63.6 (global route)
     - -231.6
     - +22.1, FF +10.0; shift +22.1, FF +9.8
     - 0
     - \-
     - 70,173 cells, 9,402 um2, 50.5%
     - r07_ir_floorplan_pass.rst
   * - r08
     - 4e86f1a to 6fa67f3
     - GDS, views and a whole sign-off run (SIGNOFF FAIL, 23 checks passed)
     - -0.2 (sign-off, SS)
     - -0.2
     - func -7.0 (FF), shift -7.0 (FF), SI pins
     - 0
     - 0
     - 9,329 cells, 215 taps, 9,831 macros, 50.3%
     - r08_closure_pass.rst
   * - t09
     - 9e07992
     - tree-stage port balance and IR grid trials on r08's databases
     - \-
     - \-
     - \-
     - \-
     - \-
     - one buffer after the ingress gate
     - t09_closure.rst
   * - r09
     - 9e07992
     - clean clone, uninterrupted ``make signoff`` (SIGNOFF FAIL, 24 checks passed)
     - -15.4 (sign-off, SS)
     - -18.0
     - func -8.6 (FF), shift -8.6 (FF), descriptor inputs
     - 0
     - 0
     - 9,324 cells, 9,831 macros, 50.3%
     - r09_closure_pass.rst
   * - r10
     - 4d06b80
     - clean clone, ``make signoff``; stopped in the ECO's second round, whose incremental route stopped twice on DRT-1231 (no verdict)
     - +4.7 (flow, after the first ECO round)
     - 0
     - -4.0 (FF, flow, three endpoints)
     - 0
     - 0 after round 1; 589 and 350 in round 2, whose third attempt the session's end cut
     - \-
     - this table
   * - r11
     - bd02e7e
     - clean clone, uninterrupted ``make signoff`` (SIGNOFF FAIL, 25 checks passed)
     - +4.7 (sign-off, SS)
     - 0
     - func -7.3 (FF), shift -7.3 (FF), one SI pin
     - 0
     - 0
     - 9,495 cells, 9,831 macros, 50.8%
     - r11_closure_pass.rst
   * - r12
     - dadcc63 (stages to the ECO from r11)
     - r11's build folder through the flavour stage to sign-off (SIGNOFF OPEN, 26 checks passed)
     - +4.7 (sign-off, SS)
     - 0
     - +1.1 (FF), +12.7 (TT)
     - 0
     - 0
     - 9,495 cells, 9,831 macros, 50.8%
     - r12_vt_hold.rst
   * - r13
     - cf0969a (release 1.0)
     - clean clone, uninterrupted ``make signoff`` (SIGNOFF OPEN, 26 checks passed; open: ir)
     - +4.7 (sign-off, SS)
     - 0
     - +1.1 (FF), +12.7 (TT)
     - 0
     - 0
     - 9,495 cells, 9,831 macros, 50.8%
     - r13_release.rst
   * - t10
     - e878b5c
     - sign-off's ir check on r13's final database, SRAM power counted once, seven bump offsets
     - \-
     - \-
     - \-
     - \-
     - \-
     - VDD 2.18%, VSS 2.03% at the chosen offset
     - t10_bump_offset.rst
   * - r14
     - e878b5c
     - clean clone, uninterrupted ``make signoff`` (SIGNOFF FAIL, 27 checks passed; failed: clocks, one register pin at 67.7 ps at TT)
     - +18.5 (sign-off, SS)
     - 0
     - func +5.3 (FF), shift +4.7 (FF)
     - 0
     - 0
     - 9,399.9 cells, 9,831 macros, 50.5%
     - r14_release_candidate.rst
   * - r15
     - 5b4d55a
     - clean clone, uninterrupted ``make signoff`` (SIGNOFF PASS, 28 checks passed; release 1.1)
     - +14.9 (sign-off, SS)
     - 0
     - func +6.2 (FF), shift +6.2 (FF)
     - 0
     - 0
     - 9,405.3 cells, 9,831 macros, 50.5%
     - r15_release.rst
   * - t17
     - f5df8ff (on r15's build)
     - release 1.2 ECO trial on release 1.1's database: ``make eco-gates``, ``make signoff-eco`` (SIGNOFF PASS of ``fkh_eco`` with ``--record``, 30 checks passed)
     - +14.9 (sign-off, SS)
     - 0
     - func +5.7 (FF), shift +5.7 (FF)
     - \-
     - 0
     - 9,408.3 cells, 9,831 macros, 50.5%
     - t17_eco_trial.rst
   * - r16
     - 0e0c094
     - clean clone, uninterrupted ``make signoff``: release 1.1 rebuilt (SIGNOFF PASS of ``fkh``, 28 checks passed, figures equal to r15's), then the release 1.2 ECO (SIGNOFF PASS of ``fkh_eco``, 30 checks passed); release 1.2
     - +14.9 (sign-off, SS, both levels)
     - 0
     - func +6.2 and +5.7 (FF), shift +6.2 and +5.7 (FF)
     - 0
     - 0 after every route
     - 9,405.3 and 9,408.3 cells, 9,831 macros, 50.5%
     - r16_release.rst
   * - r17
     - 777375d
     - clean clone, uninterrupted ``make signoff`` with the narrowed ``frozen`` table and the fall of ``rst_n`` timed: release 1.1 rebuilt (SIGNOFF PASS of ``fkh``, 28 checks passed), then the release 1.2 ECO (SIGNOFF PASS of ``fkh_eco``, 30 checks passed, the new fault caught); same layout as r16
     - +14.9 (sign-off, SS, both levels)
     - 0
     - func +6.2 and +5.7 (FF), shift +6.2 and +5.7 (FF)
     - 0
     - 0 after every route
     - 9,405.3 and 9,408.3 cells, 9,831 macros, 50.5%
     - r17_release.rst
