===================================
r01: first synthesis and bank count
===================================

The complete RTL at commit fcf55ef was synthesized by ``make synth`` (Yosys
with ``read_slang``, SS libraries, LVT and RVT mapping, 4 threads) three
times, with ``NUM_BANKS`` set to 8, 7 and 6 in a copy of ``fkh_pkg`` outside
the repository. Counts are from ``synth_summary.txt`` and
``synth_units.txt``, written by ``flow/synth.tcl``. Instances include the
macros.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - instances
     - flops
     - clock gates
     - logic cells
     - cell area (um2)
     - macro area (um2)
   * - 8
     - 66,790
     - 9,294
     - 115
     - 57,367
     - 8,553.6
     - 12,383.5
   * - 7
     - 64,026
     - 8,686
     - 104
     - 55,223
     - 8,169.3
     - 11,007.5
   * - 6
     - 60,458
     - 8,078
     - 93
     - 52,275
     - 7,711.2
     - 9,631.6

By unit at six banks (cells including flops, then flops):

.. code-block:: text

   unit                            cells    flops
   g_bank[0..5].u_bank        6 x   2766      454
   u_toeplitz                      25186      763
   u_reorder                        8444     2435
   u_gather                         2718      342
   u_normalize                      2344      341
   u_config                         2088      387
   u_ingress                        1635      664
   u_dispatch                       1438      420
   u_sync                              4        2

Every bank count lands above the planned 50,000 instances. The hash came out
near its estimate (25,186 cells against about 20,000), while the rest of the
slice is about 35,000 cells against a planned 30,000. About 7,400 of the
cells are inverters and 4,300 are buffers, which placement repair will
change again. ``NUM_BANKS`` is set to 6, the count nearest 50,000, and the
specification states the corrected planned size of about 60,500 instances.

A Verilator run of a short own stimulus (256 flows inserted, then 4,000
back-to-back lookups over them, all hits) accepted 0.988 keys per cycle at
eight banks, 0.984 at seven and 0.973 at six. This was a quick check outside
the testbench. The sign-off figure is the ``workload`` run's.
