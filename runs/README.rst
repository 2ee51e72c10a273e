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
