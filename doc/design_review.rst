==========================
Titmouse-FKH design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case, and the plan was changed before any RTL
was written. Rows R1 to R11 come from that review. Rows C1 to C3 are faults
in the interface that were found later, and whose fixes leave the plan as it
stands. Bench runs are named as in the Titmouse-FKH
specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A secret readback accepted one cycle after a secret write returned key
       words from the old secret and its last 32 bits from the new one. A
       table readback shortly after a table write returned the old table,
       which also did not fit the 352-bit key and hash fields.
     - high
     - A configuration descriptor waits in IN until stages G to D are empty.
       Secret and table readbacks are copied, one at a time, into a 384-bit
       readback register, and every slot has a done bit set at D.
     - ``config`` run, with readbacks directly after writes and between
       lookups
   * - R2
     - With ``res_ready`` low under random lookups, some bank soon holds more
       results than its queue of eight. Four lookups of one flow followed by
       nine misses to another bank overflow it without backpressure.
     - high
     - Four credits per bank, spent at dispatch and returned at retirement,
       with request and result queues of four.
     - ``backpressure`` and ``hazard`` runs, credit bounds in the message
       model
   * - R3
     - Clock gates held an idle bank's clock off during reset, so the clear
       never ran, the secret and table kept power-up values, and the first
       lookup to an idle bank was never captured, which hung the link.
     - high
     - The internal reset enables every gate, the clear enables its bank's
       gate, and each bank's request capture has its own gate on a
       registered early request flag.
     - ``reset`` and ``latency`` runs, the four-state reset simulation
   * - R4
     - ``rst_n`` falling between two edges left the registered
       ``desc_ready`` high at the edge where the reset acted, so a
       descriptor was handed over and dropped, and a result was offered.
     - high
     - ``desc_ready`` and ``res_valid`` are gated by the internal reset. What
       a reset discards is specified.
     - ``reset`` run, with reset at several phases of traffic and an access
       in the first cycle after reset, and the sign-off timing of the fall
       of ``rst_n`` to both ports
   * - R5
     - With 63 slots in use, two transfers on consecutive edges both found
       ``desc_ready`` high, and the second took a 65th slot. The dispatch
       queue overflowed the same way.
     - medium
     - The next value of ``desc_ready`` counts the transfer and the
       retirement of the current edge.
     - ``backpressure`` run filling the window and the dispatch queue
   * - R6
     - Two flows in one bucket with signature 0x1A2B and handles 100 and 200.
       Deleting the second cleared the first and kept the second.
     - medium
     - Delete carries the handle, and delete and the insert's duplicate check
       match signature and handle.
     - ``config`` run with keys chosen to share bank, bucket and signature
   * - R7
     - With ``NUM_BANKS`` at 6, a bucket readback of bank 6 had no credit
       counter, so the dispatch head waited forever.
     - medium
     - A readback bank or table entry of ``NUM_BANKS`` or more is malformed
       and gives ERROR.
     - ``config`` run with out-of-range banks and table entries
   * - R8
     - The table lookup, credit check and 200 um wire from D to bank 0 came
       to 726 to 763 ps, against about 729 ps at a gate enable whose clock
       leads the flops.
     - medium
     - The table lookup moves into H2 and the bank number is registered. The
       key SRAMs are written from the N register during H1.
     - placed timing at SS, reporting the paths into bank gates, request
       capture and SRAM pins
   * - R9
     - The cell budget left about 0.044 um2 for each cell outside the flops
       and the hash, below one NAND2, and a reset on every flop added about
       11,000 gates.
     - medium
     - Only control state and configuration registers are reset. The
       estimate became about 9,500 um2 after routing and a core near 261 x
       163 um.
     - cell count and area of the first synthesis and the first routed run
   * - R10
     - The IR budget counted each bank at its every-cycle 4.0 mW, so the IR
       run sat near 1.8 times full load. A sheet estimate then gave 2.5 to
       2.9% above the bank row against 2.4%.
     - medium (estimate)
     - Banks count at 1.15 mW and key SRAMs at 1.0 mW. Straps over the bank
       row are denser, and the bump array is centered on the die.
     - sign-off IR run with the bump feed points
   * - R11
     - The hazard rule gives exactly one key every four cycles on one flow,
       so a window that includes the pipeline fill reads below 250 per
       thousand cycles.
     - low
     - The rate is measured between two retirements in steady state over at
       least 64 results.
     - ``single_flow`` run
   * - C1
     - A second flow with the signature of a stored flow in the same bucket
       could be inserted, but lookups always hit the first, so it was never
       found.
     - medium
     - Such an insert writes nothing and returns COLLISION with the existing
       handle.
     - ``config`` run
   * - C2
     - An insert with state 0 reported success but stored an entry that
       reads as empty.
     - medium
     - State 0 is malformed and gives ERROR. State 1 is the recommended code
       for flows without TCP state.
     - ``config`` run
   * - C3
     - An epoch write overtook lookups still queued in the banks, so they
       wrote the new epoch.
     - medium
     - The epoch is captured at dispatch and carried with each request to the
       compare stage.
     - ``hazard`` run

