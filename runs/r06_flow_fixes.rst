==========================
r06: fixes from r05's run
==========================

The frozen RTL and outline again, with the flow fixes of commit e8fcc5a:
pins one M5 wire wide, leaf clock buffers moved to their registers in the
tree stage, repair_design with a 20% slew margin at global route, and the
scan inputs' hold repaired there with their functional false path taken off.
``make final gds BUILD_DIR=build/r06 NUM_THREADS=12`` took 52 minutes from
synthesis to GDS, and the whole ``signoff run --record`` (commit a43f1a2,
``--out build/signoff/r06``) 12 minutes on 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - cells
     - utilization
   * - repair after the tree
     - +19.7
     - \- / +10.0
     - \-
     - \-
   * - global route, repaired
     - +0.6
     - +11.0 / +2.4
     - \-
     - \-
   * - final, extracted (flow's own report)
     - +0.6
     - +7.6 / -6.1 (28 endpoints)
     - 69,750
     - 50.6%

Detailed routing ended with no marker. SRAM clock lead at FF: 13.1 to 55.0 ps,
with 14.3 to 48.7 ps of hold slack at the SRAM pins.

Sign-off
========

SIGNOFF FAIL with 22 checks passed. Against r05, structure, DRC and setup now
pass, and the record check has its figures. DRC and record failed in this run
only because the pending list still held their r05 rows, which are removed.
The tool's lines for what still fails:

.. code-block:: text

   OPEN  rtl          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  slack        fail hold/func/FF: -0.006095 ns (at least 0), g_bank[0].u_bank.entry[5]$_DFF_P_/QN to u_toeplitz.partial[178]$_DFF_P_/SI; 1 of 18160 endpoints miss
                      fail hold/shift/SS: -0.044326 ns (at least 0), scan_en to g_bank[3].u_bank.clear_address[4]$_SDFFE_PP0P_/SE; 7 of 26690 endpoints miss
                      fail hold/shift/TT: -0.04142 ns ...; 17 of 26690 endpoints miss
                      fail hold/shift/FF: -0.037966 ns ...; 26 of 26690 endpoints miss
   OPEN  electrical   fail slew/func/SS: 51 pins over; worst _077788_/A1 0.4543 ns (at most 0.32)
                      fail slew/func/TT: 39 pins over; fail slew/func/FF: 37 pins over
   OPEN  clocks       fail slew/func/TT: 104.29 ps (at most 60), u_dispatch.write_pointer[2]$_SDFF_PP0_/CLK; 33 of 8423 pins over
   OPEN  ir           fail drop/VSS: 2.9756 % (at most 2.4), 18.7 mV at sram_clock_buffer_11 (234.144, 49.14)

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func (ps)
     - +0.6
     - +163.5
     - +221.4
     - +7.6
     - +0.5
     - -6.1
   * - shift (ps)
     - +2,948.6
     - +3,276.0
     - +3,465.6
     - -44.3
     - -41.4
     - -38.0

Port skew: 27.8 ps at SS, 16.9 at TT, 13.5 at FF (limit 45.5). Power of the
workload at SS: 84.71 mW (macros 60.88, clock 4.90, leakage 2.14). IR drop:
VDD 2.27%, VSS 2.98%. Mutants 28 of 30 and 19 of 20. Gate-level simulation
passed on the synthesized and the routed netlist.

Own checks on the routed netlist with its extracted parasitics at SS:

.. code-block:: text

   workload standard-cell power 23.778 mW (total 71.64 mW, macros 47.86 mW)
   quarter  7.967 mW   PASS quarter over workload 0.335 (limit 0.40)
   idle     2.371 mW   PASS idle over workload 0.100 (limit 0.15)
   PASS no SRAM enabled in the idle window
   flops 8423 gated 8242 share 0.9785 (at least 0.92)
   cells 69750 slvt 468 share 0.0067 (at most 0.35)
   SCAN PASS 16 chains, 1118 shift cycles

The power runs left 142 standard-cell outputs and the 1,152 SRAM data
outputs without activity, so full-load power reads slightly low.

What is left
============

- The shift-mode hold misses moved from the scan inputs (fixed) to
  ``scan_en`` at the SE pins. Functional mode holds ``scan_en`` at 0, so no
  repair in the flow sees these paths. The same treatment as for the scan
  inputs, timing ``scan_en`` for hold in the repair, is the next fix.
- One FF hold miss on a scan-chain SI pin, after detailed routing. The flow
  repairs nothing after routing, and the ECO attempt of r05 failed.
- 51 slew violations survive the margin at global route. They need repair on
  routed wires.
- The clock slew improved from 131 to 104 ps but 33 pins still exceed 60 ps.
- The VSS drop needs a grid or bump change.
