============================
Power reports of run r13
============================

The three hand-off power reports were made by ``make power-reports`` on the
final database of run r13 (flow of commit cf0969a, a clean run from an empty
build folder without interruption). ``scripts/power.sh`` builds the bench on
the routed netlist, runs ``workload``, ``quarter`` and ``idle``, and dumps
each run's activity over the window that the run prints. ``scripts/power.tcl``
then reads the dump, with the extracted parasitics, at SS (0.63 V, 100 C), and
``scripts/power_reports.py`` writes one report a run. The build of the bench
took 235 s on 12 threads. The time of each power session was not measured,
because no log of the power step records it. Every figure of the reports is
the same as in run r12.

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
     - 24.26
     - 1
     -
   * - ``quarter``
     - 904 to 4,540
     - 250 keys per 1,000 cycles
     - 8.08
     - 0.333
     - 0.40
   * - ``idle``
     - 362 to 2,907
     - no traffic
     - 2.36
     - 0.097
     - 0.15

Both ratios meet the specification's limits. The full-load report:

.. code-block:: text

   power report, run r13, bench run workload (back-to-back descriptors over random flows, hits writing back)
   routed netlist with extracted parasitics at SS (0.63 V, 100 C), activity from 1096 to 3704 ns

   group             internal mW  switching mW  leakage mW   total mW
   clock                   2.717         2.085       0.096      4.898
   sequential              4.967         0.628       0.218      5.813
   combinational           5.595         7.668       0.290     13.553
   macro                  46.314         0.000       1.547     47.861
   total                  59.593        10.381       2.150     72.123

   standard cells (all but macros)    24.263 mW

   SRAMs (mW)
   macro                count  specification  abstract view, estimate
   bucket bank              6          8.800                   11.570
   key SRAM                 6          6.000                   36.291

The idle report, with the key SRAMs' clock power:

.. code-block:: text

   standard cells (all but macros)     2.359 mW
   PASS idle over full load  0.097 (limit 0.15), 0.096 to 0.097 with the outputs without activity estimated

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
cycle. Full load takes a bank access (a read or a write-back) in one cycle of
three and a key SRAM access every cycle, the quarter run a quarter of that,
and idle none, which gives 14.8, 5.5 and 2.4 mW for the twelve SRAMs. Both
columns are estimates, and the standard-cell ratios include neither.

Every pin of the netlist takes its activity from the dump (222,710 pins, none
unannotated). Activity propagation does not cross the SRAMs' clock-to-output
arcs, so 1,242 outputs keep no activity: the 1,152 SRAM data outputs and 90
standard-cell outputs behind them, 0.1% of the 71,453 cells. Their loads take
the dump's activity, so only the driving side is left out. Taken at ten
times the mean full-load dynamic power of a standard-cell output (0.33 uW),
scaled by the traffic of each run, they would add 0.30 mW at full load and
move the idle ratio to 0.096 and the quarter ratio to between 0.329 and
0.336. This is an estimate. Giving those outputs an activity with
``set_power_activity -pins`` changed nothing in ``report_power``, because the
pins kept their unknown origin, so the bound could not be measured.

In r13 these reports are the power step of the sign-off level run
(``scripts/signoff_level.sh``). That step passed, with idle at 0.097 and the
quarter run at 0.333 of full load, so there is no separate own power check to
compare them with. The idle run's SRAM enables were checked again by
``scripts/idle_sram.py``, and no SRAM was enabled in the idle window. In the
same run, sign-off's power check passed at 87.1 mW, and its verdict was
SIGNOFF OPEN, with only the VSS drop open.
