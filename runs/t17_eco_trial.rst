==========================================================
t17: release 1.2 ECO on release 1.1's database, trial
==========================================================

Trial t17 ran the release 1.2 ECO stage and its sign-off on the build folder
of run r15 (release 1.1, commit 5b4d55a), in a checkout of commit f5df8ff,
at 12 threads:

.. code-block:: text

   make eco-gates NUM_THREADS=12                    # 18:27 to 19:08 UTC
   RUN_NAME=t17 make signoff-eco NUM_THREADS=12     # views, sign-off, own checks, to 19:44
   signoff run signoff/fkh_eco.toml -j 8 --record   # again, to write fkh_eco's rows of runs/signoff.csv

Make found every release 1.1 stage up to date by the content of its inputs
and redid none of them. The ECO stages ran from release 1.1's final
database (``build/fkh/6_final.odb``). This is a trial, not a release run:
release 1.1 was not rebuilt from an empty folder in it, so release 1.2 is
not tagged on it.

.. code-block:: text

   SIGNOFF FAIL fkh_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fkh_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The first verdict is from ``make signoff-eco``. Its only failure is
``record``: ``runs/signoff.csv`` had no row for ``fkh_eco`` yet. The second
run wrote those rows (``--record``) and passed. Every own check of the ECO
passed: scan_shift, xcheck, scan_clock_netlist, scan_clock_netlist_bad,
cell_shares, gate_clock_slew, power, key_sram_idle, views_bad,
liberty_budget_bad and ir_maps. The floorplan check was skipped, as the
script prints, because the ECO keeps release 1.1's floorplan.

The edit
========

``flow/eco_gates.tcl``, on release 1.1's database with its extraction read
at SS and FF in one session (reports ``5_1_gates_*``):

* Each key SRAM's ``wclk`` and ``rclk`` hung on one leaf net, driven by a
  ``BUFx8`` (``sram_clock_buffer_6`` to ``_11``) that drove nothing else.
  The six buffers and their nets were removed.
* Twelve ICGs, named as the patched RTL's synthesis names them
  (``u_reorder.g_key[i].u_sram.u_write_gate.u_icg`` and so on), were fed
  from each removed buffer's input net (``sram_lead_*``), one stage above the
  old leaf. ENA is the net that already drove the port's ``wen_in`` or
  ``ren_in``; SE is tied low by a ``TIELOx1`` beside each gate.
* The size was chosen from ICGx1 to ICGx5 by the larger change in SRAM pin
  arrival (SS late, FF early). ICGx3 won at every port.
* The read enables missed the gate's setup at SS by 1.7 ps (``g_key[0]``,
  from ``u_reorder.head[3]``). One flavour swap, ``_73422_`` XOR2x2 from RVT
  to SLVT (same footprint), brought the worst read enable to +44.9 ps. No
  hold buffer was needed (``RSZ-0033``).
* Every start cell was locked for legalization. 24 cells added, 6 removed,
  1 resized, 0 moved; the edit took the wires off 45 nets.

The route
=========

Release 1.1's final database, read back without fill, shows the router 216
markers of its own (63 metal spacing on M1, 153 on M2, all between clock
nets near clock gate outputs and the supply rails), the same set in two
separate runs of ``flow/eco_base_markers.tcl``. Run r15's stream passed
sign-off's DRC deck with them. Where they come from was not found: the clock
wires and their non-default rules are the same in r15's ECO-round and final
databases.

