==============================
r02: trial floorplan and place
==============================

The flow of commit 740b42d ran on the RTL of the same commit (six banks),
``make detail NUM_THREADS=4``, through synthesis, floorplan, scan swap,
global placement, repair and detailed placement in about five minutes.
Timing is at SS with the functional constraints, ideal clocks and placement
parasitics.

Outline and area
================

The outline comes from the cell area after the scan swap (8,680 um2) with
15% growth for repair, taps and the clock tree, plus the macro outlines
(9,831 um2), at 52% and 1.6:1.

.. code-block:: text

   core_um          247.10 x 155.52
   die_um           251.42 x 159.84
   cells            71436
   cell_area_um2    9033
   tap_area_um2     214.7
   macro_area_um2   9831.4
   utilization_pct  49.6

Setup by path group
===================

.. list-table::
   :header-rows: 1

   * - group
     - global placement, WNS (ps)
     - after repair
     - detailed placement
   * - core_clk
     - -1071
     - 7.1
     - 6.2
   * - input
     - 34.9
     - 104.8
     - 105.7
   * - output
     - -1029.7
     - 64.5
     - 78.4
   * - to_sram
     - -200.5
     - 19.1
     - 7.6
   * - from_sram
     - -20.8
     - 16.4
     - 19.6
   * - gate_enable
     - -971.2
     - 35.0
     - 33.4

The global placement figures are before any buffering. Repair inserted
1,011 buffers on 472 nets and 276 timing buffers, and resized 1,738 cells
(1,550 of them by threshold voltage). TNS is 0 after detailed placement.
The tightest path runs in each bank from ``compare_index`` through the queue
read and the way compare to ``writeback_word`` (+6.2 ps, about 28 levels).

Hold at FF with ideal clocks and placement parasitics was read in a separate
OpenSTA session on the same database: the worst is -22.5 ps at the key SRAM
write address pins, with -11.07 ns of TNS, mostly at SRAM inputs. No hold
repair has run, and the clock tree with its planned SRAM clock lead is not
built yet, so these misses are expected at this stage.

Other figures
=============

A trial global route gave no overflow at 13.7% usage. ``check_placement``
is clean and ``check_power_grid`` passes on VDD and VSS. 2.1% of the cells
are SLVT. ``scripts/cell_shares.tcl`` found 7,906 of 8,082 flops behind
clock gates (97.8%). pdngen skipped 109 M4 to M5 vias over the macros
(PDN-0110).

Not checked: the clock tree, scan chains (the SI pins are tied low), routing,
parasitic extraction, IR drop and every sign-off check after placement.
