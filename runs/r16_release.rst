=================================================
r16: release 1.2, SIGNOFF PASS of both levels
=================================================

Run r16 ran

.. code-block:: text

   SIGNOFF_RECORD=1 RUN_NAME=r16 ROUTE_LOCK=<lock file> make signoff NUM_THREADS=12

once, uninterrupted, on a fresh clone of commit 0e0c094 with an empty build
folder, beside the locked limits, so sign-off's lock check ran in both
configurations. No other run held the route lock. Times are UTC, by the
logs and stamps:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - start
     - 21:03
   * - synthesis, floorplan, scan, placement, repair, clock tree, global
       route
     - 21:29
   * - main detailed route (43 min)
     - 22:14
   * - ECO round 1 and its route (57 min), round 2 and its route (56 min)
     - 00:15
   * - flavour stage (nothing to mend: no swap, no delay cell), fill, final,
       stream
     - 00:22
   * - release 1.1 views
     - 00:26
   * - ECO: base markers, gates, route of the touched nets, fill, final,
       stream
     - 01:20 (gates 00:28, base markers 00:42, route 01:16)
   * - ECO views
     - 01:26
   * - sign-off of ``fkh`` and its own checks
     - 01:39 (verdict), 01:53 (last own check)
   * - sign-off of ``fkh_eco`` and its own checks
     - 02:09 (verdict), 02:26 (last own check; 5 h 23 min in all)