.. list-table::
   :header-rows: 1

   * - route of the ECO
     - markers after each pass
   * - touched nets only, stopped in pass 2 (trial on the same database)
     - 245, then 237 at 70% of pass 2
   * - touched nets and the data nets of every cell within 4 um of a new
       cell (2,268 nets), stopped after pass 2
     - 1,776, 277
   * - touched nets only, four passes (first make run; the stage failed on
       the one marker left, which was not among the start's)
     - 245, 230, 226, 1
   * - touched nets only, until none is left (t17)
     - 245, 230, 226, 1, 1, 0, in 29 min 52 s

Each pass that has much to do walks the whole die in about 13 minutes. The
fourth pass cleared the start database's own markers too. Sign-off counts
205 nets rerouted against release 1.1.

Figures
=======

Sign-off of ``signoff/fkh_eco.toml`` (t17) against r15's of release 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - r15 (release 1.1)
     - t17 (ECO)
   * - setup func SS / TT / FF (ps)
     - +14.9 / +155.7 / +220.7
     - +14.9 / +155.8 / +220.4
   * - hold func SS / TT / FF (ps)
     - +10.3 / +11.1 / +6.2
     - +10.1 / +10.9 / +5.7
   * - setup shift SS / TT / FF (ps, least of setup and recovery)
     - +902.9 / +905.2 / +906.5
     - +902.9 / +905.3 / +906.5
   * - hold shift SS / TT / FF (ps)
     - +10.3 / +11.1 / +6.2
     - +10.1 / +10.9 / +5.7
   * - static drop VDD / VSS
     - 2.18% / 2.06%
     - 1.78% (11.2 mV) / 1.72% (10.8 mV)
   * - sign-off power, workload
     - 71.9 mW
     - 71.07 mW
   * - clock slew TT, port skew SS / TT / FF
     - 29.7 ps; 24.7 / 20.7 / 19.7 ps
     - 29.7 ps; 24.4 / 20.7 / 19.7 ps
   * - worst data slew (SS)
     - 318.0 ps at ``_84905_/A``
     - 318.0 ps at ``_84905_/A``
   * - cells placed, cell area, utilization
     - 70,214; 9,405.3 um2; 50.5%
     - 70,232; 9,408.3 um2; 50.5%
   * - frozen
     - not applicable
     - ports, pins, pin order, outline, placement kept; 24 added,
       6 removed (listed), 1 resized, 0 moved, 205 nets rerouted
   * - bench
     - 975, 250, 11 cycles
     - 975, 250, 11 cycles (all ten runs, RTL and both netlists)

Hold at FF fell by 0.5 ps on the descriptor port path
(``desc_data[559]`` to ``u_ingress.in_desc[559]``), which the ECO did not
touch; the route's fourth pass moved clock wires to clear the start's
markers, and that is the likely cause, not checked.

Key SRAM clock pins
-------------------

``flow/eco_gates_report.tcl`` on both databases with their extraction, one
corner a session (``reports/eco_sram_clock_*``). Late arrival at SS and
early arrival at FF, in ps:

.. list-table::
   :header-rows: 1

   * - pin
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``g_key[0]`` wclk / rclk
     - 263.8 / 262.9
     - 270.0 / 271.1
     - 137.7 / 136.8
     - 137.6 / 138.3
   * - ``g_key[1]``
     - 285.9 / 285.0
     - 291.2 / 291.0
     - 149.4 / 148.6
     - 148.7 / 148.6
   * - ``g_key[2]``
     - 271.7 / 271.7
     - 276.8 / 277.9
     - 142.4 / 142.4
     - 141.8 / 142.4
   * - ``g_key[3]``
     - 275.6 / 276.5
     - 282.1 / 281.9
     - 145.6 / 146.4
     - 146.0 / 145.9
   * - ``g_key[4]``
     - 310.7 / 311.7
     - 318.1 / 317.8
     - 165.2 / 166.0
     - 166.1 / 166.0
   * - slot SRAM
     - 309.1 / 309.7
     - 315.9 / 315.7
     - 164.4 / 164.9
     - 165.0 / 164.8

At FF, where hold at the SRAM inputs is decided, every pin is within 1.5 ps
of release 1.1. At SS the pins are 5.1 to 8.2 ps later, from the new gate
nets' wires, which the edit's choice of size did not see (it read the new
nets without wire). A later SRAM clock at SS gives setup into the SRAM more
room and the SRAM's read paths less: the worst read path slack (flow,
``from_sram``) went from 242.4 to 236.4 ps.

Gate clock pins arrive at SS at 202.4 to 250.9 ps (late) and 176.7 to
219.1 ps (early), 67 to 69 ps before the SRAM pins. Against that edge, the
enable setup slack at SS is 41.7 to 69.7 ps for the read gates and 356.6 to
419.6 ps for the write gates. Enable hold is at least 309.9 ps at SS and
161.4 ps at FF. Hold at the key SRAM inputs at FF is 7.6 to 45.6 ps (slot
SRAM 8.9 ps before, 7.6 after); setup at SS is 57.7 to 101.2 ps (52.6 to
78.4 before).

Power
=====

``make power-reports`` on the ECO netlist (own check ``power``), at SS, mW,
against r15's reports of release 1.1:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells r15 / t17
     - key SRAMs (view) r15 / t17
     - total with SRAMs r15 / t17
   * - ``workload``
     - 23.90 / 23.90
     - 36.29 / 35.43
     - 71.76 / 70.90
   * - ``quarter``
     - 8.00 / 7.90
     - 36.37 / 9.74
     - 48.73 / 22.00
   * - ``idle``
     - 2.37 / 2.23
     - 36.29 / 0.77
     - 39.42 / 3.77

The idle key SRAM power is the six views' leakage, 0.7734 mW, with no
internal power (``scripts/key_sram_idle.py``). The standard-cell ratios are
9.3% (idle) and 33.1% (quarter) of full load, against 15% and 40%. At full
load a key SRAM port is accessed in nearly every cycle, so its gate is
nearly always open and the workload figure hardly moves.

Scan
====

``scripts/eco_scan_clock.sh`` on the ECO's final netlist (Icarus, cell
functions from Liberty) counts 552 write and 552 read edges in 200 traffic
cycles and none in 1,000 shift cycles with traffic offered. The same count
on release 1.1's netlist fails with 6,000 edges on each port kind. The
shift simulation of the 16 chains passes on the ECO netlist.

Layout
======

``runs/img/t17_eco_route.png`` is the routed ECO. ``runs/img/eco/ir_VDD.png``
and ``runs/img/eco/ir_VSS.png`` are its drop maps from sign-off's ir check.
