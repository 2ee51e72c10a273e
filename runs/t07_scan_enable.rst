=====================================
t07d: scan enable tree and shift hold
=====================================

Run r06 missed hold in shift mode from ``scan_en`` to the SE pins:

.. code-block:: text

   fail hold/shift/SS: -0.044326 ns (at least 0), scan_en to g_bank[3].u_bank.clear_address[4]$_SDFFE_PP0P_/SE; 7 of 26690 endpoints miss
   fail hold/shift/TT: -0.04142 ns ...; 17 of 26690 endpoints miss
   fail hold/shift/FF: -0.037966 ns ...; 26 of 26690 endpoints miss

Shift mode gives ``scan_en`` a minimum input delay of 0 against the mean
clock arrival at the registers, so its paths must arrive after the latest
register clock plus the hold time. No stage of the flow timed shift mode.
Functional mode holds ``scan_en`` at 0, so its net was left to repair_design
as a high fanout net, and 1,038 repair buffers of r06 served it with no
regard for hold. The same constant also kept repair off its slew
(runs/t07_data_slew.rst).

Fix
===

The placement stage now builds a designed tree after the chains are
stitched (``flow/scan_enable.tcl``): 512 BUFx4 leaves at the centre of at
most 24 sinks, a BUFx8 for each half of each chain's stripe, BUFx8 branches
and a BUFx4 trunk from the north pin, with stages added until the earliest
sink sees the planned insertion delay. The specification (section Test,
Scan enable distribution) derives the insertion delay from the clock tree's
spread: at least 100 ps past the mean clock arrival at FF and 170 ps at SS,
24 ps above the requirement. The repair stages after the tree and at global
route run a second session with the shift constraints that repairs hold in
shift mode, and a third that reports functional timing after it
(``flow/shift_hold.tcl``). This also covers ``scan_in``, whose special case at
global route is gone.

The trial built the tree on r06's placed database and ran the later stages to
global route with the new sessions (3 threads, not routed):

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - trial
   * - buffers on ``scan_en``
     - 1,038 (repair)
     - 558 (tree), 0 added by repair
   * - worst slew on the tree at global route, SS (ps)
     - 361 at SE pins (sign-off, extracted)
     - 175 at a leaf input, 139 at SE pins
   * - ``scan_en`` hold slack after the tree repair, SS / FF (ps)
     - -46 (r06's database in a shift session)
     - +233 / +125
   * - shift hold after the tree repair, SS / FF (ps)
     - \-
     - -66.8 / -51.6 before the shift session (scan_in), +12.3 / +10.0 after
   * - shift hold at global route, SS / FF (ps)
     - \-
     - +11.6 / +10.0
   * - functional setup at global route (ps)
     - +0.6
     - +0.5
   * - functional hold at global route, SS / FF (ps)
     - +11.0 / +2.4
     - +11.6 / +10.0

The shift sessions added 38 hold buffers after the tree and 5 at global
route. The routed result and sign-off's figures are in run r07.