Layout results
==============

Rows R8 to R10 rest on layout runs. Run r05, the first routed pass of the
frozen RTL, gave these results:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - item
     - result
     - status
   * - R8
     - Paths into the gate enables, the request capture and the SRAM pins
       met at global route (gate enables +7.2 ps, SRAM inputs +5.1 ps). In
       sign-off the only setup miss at SS was three hash-stage endpoints
       (-29.2 ps).
     - met for the paths of R8
   * - R9
     - 9,440 um2 of standard cells after routing with the six-bank RTL,
       against the 9,500 um2 estimate.
     - met
   * - R10
     - The sign-off IR run with the bump feed points gave 2.27% on VDD and
       2.98% on VSS. The VSS peak lies at the east end of the key SRAM row.
       With each SRAM counted once and the bump array offset to put bumps
       of both nets over that row's east end, release 1.1 (run r15) gave
       2.18% on VDD and 2.06% on VSS.
     - met in release 1.1 (run r15)

Release 1.2 review
==================

The plan for release 1.2, which gates the twelve key SRAM clock ports as an
ECO on release 1.1, was reviewed in the same way. Rows D1 to D3 are its
faults, each fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - A gate fed from the leaf that drove the SRAM pin moves the SRAM clock
       later by the gate delay, so hold at the SRAM inputs at FF falls by
       that delay on about 470 pins, inside a frozen placement.
     - high
     - Each gate is fed one stage above that leaf, so the SRAM pin arrival
       stays within a few picoseconds of release 1.1. The enable paths are
       budgeted against the earlier gate clock at SS.
     - ECO sign-off timing at SS and FF in both modes, with SRAM pin
       arrivals before and after
     - met at FF in release run r16 (and before it in trial t17), with a
       shortfall at SS: each gate hangs on the removed leaf buffer's input
       net. At FF
       every key SRAM clock pin is within 1.5 ps of release 1.1, at SS
       5.1 to 8.2 ps later, more than the plan's few picoseconds, because the
       gate size was chosen with the new nets read without wire. Hold at the
       key SRAM inputs at FF is 7.6 ps and more (8.9 before). Read-enable setup at SS is 41.7 ps and more after
       one SLVT swap; write enables 356.6 ps and more. Sign-off setup and
       hold pass in both modes at every corner (``runs/r16_release.rst``).
   * - D2
     - With the gate's test enable tied low, a shift edge that leaves a 1
       on ``n_valid`` clocks all five key word SRAMs.
     - low
     - Each functional enable is ANDed with the inverse of ``scan_en`` in
       the wrapper.
     - scan shift simulation counting key SRAM clock edges while
       ``scan_en`` is high, and the four-state reset run
     - met on the patched RTL (``make eco-scan-clock``, in CI) and on the
       ECO netlist of release run r16 (own check ``scan_clock_netlist``, as in
       trial t17): no key
       SRAM clock edge in 1,000 shift cycles. The count fails on the frozen
       RTL and on release 1.1's netlist, 6,000 edges on each port kind. The
       four-state reset run passes on the patched RTL (CI) and in r16.
   * - D3
     - Hold buffers near the key SRAM pins, or a resize that changes a
       footprint, move start cells, and the frozen placement fails.
     - low
     - Every start cell is fixed before ECO placement, and repair inserts
       buffers and resizes within a footprint only. Only the six removed
       leaf buffers are listed under ``except``, by name.
     - sign-off's ``frozen`` check in the ECO's configuration, and the fault
       ``moved_bank_clock_buffer``, which moves a bank SRAM clock buffer and
       must fail it
     - met in release run r17 (as in r16 and trial t17): ``frozen`` passes
       with ports, pins, pin order, outline and placement kept; 24 cells
       added, 6 removed (the leaf buffers, listed by name), 1 resized (an
       SLVT swap), 0 moved. The fault ``moved_bank_clock_buffer`` fails it.
