==========================================================================
r17: release 1.2 signed off with the narrowed frozen check and rst_n timed
==========================================================================

Run r17 ran

.. code-block:: text

   SIGNOFF_RECORD=1 RUN_NAME=r17 make signoff NUM_THREADS=12

once, uninterrupted, on a fresh clone of commit 777375d with an empty build
folder, beside the locked limits, so sign-off's lock check ran in both
configurations. It rebuilt release 1.1, ran the release 1.2 ECO on its
database and signed off both. Times are UTC, by the stamps and logs:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - start
     - 09:32
   * - synthesis, floorplan, scan, placement, repair, clock tree, global
       route
     - 09:59
   * - main detailed route (44 min)
     - 10:43
   * - ECO rounds 1 and 2 with their routes, flavour stage (nothing to
       mend: no swap, no delay cell), fill, final, stream
     - 12:52
   * - release 1.1 views
     - 12:56
   * - ECO stage: gates, route of the touched nets, fill, final, stream,
       and its views
     - 13:47 (gates 13:10, route 13:38)
   * - sign-off of ``fkh`` and its own checks
     - 13:59 (verdict), 14:13 (last own check)
   * - sign-off of ``fkh_eco`` and its own checks
     - 14:30 (verdict), 14:47 (last own check; 5 h 15 min in all)

.. code-block:: text

   SIGNOFF PASS fkh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fkh_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed in both configurations, the new ``liberty_reset_bad``,
``reset_paths`` and ``reset_paths_bad`` among them. The floorplan check is
skipped for the ECO, as the script prints, because the ECO keeps release
1.1's floorplan.

What changed since run r16
==========================

Commit 777375d keeps release 1.2's RTL, patch, flow scripts and layout
recipe, and changes two checks that were weaker than the documents said:

* ``[frozen]`` in ``signoff/fkh_eco.toml`` listed ``sram_clock_buffer_*``
  under ``except``. The clock tree stage gives every SRAM a clock buffer of
  that name, so the pattern also exempted the six bank SRAM buffers
  (``sram_clock_buffer_0`` to ``_5``). It now lists the six removed key
  SRAM buffers (``_6`` to ``_11``) by name. The new fault
  ``moved_bank_clock_buffer`` moves the first buffer that drives a bank SRAM
  two sites east on a copy of the ECO's final database, and must fail
  ``frozen``.