.. code-block:: text

   SIGNOFF PASS fkh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fkh_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` is not applicable in a run with ``--record``: sign-off wrote its
18 figures of each configuration to ``runs/signoff.csv`` instead of
comparing them. The file came out byte for byte as committed, with the
``fkh`` rows of r15 and the ``fkh_eco`` rows of trial t17.

Every own check passed in both configurations: for ``fkh`` scan_shift,
xcheck, floorplan, cell_shares, gate_clock_slew, power, views_bad,
liberty_budget_bad and ir_maps; for ``fkh_eco`` scan_shift, xcheck,
scan_clock_netlist, scan_clock_netlist_bad, cell_shares, gate_clock_slew,
power, key_sram_idle, views_bad, liberty_budget_bad and ir_maps. The floorplan
check is skipped for the ECO, as the script prints, because the ECO keeps
release 1.1's floorplan. Release 1.2 is tagged ``release-1.2`` on commit
0e0c094. Its hand-off views are those that ``make eco-views`` wrote from the
ECO's database in this run.

Release 1.1 rebuilt
===================

The rebuild of release 1.1 (commit 0e0c094 keeps release 1.1's RTL, flow
and constraints) gave the same result as run r15 at the same thread count.
Each figure below that r15 also gave is equal to r15's; the ECO stage then
made the same edit as trial t17 (24 cells added, 6 removed, 1 resized, the
same flavour swap of ``_73422_`` for the read enable of ``g_key[0]``, the
same enable slacks before routing).

Figures
=======

Sign-off's unless the row names an own check.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (``fkh``)
     - release 1.2 (``fkh_eco``)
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
     - 2.18% (13.8 mV) / 2.06% (13.0 mV)
     - 1.78% (11.2 mV) / 1.72% (10.8 mV)
   * - sign-off power, workload (mW)
     - 71.93
     - 71.07
   * - power with SRAM views, own reports: workload / quarter / idle (mW)
     - 71.76 / 48.73 / 39.42
     - 70.90 / 22.00 / 3.77
   * - key SRAMs, six, in idle (mW, own reports)
     - 36.29
     - 0.77, the views' leakage (own check ``key_sram_idle``)
   * - standard cells: workload (mW); idle and quarter over workload
     - 23.90; 0.099 and 0.335
     - 23.90; 0.093 and 0.331
   * - clock slew TT (ps); port skew SS / TT / FF (ps)
     - 29.7; 24.7 / 20.7 / 19.7
     - 29.7; 24.4 / 20.7 / 19.7
   * - gated flops; SLVT cells (own check)
     - 97.85% (8,242 of 8,423); 0.80% (559 of 70,214)
     - 97.85% (8,242 of 8,423); 0.80% (560 of 70,232); worst clock gate CLK slew at TT 48.2 ps, 0 of 105 gate pins over 60
   * - synthesized cells; cell area (um2); wire length (um)
     - 56,740; 9,405.32; 596,825
     - 56,758; 9,408.30; 596,926
   * - timed endpoints
     - 45,694
     - 45,718
   * - frozen
     - not applicable
     - ports, pins, pin order, outline and placement kept; 24 cells added, 6 removed (the leaf buffers, listed under ``except``), 1 resized, 0 moved; 205 nets rerouted
   * - bench: random flows, one flow (keys per 1,000 cycles); latency
     - 975, 250, 11 cycles
     - 975, 250, 11 cycles
   * - scan: key SRAM clock edges in 1,000 shift cycles (own check)
     - 6,000 a port kind (the count's bad case)
     - none (552 write and 552 read edges in 200 traffic cycles)


The router's markers on release 1.1's database
==============================================

``flow/eco_base_markers.tcl`` ran the router over release 1.1's final
database of this run, read back without fill, and it reported 216 markers
(``build/eco/reports/5_0_base_drc.rpt``), the same count as on r15's
database, while every route stage of the flow had ended with none. Reading
the report and the database in this run (one-thread OpenROAD sessions that
are not part of the flow):

* Every marker is a metal spacing marker: 63 on M1 and 153 on M2. 163 lie
  between a clock net and a supply rail, and 53 between two signal or clock
  shapes.
* Each marker names a clock net of the gated trees (``clknet_0_*`` of a bank
  or entry gate, or the gate's output net). The clock tree stage gives these
  nets a non-default rule (``CTS_NDR_*``, 95 rules in the database) with
  the kit's width and twice its spacing: 36 nm on M1 to M3 against 18 nm,
  48 nm on M4 and M5, 64 nm on M6 and M7. The rules are soft (no hard
  spacing).
* The short side of every marker box but one is 18 to 27 nm: the gap meets
  the kit's own spacing of 18 nm on M1 and M2, which sign-off's DRC deck
  checks, and misses the rule's 36 nm. The one other box is 18 by 8 nm,
  between the clock gate ``u_reorder.g_bank[5].g_entry[0].u_gate.u_icg`` and
  its own output net on M1.

So the markers are the clock nets' doubled spacing, a routing rule of the
flow and not a rule of the kit, which explains why the stream passes the
DRC deck. Why the router's own routes end without them and its reading of
the finished database finds them was not found. The ECO route clears them all
(below).

ECO route
=========

``flow/eco_gates_route.tcl`` routed the nets that the edit touched until no
marker was left, as in trial t17: 245, 230, 226, 1, 1 and 0 markers after
its six passes, in 31 min 47 s (00:42 to 01:16). No marker was left, so none
had to be matched against the start's (``build/eco/reports/5_2_gates_summary.txt``:
216 at the start, 0 left). Sign-off counts 205 nets rerouted against release
1.1, and its routing check finds 0 violations, opens and shorts.

Hold at FF
==========

Hold at FF is 6.2 ps in release 1.1 and 5.7 ps in the ECO, in both modes, on
the descriptor port path ``desc_data[559]`` to ``u_ingress.in_desc[559]``,
which the ECO does not touch. The path's launch is the port's budgeted
input delay, referred by sign-off's ``at_mean_arrival`` to a register at
the mean register clock arrival. The mean is 214.1 ps at FF in both
configurations, but the register picked changed; why the pick changed was
not looked into. Reading sign-off's FF hold reports of both configurations
of this run:

.. list-table::
   :header-rows: 1

   * - part of the path
     - release 1.1
     - release 1.2
   * - input delay: the budget's reference register, and its clock arrival
     - ``u_config.table_entries[97]``, 199.0 ps
     - ``u_reorder.second[241]``, 198.7 ps
   * - capture clock at ``u_ingress.in_desc[559]``
     - 225.7 ps
     - 226.0 ps
   * - slack
     - 6.2 ps (6.229)
     - 5.7 ps (5.655)

The launch comes 0.3 ps earlier because the budget's reference moved. The
capture edge comes 0.3 ps later at ``clkbuf_1_1_0_u_ingress.input_clk``
(stage delay 22.2 to 22.5 ps), whose input net
``clkbuf_0_u_ingress.input_clk`` carries 10.7311 fF after the ECO route
against 10.7096 fF before, a wire that the route moved. The data path is the
same in both, to the tenth of a picosecond. Hold stays positive at every
corner in both modes.

Layout and maps
===============

``runs/img/r16_eco_route.png`` (and ``r16_eco_route_small.png``, reduced
for the README) is the routed ECO of this run, written by the ECO's final
stage. ``runs/img/eco/ir_VDD.png`` and ``runs/img/eco/ir_VSS.png`` are its
drop maps from sign-off's ir check (own check ``ir_maps``). The release 1.1
pictures and maps in ``runs/img`` stay those of run r15. r16's placement
and route pictures of release 1.1 are pixel for pixel r15's (ImageMagick
``compare``); its drop maps differ from r15's in 56 (VDD) and 75 (VSS)
pixels, which were not looked into, while sign-off's drop figures are
equal.
