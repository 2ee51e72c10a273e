====================================
r08: closure pass with the ECO stage
====================================

The second closure pass ran every class fix of the closure plan from a clean clone
with an empty build folder: the RTL of commit 27fb1b5, the scan enable tree
and the repair sessions in shift mode, the tree stage's leaf rule, the key
SRAM row back against the east edge with its own grid (floorplan trial ir5),
and the ECO stage. ``make grt`` and then ``make signoff`` ran on 12 threads
from commit 4e86f1a. Make was restarted twice, each time after a fix that
the run itself had shown, and each restart redid only the stages whose inputs
had changed:

- The ECO's incremental detailed route stood at 2,526 and then 726 markers
  after two passes for 108 changed cells. It was stopped, and the ECO route
  now routes every signal wire again from the guides (commit 5626779). The
  ECO stage ran again from its start.
- The SPEF view's read-back then failed with 9,653 loaded nets
  unannotated. The scan enable tree had named its 558 nets after their
  buffers, and a SPEF node of such a net reads as a pin of the buffer. The
  final stage now renames such nets (commit 6fa67f3), and the final stage,
  the stream, the views and the sign-off ran again.

Synthesis to global route took 20 minutes and detailed routing 39. In the ECO
stage that stood, the repair sessions took 4 minutes and the route 35.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - shift hold SS / FF (ps)
     - slew violations
   * - detailed placement
     - +19.8
     - \-
     - \-
     - \-
   * - repair after the tree
     - +8.0
     - +16.1 / +10.0
     - -115.8 / -62.5 before the shift session, +16.1 / +10.0 after
     - \-
   * - global route, repaired
     - +1.2
     - +18.8 / +9.9
     - +18.2 / +9.9
     - \-
   * - detailed route, extracted (before the ECO)
     - -37.8 (4 endpoints)
     - +15.8 / -2.0 (2)
     - -5.0 / -2.4 (1)
     - 3
   * - ECO repair, before its route
     - +1.0
     - \-
     - \-
     - 0
   * - ECO, routed again and extracted
     - -0.2 (1 endpoint)
     - +7.8 / -7.0 (3)
     - +7.8 / -7.0 (3)
     - 0

The leaf rule moved 147 leaf buffers and split 14 leaves. The scan enable
tree has 558 buffers and reached its sinks 350.9 to 481.4 ps after the pin
at SS at placement. The ECO changed 103 cells in functional mode (71 buffers
for slew, 17 resized for setup, 5 hold buffers) and 5 in shift mode, and
rerouted 208 nets; its route ended at 0 markers after five passes (14,021,
1,434, 654, 17, 0). Routing every wire again moved the slack that the repair
had reached, so one setup endpoint and three hold endpoints at FF came back.

Sign-off
========

The whole ``signoff run`` of ``make signoff`` (``--out build/signoff/fkh``
in the clone, 10 minutes on 12 threads) gave SIGNOFF FAIL with 23 checks
passed. Against r06, ``rtl`` now passes, and clock slew, data slew and every
shift-mode path from ``scan_en`` and ``scan_in`` meet their limits. The
tool's lines for what still fails:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.000246 ns (at least 0), u_toeplitz.partial[10]$_DFF_P_/QN to u_toeplitz.h2_bank[0]$_DFF_P_/D; 1 of 18160 endpoints miss
                      fail hold/func/TT: -0.000921 ns (at least 0), u_reorder.readback[189]$_DFF_P_/QN to u_config.table_entries[238]$_SDFF_PP0_/SI; 1 of 18160 endpoints miss
                      fail hold/func/FF: -0.007046 ns (at least 0), u_reorder.readback[189]$_DFF_P_/QN to u_config.table_entries[238]$_SDFF_PP0_/SI; 3 of 18160 endpoints miss
                      fail hold/shift/TT: -0.000921 ns ...; fail hold/shift/FF: -0.007046 ns ... (the same SI pins)
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.047025 ns (at most 0.04545), u_ingress.in_desc[448]$_DFF_P_/CLK at 0.3083, mean 0.3553; 16 of 1073 port registers over
   OPEN  ir           fail drop/VSS: 2.8406 % (at most 2.4), 17.9 mV at sram_clock_buffer_11 (234.144, 49.14)
   FAIL  record       fail hold_slack_ns: -0.007046, recorded as -0.044326 (within 0.0182)

The electrical and clocks checks also failed on their pending rows for slew,
which no longer had anything under them; the rows are removed.

.. list-table::
   :header-rows: 1

   * - class
     - r06
     - r08
   * - ``rtl``
     - stops on ``$mem_v2``
     - pass, 6 of 6
   * - shift hold SS / TT / FF (ps)
     - -44.3 / -41.4 / -38.0, ``scan_en`` to SE
     - +7.8 / -0.9 / -7.0, on three SI pins; ``scan_en`` and ``scan_in`` met
   * - functional hold SS / TT / FF (ps)
     - +7.6 / +0.5 / -6.1
     - +7.8 / -0.9 / -7.0
   * - data slew, worst at SS (ps)
     - 454.3, 51 pins over
     - 288.2, none over
   * - clock slew, worst at TT (ps)
     - 104.3, 33 pins over
     - 50.1, none over
   * - setup SS / TT / FF (ps)
     - +0.6 / +163.5 / +221.4
     - -0.2 / +149.0 / +216.0
   * - port skew SS / TT / FF (ps, limit 45.5)
     - 27.8 / 16.9 / 13.5
     - 47.0 / 34.1 / 30.4
   * - IR drop VDD / VSS
     - 2.27% / 2.98%
     - 2.32% / 2.84%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
   * - cells / cell area / utilization
     - 69,750 / 9,414.7 um2 / 50.6%
     - 69,261 / 9,328.9 um2 / 50.3%
   * - sign-off power, workload at SS
     - 84.71 mW
     - 86.30 mW

The port skew came with the tree stage's leaf splits, which lightened some
port-register leaves that the tree builder had balanced; r06 moved almost no
leaf. The hold misses are scan-chain paths whose hold the ECO had met on the
old wires. The next step is a repair round after the ECO route, and leaf
splits that leave the port registers' branch as built.
