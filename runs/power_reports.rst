============================
Power reports of run r08
============================

The three hand-off power reports were made by ``make power-reports`` on the
final database of run r08 (flow of commit 6fa67f3). ``scripts/power.sh``
builds the bench on the routed netlist, runs ``workload``, ``quarter`` and
``idle``, and dumps each run's activity over the window that the run prints.
``scripts/power.tcl`` then reads the dump, with the extracted parasitics, at
SS (0.63 V, 100 C), and ``scripts/power_reports.py`` writes one report a run.
The build of the bench took about 3 minutes on 12 threads and each power
session about 1 minute.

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
     - 23.48
     - 1
     -
   * - ``quarter``
     - 904 to 4,540
     - 250 keys per 1,000 cycles
     - 7.84
     - 0.334
     - 0.40
   * - ``idle``
     - 362 to 2,907
     - no traffic
     - 2.30
     - 0.098
     - 0.15

Both ratios meet the specification's limits. The full-load report:

.. code-block:: text

   power report, run r08, bench run workload (back-to-back descriptors over random flows, hits writing back)
   routed netlist with extracted parasitics at SS (0.63 V, 100 C), activity from 1096 to 3704 ns

   group             internal mW  switching mW  leakage mW   total mW
   clock                   2.631         2.071       0.094      4.796
   sequential              4.967         0.624       0.217      5.808
   combinational           5.163         7.433       0.284     12.880
   macro                  46.314         0.000       1.547     47.861
   total                  59.074        10.128       2.142     71.344

   standard cells (all but macros)    23.483 mW

   SRAMs (mW)
   macro                count  specification  abstract view, estimate
   bucket bank              6          8.800                   11.570
   key SRAM                 6          6.000                   36.291

The idle report, with the key SRAMs' clock power:

.. code-block:: text

   standard cells (all but macros)     2.302 mW
   PASS idle over full load  0.098 (limit 0.15), 0.097 to 0.098 with the outputs without activity estimated

   SRAMs (mW)
   macro                count  specification  abstract view, estimate
   bucket bank              6          1.200                    0.773
   key SRAM                 6          1.200                   36.285
   key SRAM clock power (view, from the ungated root, SRAMs disabled): 35.512 mW for 6, 5.919 mW each

The SRAM columns differ by a factor of six for the key SRAMs. The abstract,
typical-only view charges each key SRAM about 5.9 mW for its clock pin alone,
in every run, because the key SRAMs run from the ungated root. The
specification's figures count 0.2 mW for a disabled SRAM and the accessed
share of the rest: 4.0 mW for a bank and 1.0 mW for a key SRAM accessed every
cycle. Full load takes a bank access (a read or a write-back) in one cycle of
three and a key SRAM access every cycle, the quarter run a quarter of that,
and idle none, which gives 14.8, 5.5 and 2.4 mW for the twelve SRAMs. Both
columns are estimates, and the standard-cell ratios include neither.

Every pin of the netlist takes its activity from the dump (218,326 pins, none
unannotated). Activity propagation does not cross the SRAMs' clock-to-output
arcs, so 1,243 outputs keep no activity: the 1,152 SRAM data outputs and 91
standard-cell outputs behind them, 0.1% of the 69,261 cells. Their loads take
the dump's activity, so only the driving side is left out. Taken at ten
times the mean full-load dynamic power of a standard-cell output (0.33 uW),
scaled by the traffic of each run, they would add 0.30 mW at full load and
move the idle ratio to 0.097 and the quarter ratio to between 0.330 and
0.337. This is an estimate. Giving those outputs an activity with
``set_power_activity -pins`` changed nothing in ``report_power``, because the
pins kept their unknown origin, so the bound could not be measured.

In r08 these reports are the power step of the sign-off level run
(``scripts/signoff_level.sh``), which passed, so there is no separate own
power check to compare them with. The idle run's SRAM enables were checked
again by ``scripts/idle_sram.py``, and no SRAM was enabled in the idle
window.
