===================================
r05: frozen RTL, routed and signed
===================================

This is the first pass of the frozen RTL (commit a325570) on the frozen
outline, with the clock tree that gives the SRAMs their lead, built by
``make route fill final gds`` at commit 77e233c with ``BUILD_DIR=build/p2``
(6 threads to global route, 12 for detailed routing), plus the fill of commit
67ad84a in every threshold flavour. It is the first run that reached a routed,
streamed database, and the first whole ``signoff run`` (at commit 2b3e7f2,
``--out build/signoff/r05``, 16 minutes on 8 threads).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold SS / FF (ps)
     - cells
     - utilization
     - time
   * - repair after the tree
     - +11.9
     - 0
     - \- / +9.8
     - \-
     - \-
     - 5 min
   * - global route, repaired
     - -1.7
     - -1.7
     - +14.6 / +9.9
     - 70,297
     - 50.6%
     - 9 min
   * - detailed route
     - \-
     - \-
     - \-
     - 70,297
     - 50.6%
     - 42 min, 0 markers
   * - final, extracted (flow's own report)
     - -29.2
     - -31.1
     - +16.2 / +1.4
     - 70,297
     - 50.6%
     - 1 min

The router converged in eight iterations, from 12,417 markers after the
first to none, with 29.6 GB at its peak. Global routing left no overflow
(21.8% usage). The SRAM clock lead at FF, from the final database, is
0.7 to 58.5 ps with positive hold at every SRAM data pin, against -16 to
-75 ps in r03, and cts_repair inserted 5,442 hold buffers against 6,340.

Sign-off
========

The verdict was SIGNOFF FAIL with 21 checks passed. The tool's lines for
each failing group:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail constant_output: 38 constant outputs not listed under [[allow]] what = "constant_output": res_data[410], ...
   ERROR rtl          0 of 1 items passed
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/fkh_pkg.sv:98: ERROR: syntax error, unexpected ')', expecting OP_CAST
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 186 pins over; worst _073249_/A1 0.4525 ns (at most 0.32), _073248_/Y 0.4457 ns (at most 0.32)
           fail slew/func/TT: 21 pins over; worst u_toeplitz.u_h1_gate.u_icg/SE 0.3654 ns (at most 0.32), load_slew2612/A 0.3579 ns (at most 0.32)
           fail slew/func/FF: 21 pins over; worst u_toeplitz.u_h1_gate.u_icg/SE 0.3775 ns (at most 0.32), load_slew2612/A 0.3698 ns (at most 0.32)
   FAIL  slack        38 of 42 items passed
           fail setup/func/SS: -0.029182 ns (at least 0), u_toeplitz.partial[0]$_DFF_P_/QN to u_toeplitz.h2_bank[0]$_DFF_P_/D; 3 of 18160 endpoints miss
           fail hold/shift/SS: -0.073231 ns (at least 0), scan_in[8] to g_bank[3].u_bank.clear_address[3]$_SDFFE_PP0P_/SI; 17 of 26690 endpoints miss
           fail hold/shift/TT: -0.059589 ns (at least 0), scan_in[8] to ...; 31 of 26690 endpoints miss
           fail hold/shift/FF: -0.052526 ns (at least 0), scan_in[8] to ...; 43 of 26690 endpoints miss
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.9752 % (at most 2.4), 18.7 mV at sram_clock_buffer_11 (234.144, 49.14)
   FAIL  drc          3 of 4 items passed
           fail rule/M5.W.3: 998 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (140.89, 0.19) in fkh, ...
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 130.94 ps (at most 60), u_dispatch.read_pointer[2]$_SDFF_PP0_/CLK; 48 of 8423 pins over
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for fkh: run once with --record, and commit it

Slack by mode and corner (ps), worst endpoint:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -29.2
     - +148.8
     - +198.5
     - +16.2
     - +8.2
     - +1.4
   * - shift
     - +2,954.8
     - +3,293.6
     - +3,483.4
     - -73.2
     - -59.6
     - -52.5

Power of the workload at SS was 84.74 mW (macros 60.87 mW, of which the
SRAM figures are estimates, clock 4.91 mW, leakage 2.14 mW). VDD dropped
2.27% (14.3 mV) and VSS 2.98% (18.7 mV) against 2.4%. Port skew passed at
every corner (32.5 ps at SS against 45.5 ps).

Causes
======

- structure: bits 410 to 447 of ``res_data`` are zero by the interface's
  definition. The configuration now lists them with that reason.
- rtl: the check reads the RTL without flattening its four unpacked register
  arrays and stops on their memory cells. Written as packed arrays with
  ascending ranges, the same RTL passed the check against this netlist (6 of
  6 items), but Verilator then simulated the per-entry writes of one packed
  variable from several gated clocks wrongly (the ``backpressure`` run
  failed), so the RTL keeps its arrays and the item is listed as a tool
  limitation.
- slack, electrical, clocks: the setup miss is three endpoints in the hash
  stage. The scan inputs are false in the functional constraints, so no hold
  repair saw them. The slews are left from repair on global-route wires. The
  clock slews sit on leaf nets whose buffer stands up to 90 um from its
  registers (``clknet_4_10__leaf_clk_regs``), as the tree builder placed it.
  Commit e8fcc5a moves such leaf buffers to their registers in the tree stage,
  repairs slew with a 20% margin at global route, and repairs the scan
  inputs' hold there with their functional false path taken off.
- drc: pins were drawn 48 nm wide, twice M5's minimum width. ``flow/pins.tcl``
  now draws them one wire wide.
- ir: the VSS peak lies at the east end of the key SRAM row, about 30 um from
  the nearest VSS bump, where only VDD bumps stand close. The grid or the
  bump phase must change, which needs a new floorplan.

ECO on the routed database
==========================

An ECO script was tried on this database: extraction, the same repairs on
the extracted wires, narrowed pins and moved leaf buffers, then legalization
of the changed cells only, an incremental global route and a detailed route
of the 2,203 changed nets. Repair found 3 setup endpoints, 62 slew
violations and 332 hold endpoints, and inserted 365 hold buffers, but the
detailed route climbed to
1,593,407 markers by 70% of its first iteration, with 43 GB in use, and was
stopped. The cause was not found, so the fixes went into the flow instead
(run r06), and no ECO stage is part of the flow yet.
