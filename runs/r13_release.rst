=====================================
r13: release run of commit cf0969a
=====================================

Run r13 is the release run of release 1.0. It ran
``SIGNOFF_RECORD=1 RUN_NAME=r13 make signoff NUM_THREADS=12`` once, without
interruption, on a fresh clone of commit cf0969a with an empty build folder.
Every stage was built from the committed files, from synthesis through the
ECO, the flavour stage, fill, the stream, the views, the sign-off run and the
own checks. It started at 20:24 UTC, gave its verdict at 23:45 (3 h 21 min)
and finished the own checks at 23:57 (3 h 33 min).

.. code-block:: text

   SIGNOFF OPEN fkh (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in this run, since no copy of the
locked limits lay beside the clone. The one open item is the VSS IR drop,
listed in ``signoff/pending``. Every own check passed.

.. code-block:: text

   PASS signoff
   PASS scan_shift
   PASS xcheck
   PASS floorplan
   PASS cell_shares
   PASS power
   PASS views_bad
   PASS liberty_budget_bad
   PASS ir_maps

Result
======

The run reproduced run r12 exactly. Sign-off gave the same figures to the
last digit, so ``--record`` left runs/signoff.csv unchanged. The flavour stage
made the same single swap (``u_reorder.readback[189]``, LVT to RVT, hold at
FF from -7.3 to +1.1 ps), and the placement and routing pictures match r12's
pixel for pixel. The detailed route ended at 0 markers, and both ECO routes
ended at 0.

.. code-block:: text

   setup/func/SS  pass  0.004664 ns (at least 0), desc_valid to u_ingress.u_gate.u_icg/ENA
   hold/func/TT   pass  0.012713 ns (at least 0), u_ingress.in_desc[28]$_DFF_P_/QN to u_normalize.n_key[9]$_DFF_P_/SI
   hold/func/FF   pass  0.001067 ns (at least 0), u_reorder.readback[189]$_DFF_P_/QN to u_config.table_entries[238]$_SDFF_PP0_/SI
   slew/func/TT   pass  36.368 ps (at most 60), g_bank[3].u_bank.placed[0]$_DFF_P_/CLK; 0 of 8423 pins over
   drop/VDD       pass  2.3516 % (at most 2.4), 14.8 mV at sram_lead_buffer_25 (156.222, 48.87)
   drop/VSS       fail  2.8535 % (at most 2.4), 18 mV at sram_clock_buffer_11 (234.144, 49.14)

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +4.7 / +129.9 / +205.0
     - +18.5 / +12.7 / +1.1
   * - shift
     - +896.7 / +902.6 / +903.2
     - +18.5 / +12.7 / +1.1

The shift row gives the least of setup and recovery, as in earlier records.
Port skew was 24.8, 18.5 and 15.0 ps at SS, TT and FF (limit 45.5). No data
pin exceeded the slew limit (worst 261.2 ps at SS). Sign-off counted 87.1 mW
at full load. Utilization was 50.8%, with a die of 40,256.7 um2, 71,453 placed
cells (9,494.8 um2) and 9,831.4 um2 of macros. DRC and LVS were clean.

The own checks gave 97.85% of flops behind clock gates (8,242 of 8,423),
0.85% SLVT cells (606 of 71,453), idle and quarter-load standard-cell power at
0.097 and 0.333 of 24.26 mW, 16 chains of 526 or 527 flops through which the
shift simulation passed, and a passing four-state reset simulation. The views,
power reports and IR maps that doc/integration.rst and runs/power_reports.rst
describe were built by this run. ``runs/img/r13_route.png`` is its layout.

Not run
=======

``signoff run --release`` was not run. It bars every open item, so with the
VSS row listed it cannot pass, and release 1.0 is made as a release with a
listed miss, not signed off.
