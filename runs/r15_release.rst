=====================================
r15: release 1.1, SIGNOFF PASS
=====================================

Run r15 ran ``SIGNOFF_RECORD=1 RUN_NAME=r15 make signoff NUM_THREADS=12``
once, uninterrupted, on a fresh clone of commit 5b4d55a with an empty build
folder, beside the locked limits, so sign-off's lock check ran. It started at
10:43 UTC. The views were written at 13:31, sign-off's verdict was logged at
13:42 and the last own check ended at 13:51 (3 h 8 min in all, by the logs'
times). No other run held the route lock, so no stage waited for it.

.. code-block:: text

   SIGNOFF PASS fkh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           pass drop/VDD: 2.1832 % (at most 2.4), 13.8 mV at sram_lead_buffer_22 (234.036, 49.41)
                      pass drop/VSS: 2.0559 % (at most 2.4), 13 mV at sram_clock_buffer_11 (234.144, 49.14)
   PASS  clocks       pass slew/func/TT: 29.663 ps (at most 60), u_ingress.window_count[3]$_SDFF_PP0_/CLK; 0 of 8423 pins over

Every own check passed: scan_shift, xcheck, floorplan, cell_shares,
gate_clock_slew, power, views_bad, liberty_budget_bad and ir_maps. Release
1.1 is tagged ``release-1.1`` on commit 5b4d55a. The figures below are
sign-off's unless the row names an own check.

What changed from r14
=====================

Commit c73b3b6 and the record and feed points of 5b4d55a:

* The tree stage splits a leaf whose registers stand on both sides of an
  SRAM. In r15 it moved 214 leaf buffers and split 63 leaves, 45 of them at
  an SRAM. The register pin that failed in r14 is no longer among the worst;
  the worst register clock slew at TT is 29.7 ps against 67.7 in r14.
* The flavour stage holds paths from input ports to 21 ps. In r15 it found
  nothing to mend: hold at FF read 7.4 ps in the flow before and after the
  stage, with no flavour swap and no delay cell, so the stage's own route
  (``flow/eco_vt_route.tcl``) did not run. That route has still not run to
  its end on any database.
* The feed points follow r14's floorplan database, and r15's floorplan
  gave the same points (``signoff/fkh.bumps.toml`` unchanged by the run).

Figures
=======

.. list-table::
   :header-rows: 1

   * - item
     - r13 (release 1.0)
     - r14
     - r15 (release 1.1)
   * - setup func SS / TT / FF (ps)
     - +4.7 / +129.9 / +205.0
     - +18.5 / +154.5 / +218.3
     - +14.9 / +155.7 / +220.7
   * - hold func SS / TT / FF (ps)
     - +18.5 / +12.7 / +1.1
     - +20.7 / +13.0 / +5.3
     - +10.3 / +11.1 / +6.2
   * - setup shift SS / TT / FF (ps, least of setup and recovery)
     - +896.7 / +902.6 / +903.2
     - +896.9 / +902.7 / +903.2
     - +902.9 / +905.2 / +906.5
   * - hold shift SS / TT / FF (ps)
     - +18.5 / +12.7 / +1.1
     - +20.7 / +13.0 / +4.7
     - +10.3 / +11.1 / +6.2
   * - register clock slew at TT (ps)
     - 36.4
     - 67.7, one pin over
     - 29.7
   * - worst clock gate CLK slew at TT (ps, own check)
     - 93.9
     - 43.3
     - 48.2 (``g_bank[5].u_bank.u_bank_gate.u_icg/CLK``), 0 of 93 over 60
   * - port skew SS / TT / FF (ps)
     - 24.8 / 18.5 / 15.0
     - 25.3 / 23.9 / 24.1
     - 24.7 / 20.7 / 19.7
   * - worst data slew at SS (ps, limit 320)
     - 261.2
     - \-
     - 318.0 (``_84905_/A``)
   * - static IR drop VDD / VSS
     - 2.35% / 2.85% (old limits)
     - 2.18% / 2.03%
     - 2.18% (13.8 mV) / 2.06% (13.0 mV)
   * - power in sign-off (mW)
     - 87.1
     - 71.9
     - 71.9, of which 47.9 SRAM views
   * - idle / quarter over full load (standard cells, own check)
     - 0.097 / 0.333 of 24.26 mW
     - 0.101 / 0.336 of 23.83 mW
     - 0.099 / 0.335 of 23.90 mW
   * - gated flops / SLVT cells (own check)
     - 97.85% / 0.85%
     - 97.85% / 0.85% (596 of 70,142)
     - 97.85% (8,242 of 8,423) / 0.80% (559 of 70,214)
   * - placed cells, cell area, utilization
     - 71,453, 9,494.8 um2, 50.8%
     - 70,142, 9,399.9 um2, 50.5%
     - 70,214, 9,405.3 um2, 50.5%
   * - die area (um2)
     - 40,256.7
     - 40,256.7
     - 40,256.7
   * - ECO cells changed, round 1 / round 2 (func)
     - 792 / 51
     - 205 / 77
     - 142 / 40
   * - router markers after the main route and each ECO route
     - 0
     - 0
     - 0

The worst hold paths at every corner are input-port paths from
``desc_data`` into ``u_ingress.in_desc`` (``desc_data[1]`` at SS and TT,
``desc_data[559]`` at FF), and they are the same in both modes. The scan_in
port path that set shift hold at FF in r14 (4.7 ps) no longer binds: hold at
FF is 6.2 ps in both modes, so the target of 5 ps or more is met in func and
in shift. The flavour stage still times func only, so a shift-only port path
under 5 ps would not be mended by it; none occurred in r15.

Setup at SS binds at ``u_reorder.outcome_read[0]`` to
``u_reorder.res_data[396]`` (+14.9 ps). Setup at TT and FF binds at
``desc_valid`` to the ingress clock gate's enable.

SRAM power per instance
=======================

Sign-off's power of r15 (its ``power/instances.tsv``, total per instance)
gives 6.058 to 6.064 mW for each key SRAM against the specification's
1.0 mW, and 1.743 to 2.103 mW for each bank against 1.44 mW, as in r14. Every
SRAM's view power is above the specification's figure for it.

Noticed
=======

* The worst data slew at SS is 318.0 ps at ``_84905_/A`` against the limit of
  320 ps, 2 ps of margin; release 1.0's worst was 261.2 ps. Sign-off passed
  it, and no cause was looked for in this record.
* Hold at SS and TT fell from about 20 ps in r14 to 10 to 11 ps in r15 on the
  ``desc_data`` port paths. It is still positive at every corner.
* The main route took 38 minutes (11:07 to 11:45), against 56 in r14, and no
  stage waited for the route lock.
