===================================
t07e: key SRAM row and VSS IR drop
===================================

Run r06 signed off the grid with VDD at 2.27% and VSS at 2.98% of 0.63 V,
against 2.4%:

.. code-block:: text

   OPEN  ir           fail drop/VSS: 2.9756 % (at most 2.4), 18.7 mV at sram_clock_buffer_11 (234.144, 49.14)

The worst node was the clock buffer of the eastmost key SRAM. The key SRAM
row stood against the east edge of the core, so its current ran into the
die's south-east corner, beyond the last bump column and 30 um from the
nearest VSS bump, and each pin channel of the row held only one core strap
of each net. Sign-off counts each key SRAM at about 7 mW, its view's own
power plus the specification's 1.0 mW, and each bank at the view's power
plus 1.47 mW since the limits were set for six banks.

Fix
===

Four floorplan trials (ir1 to ir4) were judged with the project's IR map
(``scripts/ir_maps.tcl``) on the detailed-placement database, each twice:
with the specification's SRAM power alone, and with each SRAM view's own
power added as sign-off adds it. The maps use a flat input activity of 0.2,
which gives about twice the routed cell power, so they read high: on r06's
database they gave 4.44% on VSS against sign-off's 2.98%.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - VDD / VSS, specification's SRAM power (%)
     - VDD / VSS, sign-off's count (%)
     - setup after detailed placement (ps)
   * - r06
     - \-
     - 2.26 / 2.59
     - 3.50 / 4.44
     - +20.2
   * - ir1
     - row centred on bump column 3, 10.8 um channels
     - 2.46 / 2.78
     - 3.48 / 3.53
     - +20.9
   * - ir2
     - key SRAM grid without halo, M7 at 2.88 um, 10.0 um channels
     - 3.30 / 2.75
     - 4.15 / 3.41
     - +17.3
   * - ir3
     - ir2 with 4.32 um gaps between pairs
     - 3.20 / 3.12
     - 3.89 / 3.86
     - +19.3
   * - ir4
     - ir1 with the key SRAM grid of ir2
     - 2.42 / 2.49
     - 3.32 / 3.14
     - +20.9
   * - ir4, phase flipped
     - VSS on the south-west bump
     - 2.52 / 2.73
     - 3.31 / 3.57
     - \-
   * - ir5 (run r08)
     - row back against the east edge, key SRAM grid of ir4
     - 2.40 / 2.68
     - 3.36 / 4.30
     - +19.8

ir4 was taken first. Its row spans x = 126.1 to 225.7 um, centred on bump
column 3, so its middle covers a VSS bump, its ends reach the VDD bumps of
columns 2 and 4, and the other net's bumps lie 28 um north. The key SRAMs
have a grid of their own with no halo, so core M5 and M6 straps reach into
every channel and gap, and M7 over them is at 2.88 um (the tool refuses
2.16 um, PDN-0175). The bump phase stays, because flipping it raised VSS.
Differences of about 0.3% between trials lie within the spread that the
placer's use of the row's gaps gives. A first try with the row between bump
rows 0 and 1 failed in the grid tool (PDN-0179) and came within 2.5 um of the
bank row.

Run r07 took ir4 through global route, where setup missed by 63.6 ps, and a
second tree-stage trial on the same placement (the earlier leaf-buffer
threshold of 20 um, no split) missed by 60.7 ps:

.. code-block:: text

   r07      Startpoint: u_toeplitz.partial[10]$_DFF_P_   Endpoint: u_toeplitz.h2_bank[1]$_DFF_P_   -63.6   slack (VIOLATED)
   trial    Startpoint: u_toeplitz.h2_tag[19]$_DFF_P_    Endpoint: u_ingress.ready$_SDFF_PP0_      -60.7   slack (VIOLATED)

In the trial, the path from the hash tag registers to ``desc_ready`` took
812 ps of data delay against 705 ps in r06, with the row standing across the
south band that the path crosses. In r07 the launching leaf of the H1 clock
stood 50 um east of its branch buffer, beside the moved row, and its
registers were clocked 128 ps after the capturing ones. The lines above are
condensed from the two global-route timing reports.

Because a floorplan that costs setup is to be fixed in the floorplan, the row
went back against the east edge (ir5) and kept the key SRAM grid. That grid
alone moves the map by little (VSS 4.30% against r06's 4.44% on sign-off's
count), so the VSS drop is expected to stay over the limit in r08. Not
checked in the trials: routing and DRC of the new straps, which r08 gives.