* Both modes' constraints set ``sta_preset_clear_arcs_enabled``. Without it
  OpenSTA and OpenROAD do not search the clear arcs of the synchronizer's two
  flops, so ``set_max_delay -from rst_n`` reached only their ``RESETN`` pins
  and the fall of ``rst_n`` to ``desc_ready`` and ``res_valid`` was timed
  nowhere. The constraints now bound that path (909 ps in func and 10,000 ps
  in shift, each less the ports' output delay). The hand-off SDC sets the
  variable again after ``write_sdc``, the Liberty read-back requires the
  ``rst_n`` arc to both ports within the bound, and the own checks
  ``liberty_reset_bad``, ``reset_paths`` and ``reset_paths_bad`` are new.

The layout did not change. The flow saw the new paths from the first stage
on (the ``reset`` path group of its timing reports) with positive slack, so
no repair touched them. Release 1.1's placement and route pictures and the ECO's route picture of
this run are pixel for pixel those of r16 (ImageMagick ``compare``, 0
pixels), so the pictures committed for r16 stand.

Fall of rst_n to the flow control outputs
=========================================

Own check ``reset_paths`` on the final netlist and parasitics of each
configuration, one OpenSTA session per mode and corner:

.. list-table::
   :header-rows: 1

   * - path, mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - bound (ps)
   * - ``rst_n`` to ``desc_ready``, func and shift
     - 461.0
     - 329.0
     - 253.8
     - 549 (func), 5,000 (shift)
   * - ``rst_n`` to ``res_valid``, func and shift
     - 466.9 (467.0 in release 1.2)
     - 334.6 (334.7)
     - 257.7 (257.8)
     - 549 (func), 5,000 (shift)

Both modes give the same delays, and both configurations the same to within
0.1 ps.

In functional mode the bound leaves 549 ps to the ports (909 ps less the
360 ps output budget), and in shift mode 5,000 ps. The worst path is
``rst_n`` to ``res_valid`` at SS in both configurations: the port and its input buffer
(28.0 ps), the clear arc of ``u_sync.stage2`` (95.7 ps), six buffers of the
internal reset across the die from the north edge to the south (212.8 ps),
the gate that drives ``res_valid`` low (54.3 ps) and the output buffer
(76.1 ps), 466.9 ps against 549 in release 1.1 (467.0 ps in release 1.2).
The fall of ``rst_n`` must therefore lead a rising edge of ``clk`` by
467.0 + 360 = 827.0 ps at this layout's figures,
and by one core period (909 ps) as signed off.

Sign-off's timing check timed the same paths: its effective constraints of
each mode and corner hold the variable and the two bounds, and its
``exceptions`` check found that every exception, the new bound to the two
ports among them, matches paths.

The frozen check and its fault
==============================

``[frozen]`` passed in ``fkh_eco`` with ports, pins, pin order, outline and
placement kept: 24 cells added, 6 removed (the six names under ``except``),
1 resized, 0 moved, 205 nets rerouted, and no ``except`` entry that matches
no change. Sign-off's ``faults`` check planted the new fault in a copy:

.. code-block:: text

   moved_bank_clock_buffer pass caught by frozen:placement: 1 changes:
     sram_clock_buffer_0 (was 45.792 157.14 R0, is 45.9 157.14 R0)
   read_gate_late pass caught by bench:run/test=workload: BENCH FAIL (10 errors)

``sram_clock_buffer_0`` drives a bank SRAM clock pin, which the fault's script
checks before it moves the cell. To show that the former pattern let the same
move through, the fault's script was run on a copy of r17's ECO database,
with release 1.1's database of r17 beside it, and ``signoff run --only
frozen`` read it once with commit 0e0c094's ``[frozen]`` table and once with
this commit's (a scratch clone, outside the flow):

.. code-block:: text

   0e0c094's table:  PASS frozen, 6 of 6 items passed
                     note: placement: frozen.except allows 7 changes
                     figures: cells_moved=1
   this commit's:    fail placement: 1 changes: sram_clock_buffer_0
                     (was 45.792 157.14 R0, is 45.9 157.14 R0)
                     note: placement: frozen.except allows 6 changes

CI cannot run this fault, because it builds no layout: it runs the ECO's
other fault from a copy of the configuration without it
(``scripts/ci_faults_config.py``).

Figures
=======

Sign-off's unless the row names an own check. Every figure that r16 also
gave is compared below.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (``fkh``)
     - release 1.2 (``fkh_eco``)
   * - setup func SS / TT / FF (ps)
     - +14.9 / +155.7 / +220.7, as r16
     - +14.9 / +155.7 (155.749) / +220.4; r16's record gives +155.8 at TT
   * - hold func and shift SS / TT / FF (ps)
     - +10.3 / +11.1 / +6.2, as r16
     - +10.1 / +10.9 / +5.7, as r16
   * - setup shift SS / TT / FF (ps, least of setup, recovery and the
       ``rst_n`` bound)
     - +173.7 / +380.2 / +491.1, from ``rst_n`` through the clear arc to
       ``u_config.table_entries[371]`` against 909 ps (r16, where the path
       was not searched: +902.9 / +905.2 / +906.5)
     - +173.7 / +380.2 / +491.1 (r16: +902.9 / +905.3 / +906.5)
   * - timing exceptions; excepted endpoints; longest bounds (ns)
     - 9; 4,708; 0.909 and 10 (r16: 7; 40; 0.909)
     - 9; 4,708; 0.909 and 10 (r16: 7; 40; 0.909)
   * - static drop VDD / VSS
     - 2.18% / 2.06%, as r16
     - 1.78% / 1.72%, as r16
   * - sign-off power, workload (mW)
     - 71.93, as r16
     - 71.07, as r16
   * - power with SRAM views, own reports: workload / quarter / idle (mW)
     - 71.76 / 48.73 / 39.42, as r16
     - 70.90 / 22.00 / 3.77, as r16; key SRAMs in idle 0.77 mW, the views'
       leakage (own check ``key_sram_idle``)
   * - gated flops; SLVT cells (own check)
     - 97.85% (8,242 of 8,423); 0.80% (559 of 70,214), as r16
     - 97.85%; 0.80% (560 of 70,232), as r16; worst clock gate CLK slew at
       TT 48.2 ps
   * - cell area (um2); wire length (um); timed endpoints
     - 9,405.32; 596,825; 45,694, as r16
     - 9,408.30; 596,926; 45,718, as r16
   * - frozen
     - not applicable
     - 24 cells added, 6 removed, 1 resized, 0 moved; 205 nets rerouted, as
       r16
   * - bench: random flows, one flow (keys per 1,000 cycles); latency
     - 975, 250, 11 cycles
     - 975, 250, 11 cycles

``runs/signoff.csv`` was written by sign-off's ``--record`` in this run. Of
its rows, only ``exceptions``, ``excepted_endpoints`` and ``max_delays_ns``
of both configurations differ from r16's, as above.

What failed or went unchecked
=============================

* Nothing failed. The record check is not applicable in a run with
  ``--record``.
* The reset bound is checked against the ideal clock edge at the block's
  ``clk`` pin (``-ignore_clock_latency``), while the output budget counts
  from the mean register clock arrival, so the 909 ps lead is pessimistic by
  that arrival (361.5 ps at SS).
* ``reset_paths`` and the Liberty read-back read the flow's own TT, SS and FF
  cell views; the SRAMs have typical views only, which the path does not
  cross.
* The demonstration that commit 0e0c094's ``[frozen]`` table passes the
  moved buffer ran in a scratch clone beside this run, not in it.
