============================
Power reports of run r15
============================

The three hand-off power reports were made by ``make power-reports`` on the
final database of run r15, the release run of release 1.1 (commit 5b4d55a, a
clean run from an empty build folder without interruption). It is the power
step of the sign-off level run (``scripts/signoff_level.sh``).
``scripts/power.sh`` builds the bench on the routed netlist, runs
``workload``, ``quarter`` and ``idle``, and dumps each run's activity
over the window that the run prints. ``scripts/power.tcl`` then reads the
dump, with the extracted parasitics, at SS (0.63 V, 100 C), and
``scripts/power_reports.py`` writes one report a run. The build of the bench
took 179 s on 12 threads. The time of each power session was not measured,
because no log of the power step records it.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - bench figure
     - standard cells (mW)
     - of full load
     - limit
   * - ``workload``
     - 1,096 to 3,704
     - 975 keys per 1,000 cycles
     - 23.90
     - 1
     -
   * - ``quarter``
     - 904 to 4,540
     - 250 keys per 1,000 cycles
     - 8.00
     - 0.335
     - 0.40
   * - ``idle``
     - 362 to 2,907
     - no traffic
     - 2.37
     - 0.099
     - 0.15

Both ratios meet the specification's limits. The full-load report:

.. code-block:: text

   power report, run r15, bench run workload (back-to-back descriptors over random flows, hits writing back)
   routed netlist with extracted parasitics at SS (0.63 V, 100 C), activity from 1096 to 3704 ns

   group             internal mW  switching mW  leakage mW   total mW
   clock                   2.787         2.078       0.097      4.962
   sequential              4.967         0.621       0.217      5.806
   combinational           5.324         7.520       0.287     13.131
   macro                  46.314         0.000       1.547     47.861
   total                  59.391        10.219       2.148     71.759

   standard cells (all but macros)    23.898 mW

   SRAMs (mW)
   macro                count  specification  abstract view, estimate
   bucket bank              6          8.610                   11.570
   key SRAM                 6          6.000                   36.291
   specification: 0.2 mW disabled, plus the accessed share of (active - 0.2), active 4.0 mW a bank and 1.0 mW a key SRAM;
   accesses a cycle: bucket bank 0.325, key SRAM 1.000

The idle report, with the key SRAMs' clock power:

.. code-block:: text

   standard cells (all but macros)     2.365 mW
   PASS idle over full load  0.099 (limit 0.15), 0.098 to 0.099 with the outputs without activity estimated

   SRAMs (mW)
   macro                count  specification  abstract view, estimate
   bucket bank              6          1.200                    0.773
   key SRAM                 6          1.200                   36.285
   specification: 0.2 mW disabled, plus the accessed share of (active - 0.2), active 4.0 mW a bank and 1.0 mW a key SRAM;
   accesses a cycle: bucket bank 0.000, key SRAM 0.000
   key SRAM clock power (view, from the ungated root, SRAMs disabled): 35.512 mW for 6, 5.919 mW each

The SRAM columns differ by a factor of six for the key SRAMs. The abstract,
typical-only view charges each key SRAM about 5.9 mW for its clock pin alone,
in every run, because the key SRAMs run from the ungated root. The
specification's figures count 0.2 mW for a disabled SRAM and the accessed
share of the rest: 4.0 mW for a bank and 1.0 mW for a key SRAM accessed every
cycle. Both columns are estimates, and the standard-cell ratios include
neither. The macro group of these reports is the SRAM views' own power, as in
sign-off, which counts each SRAM once.

Every pin of the netlist takes its activity from the dump (220,232 pins, none
unannotated). Activity propagation does not cross the SRAMs' clock-to-output
arcs, so 1,240 outputs keep no activity: the 1,152 SRAM data outputs and 88
standard-cell outputs behind them, 0.1% of the 70,214 cells. Their loads take
the dump's activity, so only the driving side is left out. Taken at ten
times the mean full-load dynamic power of a standard-cell output (0.332 uW),
scaled by the traffic of each run, they would add 0.29 mW at full load and
move the idle ratio to between 0.098 and 0.099 and the quarter ratio to
between 0.331 and 0.338. This is an estimate.

The idle run's SRAM enables were checked by ``scripts/idle_sram.py`` in the
same step, and no SRAM was enabled in the idle window. In the same run,
sign-off's power check passed at 71.9 mW, and its verdict was SIGNOFF PASS.
