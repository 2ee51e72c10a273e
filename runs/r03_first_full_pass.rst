=========================
r03: first pass to layout
=========================

The flow ran on the RTL of commit c8de06e with the power grid of commit
ccee64c, ``make route`` with ``BUILD_DIR=build/be_dev`` on 7 and 8 threads.
It adds the scan stitch after global placement, the clock tree, repair at both
corners, global and detailed routing, fill, extraction and the layout stream.
Detailed routing had not finished when this record was written, so fill,
extraction, the stream, the views and the sign-off run are not in it. Timing is
at SS with the functional constraints unless marked FF. Figures up to detailed
placement use ideal clocks and placement parasitics, those after the tree
propagated clocks and placement or global-route parasitics.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS SS / FF (ps)
     - cells
     - cell area (um2)
     - utilization
     - run time
   * - detailed placement
     - +3.3
     - 0
     - \-
     - 60,435
     - 8,462
     - 49.6%
     - 4 min from synthesis
   * - clock tree, before repair
     - -172.5
     - -5,068
     - -105.4 / -87.1
     - \-
     - \-
     - \-
     - 0.5 min
   * - repair after the tree
     - +3.2
     - 0
     - +19.4 / +6.6
     - 74,425
     - 9,675
     - 52.9%
     - 6.5 min
   * - global route
     - -209.8
     - -89,499
     - -8.1 / -22.6
     - 74,565
     - 9,697
     - 52.9%
     - 2 min
   * - detailed route, first pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21.5 min, 17,451 markers

Global routing left no overflow on M2 to M7 (23.7% usage, M7 at 1.6%).
The technology LEF has no antenna rules, and ``check_antennas`` found no
violation.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              773905        298384           38.56%             0 /  0 /  0
   M3             1006251        342407           34.03%             0 /  0 /  0
   Total          4596802       1087298           23.65%             0 /  0 /  0

Scan
====

Sixteen chains of 520 or 521 flops were stitched by location, each down the
west half of a stripe and back up its east half, so both ends lie at the north
edge. ``scripts/scan_shift.sh`` on the netlist after global routing, which
detailed routing and fill do not change, gave ``SCAN PASS 16 chains, 1106
shift cycles``. The chains of odd length invert, as SDFH has only
QN. With a chain file one flop short the same simulation fails.

Clock tree
==========

The tree was built with BUFx12 on M5 wire parasitics and the SRAM clock pins
cut. After it, each bank SRAM was hung on its gate's output through a buffer
of its own, and each key SRAM on the input of the nearest root-tree buffer
that drives registers. The register arrivals at SS spread from 328 to 503 ps
(mean 392 ps). The tree builder's latency balancing delays the ungated
registers (the reset synchronizer at 444 ps) against the gates, whose clock
pins see 190 to 410 ps.

The plan's SRAM lead did not come out. At FF, after repair, every SRAM is
clocked later than the register that launches its worst hold path:

.. code-block:: text

   sram                                     launch_ps   sram_ps  lead_ps   hold_ps
   g_bank[3].u_bank.u_sram.u_ram                204.5     220.8    -16.3       6.6
   g_bank[4].u_bank.u_sram.u_ram                185.9     256.9    -71.0       8.0
   u_reorder.u_slot_sram.u_ram                  194.2     269.3    -75.1      10.1

Hold at the SRAM inputs is therefore met by hold buffers (6,340 inserted in
all, 4.7% of the area) and not by the lead. The SRAM clock must be taken from
a point of the tree whose measured arrival lies ahead of the bank's
registers, which the next pass does.

Paths that failed after the tree
================================

Before repair, with propagated clocks at SS:

.. code-block:: text

   gate_enable  u_dispatch.count[0]            -> u_gather.u_gate.u_icg/ENA          -172.5
   core_clk     u_reorder.outcome_read[0]      -> u_reorder.res_data[409]            -74.1
   output       u_sync.stage2                  -> res_valid                          -9.4

Repair closed all three at placement parasitics. At global route the worst
path runs inside a bank, from the queue entries through the way compare to
the write-back word, and from the bank result to the reorder outcome queue
across the block:

.. code-block:: text

   core_clk     g_bank[5].u_bank.entry[77]     -> g_bank[5].u_bank.writeback_word[67]  -211.5
   to_sram      g_bank[1].u_bank.issue_pointer[1] -> g_bank[1].u_bank.u_sram.u_ram      -94.4
   gate_enable  u_toeplitz.h2_tag[18]          -> u_dispatch.g_entry[7].u_gate.u_icg    -28.9

Timing repair at global route was tried and dropped. Setup repair took about
nine minutes, and hold repair with global-route parasitics reroutes and
retimes after each buffer, which had not finished after thirteen minutes.

Detailed routing
================

The first pass of the router (0th iteration) took 21.5 minutes on 7 threads
and 25 GB, and left 17,451 markers, most of them on M2 and a block of
``Rect Only`` markers on M5:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       62    450      0    990      0    283      0    585      0     74      0      5
   Recheck              9   2196      0   1486      0    381      0     85      0     23      0      0
   Rect Only            0      0      0      0      0      0      0   1722      0      0      0      0
   Short                0   1952     66    383      9    295     13    126     16    132      1      4
   eolKeepOut           0   3378      0    723      0    506      0     39      0     42      0      6

The first optimization iteration took about 24 minutes and left 3,827
markers, so the router converges, but slowly. Where the markers lie is read
from ``reports/5_2_route_drc.rpt`` once the router ends.

Not run or not met
==================

- Fill, extraction, ``6_final.odb``, the stream, the routed picture, the
  hand-off views and the sign-off run wait for detailed routing.
- Setup at global route is -209.8 ps with 1,003 failing endpoints, and timing
  repair at global route is not in the flow.
- The planned SRAM clock lead is negative at every SRAM.
- The views scripts were tried on the global-route database (LEF and the FF
  model were written); the stream script on the placed database.
