=======================================
t07c: register arrays and the rtl check
=======================================

Sign-off's ``rtl`` check stopped in runs r05 and r06 before it compared
anything:

.. code-block:: text

   OPEN  rtl          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The cells come from four unpacked register arrays, ``queue`` in the bank and
dispatch units, ``credits`` in the dispatch unit and ``outcome_queue`` in the
reorder unit. Every entry is written by its own ``always_ff``, on the entry's
own gated clock in the queues, so read_slang sees an array written from many
processes and makes it a memory. An earlier trial made the arrays packed,
which passed the check against r05, and was set aside because a bench run
on it failed. That failure could not be repeated: a minimal case of a packed
array written per entry from several gated clocks simulated correctly in
Verilator in both forms, and the a325570 RTL with only the four declarations
packed passed every bench run, also with random initial values. The sources
of the failed run match no commit, so its cause is unknown.

Fix
===

Commit 27fb1b5 makes each entry a register of its own inside its generate
block and packs the entries into an array of the old name by continuous
assignment. ``scripts/equiv_rtl.sh`` proves each changed module cycle-exact
against its a325570 version with Yosys (``clk2fflogic``, ``equiv_simple -seq
4``, ``equiv_induct -seq 4``, ``equiv_status -assert``), the SRAMs cut out as
shared ports. It runs in CI and fails on a copy whose queue entries are packed
in reverse order.

.. list-table::
   :header-rows: 1

   * - figure
     - a325570
     - 27fb1b5
   * - equivalence points proven (bank / dispatch / reorder)
     - \-
     - 1,529 / 635 / 6,205
   * - synthesized instances
     - 57,622
     - 56,752
   * - flops
     - 8,423
     - 8,423 (2,216 renamed)
   * - lint warnings for several drivers
     - 5
     - 2 (``u_reorder.work``, ``u_reorder.slot_bank``)
   * - ``rtl`` check
     - stops on ``$mem_v2``
     - 6 of 6 against a floorplan of the new netlist
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 30 of 30 / 20 of 20

The mutant figures moved with the draw and not with better tests. Without
memories, sign-off sets aside the two earlier survivors that show only with
``scan_en`` high (readback select in the configuration unit and the scan-enable
term of the key SRAM write), and the credit-reset mutant of the dispatch unit
is no longer drawn. No port test catches the first two, because a reset must
follow scan use; the third changes no signal, since the counting write
overrides the reset write out of reset and both load four in reset. The
``reset`` run now also applies a scan window in mid-traffic and the reset
after it (commit b451aab).

The check on the routed netlist of the new RTL is read in run r07.
