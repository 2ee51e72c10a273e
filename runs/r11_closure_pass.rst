==========================================
r11: clean pass with two routed ECO rounds
==========================================

Run r11 ran ``SIGNOFF_RECORD=1 RUN_NAME=r11 make signoff NUM_THREADS=12``
once, uninterrupted, on a clean clone of commit bd02e7e with an empty build
folder. It started at 15:32 and gave its verdict at 18:34, and the own checks
ended at 18:45. Its flow differs from run r09's in four ways: the ECO runs two
rounds, each laying every data wire again from the guides; the ECO repairs
with 12 ps of setup and 8 ps of hold margin; the descriptor inputs are
repaired again with 20 ps of hold margin; leaves spanning more than 40 um are
split.

.. code-block:: text

   SIGNOFF FAIL fkh (not signed off): 25 passed; failed: slack; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed: scan shift, the four-state reset
simulation, the floorplan check, cell shares (97.85% gated, 0.85% SLVT), the
power reports (idle 0.097 and quarter 0.333 of 24.26 mW), the views' bad
inputs, the Liberty budget's bad input and the IR maps.

What closed
===========

.. list-table::
   :header-rows: 1

   * - item
     - r09
     - r11
     - what changed
   * - setup, func, SS
     - -15.4 ps, 2 endpoints
     - +4.7 ps (``desc_valid`` to the ingress clock gate's enable)
     - 12 ps of setup margin in the ECO; the worst internal path is at
       +25.4 ps in the flow's reading after the second round
   * - hold on the descriptor inputs, FF / TT
     - -8.6 / -3.4 ps, 420 and 67 endpoints
     - none missing
     - 20 ps of hold margin on the descriptor inputs in both rounds
   * - clock slew, TT
     - 71.8 ps, 5 pins
     - 36.4 ps at ``g_bank[3].u_bank.placed[0]``, none over 60
     - leaves over 40 um split (46 splits at the tree stage)
   * - port skew, SS / TT / FF
     - 31.8 / 30.1 / 28.4 ps
     - 24.8 / 18.5 / 15.0 ps
     - unchanged tree stage; the new leaf splits
   * - detailed route
     - 0 markers
     - 0 markers after the main route and after both ECO rounds
     - the second round is routed from the guides (run r10's incremental
       second round stood at 589 and 350 markers and stopped twice on
       DRT-1231)

What missed
===========

One endpoint misses hold, in both modes:

.. code-block:: text

   hold/func/FF  fail  -0.007278 ns (at least 0), u_reorder.readback[189]$_DFF_P_/QN to u_config.table_entries[238]$_SDFF_PP0_/SI; 1 of 18160 endpoints miss, by 0.007278 ns in all
   hold/func/TT  fail  -0.00152 ns (at least 0), u_reorder.readback[189]$_DFF_P_/QN to u_config.table_entries[238]$_SDFF_PP0_/SI; 1 of 18160 endpoints miss, by 0.00152 ns in all

It is a scan hop between two gated branches: the launching flop's clock
arrives 41.5 ps before the capturing one's at FF (188.9 against 230.4 ps),
since the table gate's branch carries two lead buffers, and the data path is
the flop's output and 0.4 ps of wire. The same hop missed by 7.0 ps in run
r08. After the first ECO round's route the flow read it at +28.2 ps: the
flop's output then took 59.2 ps and its wire 4.6 ps. The second round's
route, which lays every data wire again, made that wire short: 33.8 ps and
0.4 ps, 29.6 ps less, while both clock arrivals stayed within 0.3 ps. With the
hold time of the sharper edge the slack fell to -7.3 ps, and the flow's
reading after that route equals sign-off's to the tenth of a picosecond. The
hop's hold had rested on a detour that the router was free to remove. A
repair before a full route cannot hold such a path, and an incremental route
did not converge in run r10. (Readings of the flow's timer on r11's
databases: ``5_3_eco_1.odb`` with ``5_3_eco_2.spef`` and ``5_3_eco.odb`` with
``5_3_eco_func_after.spef`` at FF.)

Commit dadcc63 adds a stage after the ECO (``flow/eco_vt.tcl``) that mends
such a miss without routing: the driver takes the next slower threshold
flavour, whose footprint and pin shapes are the same in ASAP7. On r11's ECO
database it took the launching flop from LVT to RVT and the hop from -7.3 to
+1.1 ps at FF (flow reading), setup unchanged. Run r12 continues r11's build
folder through that stage (runs/r12_vt_hold.rst).

VSS IR drop stays listed in ``signoff/pending`` at 2.85%.

Figures
=======

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +4.7 / +129.9 / +205.0
     - +6.9 / -1.5 / -7.3
   * - shift
     - +896.7 / +902.6 / +903.2
     - +6.9 / -1.5 / -7.3

Shift setup is sign-off's figure, the least of setup and recovery (the reset
synchronizer's recovery).

IR drop VDD 2.35% (14.8 mV at (156.2, 48.9) um) and VSS 2.85% (18.0 mV at
(234.1, 49.1) um) at 87.1 mW, of which 62.8 mW in the macros. Utilization
50.8%, die 40,256.7 um2, 71,453 placed cells (9,494.8 um2), 0 router
markers, DRC and LVS clean. The ECO's first round changed 792 cells (735
added, 656 of them hold buffers) and its second 51. The run wrote its figures
to runs/signoff.csv.
