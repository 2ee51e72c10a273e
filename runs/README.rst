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
