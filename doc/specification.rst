==========================
Titmouse-FKH specification
==========================

Titmouse-FKH is the flow-key extraction and hash slice of the firewall ASIC.
The chip carries eight of them, one behind the extension-chain walker of each
400GbE port. A slice takes one header descriptor per cycle, gathers the
layer-4 fields, orders the two endpoints into a direction-free 320-bit key,
hashes the key with a 352-bit Toeplitz secret, looks the flow up in
``NUM_BANKS`` bucket banks and returns key, hash, hit and connection handle in
descriptor order. It is hardened in ASAP7 as one flat block, with top module
``fkh``, at 909 ps (1.1 GHz). Every timing figure in this document is at SS,
0.63 V and 100 C with 5% OCV unless stated otherwise.

Ports, formats, status codes and the visible behaviour are defined in the
Titmouse-FKH interface. This document describes how the slice meets them.

``NUM_BANKS`` is set in ``fkh_pkg``. Eight banks were planned and 6 to 8 are
allowed after trial synthesis. The first synthesis of the complete RTL gave
66,790 instances at eight banks, 64,026 at seven and 60,458 at six, all above
the planned 50,000, so ``NUM_BANKS`` is 6, the count nearest the plan. The
corrected planned size is about 60,500 instances after synthesis, with six
banks and six key SRAMs. The sustained rate scales with the bank count, and
six banks still exceed the specification's 0.85 keys per cycle.


Pipeline
========

Cycle ``n`` ends with the clock edge that loads its stage register. A
descriptor is accepted at the end of cycle 0. The stages from G to D never stall.

.. list-table::
   :header-rows: 1
   :widths: 7 7 56 30

   * - cycle
     - stage
     - registered at the end
     - place
   * - 0
     - IN
     - input register, slot number
     - strip along the south edge, west half
   * - 1
     - G
     - ports, ICMP identifier or SPI, classified fields
     - south-west
   * - 2
     - N
     - normalized key
     - south-west
   * - 3
     - H1
     - AND terms and five XOR levels, 10 partial sums for each of the 32 hash
       bits. The key words from N are written to five key SRAMs.
     - middle of the south band
   * - 4
     - H2
     - 32-bit hash, then the indirection lookup, so that the bank number is
       registered
     - middle of the south band
   * - 5
     - D
     - hash word and slot data written to the sixth key SRAM, dispatch by
       bank credit into the request register
     - middle of the south band
   * - 6
     - Q
     - request captured in the bank's request queue
     - bank channel
   * - 7
     - I
     - bank issue, SRAM address sampled
     - bank channel
   * - 8
     - R
     - 128-bit read register
     - bank channel
   * - 9
     - C
     - way compare, write-back word, result captured at the retire unit
     - bank channel to south-east
   * - 10
     - O
     - head result joined with its prefetched key and hash in the output
       register
     - south-east strip

``res_valid`` is high in cycle 11, so the latency of bank work without
contention is 11 cycles against the specification's limit of 13. A
descriptor without bank work has its done bit set at D and retires without a
bank result, so its ``res_valid`` is high in cycle 8. The request register at
D gives the wide request bus a whole cycle to cross from the dispatch logic in
the south band to the bank channels along the north edge, and it lets each
bank gate its request capture on a registered flag. That stage is the one
extra register stage across the block that the latency limit allows.

Results leave in order at one per cycle, so a result that bank contention
delays holds back every later result. While one descriptor arrives per cycle
that delay does not drain, and the latency returns to 11 cycles only after
the input pauses for as long as the delay. A credit stall of requests that
write nothing (misses to one bank) adds up to two cycles. A bucket hazard or
a credit stall of requests that write back adds more. Two back-to-back hits
on one bucket, for example, give a latency of 14 cycles to the second hit and
to every lookup that follows it in the same stream.

``desc_ready`` is driven by a flop. Its next value accounts for the transfer
and the retirement at the current edge. It is raised only when the bank clear
is complete, the window has a free slot, and the dispatch queue has room for
every descriptor in IN to H2 plus one more.

The output stage is a two-entry buffer. ``res_ready`` drives only that
buffer's gates, and the retire unit sees a registered room signal, so no
combinational path runs from ``res_ready`` into the retire logic.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - module
     - function
     - main state
   * - ``fkh_ingress``
     - input register, kind decode, slot allocation, admission,
       ``desc_ready``
     - 640-bit input register, window and credit counters
   * - ``fkh_gather``
     - layer-4 fields from the window at the offset
     - G register
   * - ``fkh_normalize``
     - endpoint order and key assembly
     - N register
   * - ``fkh_toeplitz``
     - two-stage Toeplitz hash
     - secret (352 bits), partial sums (320 bits)
   * - ``fkh_config``
     - secret, table and epoch writes and their readback
     - indirection table (128 x 3 bits), epoch
   * - ``fkh_dispatch``
     - in-order dispatch queue, four credits per bank
     - dispatch queue (8 entries), credits
   * - ``fkh_bank`` (one per bank)
     - request capture, request queue, issue with hazard check, read,
       compare, write-back, clear after reset
     - request queue (4 entries), read register, write-back register,
       buckets in flight
   * - ``fkh_reorder``
     - key SRAM window, retirement, readback register, output buffer,
       ``res_*``
     - done bit and bank number per slot, result queues (4 per bank),
       384-bit readback register, two-entry output buffer
   * - ``fkh_bank_sram``
     - wrapper of ``fakeram_256x128``
     -
   * - ``fkh_key_sram``
     - wrapper of ``fakeregfile_64x64``
     -
   * - ``fkh_clock_gate``
     - wrapper of the ICG cell
     -
   * - ``fkh_sync``
     - two-stage reset synchronizer
     -

The gather, normalize and hash stages follow the rules of the Titmouse-FKH
interface, sections Layer-4 gather, Flow key and Toeplitz hash. The hash is
split over two stages so that the last XOR levels and the 128-entry table
lookup share one cycle. H1 reduces each hash bit's 320 AND terms by five XOR levels to 10
partial sums, and H2 finishes the four remaining levels before the 128-entry
table lookup.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 45 25

   * - macro
     - count
     - use
     - size
   * - ``fakeram_256x128``
     - 6 (``NUM_BANKS``)
     - bucket banks, single port, read and write-back
     - 16.72 x 84 um
   * - ``fakeregfile_64x64``
     - 6
     - five hold the key words, one holds the hash and slot data, for 64
       slots in flight
     - 8.36 x 28 um

Both macros have typical-only Liberty models, so their timing carries a 10%
derate and every figure resting on them is an estimate. The shipped
simulation models do not match the LEF pins, so the project keeps its own
models with the LEF pin names. The SRAM wrappers force chip enable and write
enable low while ``scan_en`` is high.

The key SRAMs are addressed by slot number. The key words are written from
the N register during H1, and the hash word at D. The retire unit reads the
head slot's words ahead of its result, so that O only joins them. A key SRAM
read is enabled only for a slot that holds a descriptor, so no SRAM is
enabled while the slice is idle.


Bank operation and ordering
===========================

A bank credit is spent at dispatch and returned when the result retires. Four
credits per bank therefore bound its request queue, its pipeline and its
result queue together, and no queue can overflow. The dispatch queue issues
in order, so a head waiting for a credit holds back the descriptors behind
it.

Each bank serves its request queue in order. A request uses the SRAM port
for one read and, for a lookup hit, an insert or a delete, one write-back
three cycles after the read. A write-back has priority over a new read. A
read whose bucket matches a read still in R or C, or the write-back in
flight, is held back. The issue decision, including this bucket check, is
made within one cycle, because a late decision would let a stale read pass a
write-back.

These rules give one flow one key every four cycles (read, read register,
compare, write-back) when its descriptors write back, and one every three
cycles when they write nothing, because a read is then held only against R
and C. A bank sustains half a lookup per cycle. With six banks and
near-uniform table entries (22 or 21 of the 128 entries each), each bank is
offered about 0.17 lookups per cycle at full load.

The results of one bank leave it in request order. The retire unit takes the
head slot's result from the queue of the bank that the slot records. The
head retires when its done bit, set at D, is set and, for bank work, when its
result heads its bank's queue.

Each request carries the epoch captured at D to the compare stage, so an
epoch write never reaches a request dispatched before it. A configuration
descriptor waits in IN until every stage from G to D and the dispatch queue
are empty and then acts,
with ``desc_ready`` low meanwhile. Every earlier descriptor has then used the
old secret, table and epoch, and every later one uses the new values. A
secret or table readback copies the value into the readback register at that
moment. A second such readback waits in IN until the first has retired.
The writes and the readback copy are made at the edge after the descriptor
acts, from registered strobes. No later descriptor has reached H1 by then,
and the input register still holds the payload, so the outcome is the same,
and the admission logic ends at a flop instead of a clock-gate enable.

A READ_ENTRY descriptor does not wait in IN. It is bank work like a lookup,
so the bank's in-order queue already places it after every earlier request
to its bucket and before every later one. From IN to D it carries its bucket
and way in the handle field of the stage tag and its bank in the state field,
and dispatch sends it to that bank with the way in the low signature bits.
Malformed descriptors and the other configuration kinds are not bank work.
They take no credit, and their done bit alone lets them retire.

A table entry can be changed while lookups to its old bank are queued. Those
lookups finish in the old bank, because the bank number was fixed at H2.

The outcome of any mix of requests is therefore that of executing the
descriptors one at a time in acceptance order, which is the rule stated in
the Titmouse-FKH interface.


Reset and initialization
========================

``rst_n`` is asynchronous at the port and enters the two-stage synchronizer
``fkh_sync``, whose output is the internal reset. The internal reset asserts
as soon as ``rst_n`` falls and is released on the second rising edge after
``rst_n`` rises.

Control state (valid bits, pointers, counters, credits and the clear
sequencer) and the configuration registers take a synchronous reset, because
ASAP7 scan flops have no asynchronous reset. Data registers have no reset and
are qualified by their valid bits. ``desc_ready`` and ``res_valid`` are ANDed
with the inverse of the internal reset, so no transfer is accepted or offered
while the logic is in reset. A reset discards every descriptor in flight.

The internal reset enables every clock gate, so that the synchronous resets
see clock edges. After release, every bank writes zero to its 256 words in
256 cycles, with its clock gate enabled by the clear. ``desc_ready`` stays low
until every bank has finished. The reset values are listed in the
Titmouse-FKH interface, section Configuration and table state.


Clocking and clock gating
=========================

``clk`` enters at the middle of the north edge and drives one clock tree. In
functional mode it carries ``core_clk`` at 909 ps, with 27 ps setup and 8 ps
hold uncertainty. In scan shift it carries ``scan_clk`` at 10 ns, which the
chip's clock controller selects outside the slice. The two clocks are never
active together.

Every register group with an enable sits behind an ICG wrapper whose test
enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register group
     - gate enable
   * - input register
     - ``desc_valid`` and ``desc_ready``
   * - each front stage, G to D
     - the stage's valid bit
   * - secret, indirection table
     - their write strobes
   * - request capture of each bank
     - a registered early request flag for that bank
   * - each bank
     - queued, in-flight or clearing work
   * - output buffer
     - a load into the buffer

The request capture has its own gate so that the first request to an idle
bank is captured while the bank's main gate is still off. At least 92% of the
flops sit behind gates.

Each bank's SRAM clock pin is driven from the bank's gate ahead of the leaf
buffers, so the SRAM is clocked a little before the registers that drive its
pins. The key SRAMs are clocked from a point ahead of the leaf buffers in the
same way. This lead is the planned hold margin at the SRAM inputs, where the
hold requirement is 55 ps (50 ps plus the 10% derate) and 8 ps of
uncertainty, so no hold buffers are planned on the address and data pins.
Setup into the SRAM pins loses the same lead, and paths into the gate
enables, whose clock also leads, are budgeted for it.

The tree builder balances every gate to one latency, and most registers that
launch into a bank SRAM sit under the bank's write-back and capture gates,
so the bank gate's own output comes no earlier than they do. The flow
therefore moves each bank gate's clock input up the root tree until its SRAM
leads the earliest launching register by 40 ps at SS, and gives the gate's
registers their latency back through a buffer chain after the gate. A gate so
moved hangs on a net that spans part of the bank row, so it gets a feed buffer
of its own halfway along the wire from that net's driver, and later moves
take the feed buffer up instead. Every clock gate's CLK pin is held to the
register pins' slew limit of 60 ps at TT, 50 ps at SS in the tree stage, and
any gate still over that after the moves gets a feed buffer as well. A leaf
buffer drives registers that span at most 40 um (width plus height) and that
stand on one side of any SRAM, because a leaf wire that runs round a macro
gives its far registers too much slew. Each key SRAM gets its own buffered
branch from the root. Measured at FF on the routed
database of run r05, the lead is 0.7 to 58.5 ps, and hold at every SRAM data
pin has 15.5 to 51.7 ps of slack.

Key SRAM port clock gates (release 1.2)
---------------------------------------

In release 1.1 both clock pins of a key SRAM hang on one leaf buffer of the
ungated tree, and the SRAM view charges its clock pins in every cycle, about
5.9 mW a key SRAM while the block is idle. Release 1.2 gives each of the
twelve key SRAM clock ports (``wclk`` and ``rclk`` of the five key word SRAMs
and of the slot SRAM) its own clock gate in the SRAM wrapper:

* the write clock is enabled by the port's write strobe (``n_valid`` for the
  key word SRAMs, ``h2_valid`` for the slot SRAM) and the read clock by
  ``fetch``, each ANDed with the inverse of ``scan_en``, which are the
  enables that the wrapper already drives onto ``wen_in`` and ``ren_in``;
* the gate's test enable is tied low, so no key SRAM is clocked while
  ``scan_en`` is high, and the SRAM enables stay forced low there as before;
* the internal reset does not enable these gates, since the key SRAMs need no
  clear.

Release 1.2 is made as an ECO on release 1.1's routed database; the RTL of
release 1.1 stays frozen and the change is a patch that the build applies to
a copy. The leaf buffer that drove a key SRAM's two clock pins, and nothing
else, is removed, and both gates of that SRAM are fed from its input net, one
stage above the old leaf. The gate's drive (ICGx3) was chosen from the kit's
ICG sizes so that each SRAM clock pin keeps its release 1.1 arrival within a
few picoseconds at SS and at FF. Hold at the SRAM inputs and the SRAM read
paths then keep their release 1.1 margins within a few picoseconds.

A gate's own clock pin sees the edge 67 to 69 ps (SS, release run r16) before the
SRAM pin does, so the enable paths are budgeted against that earlier edge at
SS, with the ICG's setup time of about 54 ps. The write strobes come straight
from registers and keep more than 350 ps of slack. The read enable
(``fetch``, decoded from the reorder window's head) missed the gate at SS by
1.7 ps on release 1.1's netlist, so the ECO swaps the slowest cell on the
worst such path to SLVT, which keeps its footprint; the read enables then
have 41.7 to 69.7 ps of slack at SS after routing. At FF each key SRAM clock
pin stays within 1.5 ps of its release 1.1 arrival; at SS it is 5 to 8 ps
later, from the new gate nets' wires. The shift constraints time
the SRAM pins through the gates as before, since ``scan_en`` is free in them.

The port registers sit along the south edge, behind the ingress gate (the
descriptor inputs), the first result gate (the result outputs) and a few
ungated leaves. Port budgets count from their mean clock arrival, and every
port register must lie within 5% of the period (45.5 ps) of that mean at each
corner, for its early and its late arrival alike. The derates alone spread
the two by about 45 ps at SS, so a gate whose port registers lead the mean
late arrival at SS by more than 5 ps gets a buffer after it in the flow.


Test
====

The slice has full scan. Every flop except the two synchronizer flops is
replaced by an SDFH cell after floorplan, and 16 chains are stitched by location after global placement,
balanced to within one flop. With about 11,000 flops (planned estimate), a
chain holds about 690 flops, and one load at the 10 ns shift period takes
about 6.9 us. Chains start and end near the north edge, where the scan pins
are placed.

The synchronizer flops are left out of the chains, and no chain ends on a
synchronizer stage. While ``scan_en`` is high every clock gate is open and
every SRAM is disabled by its wrapper, except that from release 1.2 the key
SRAM port gates are closed, so that no key SRAM is clocked in shift. Scan use leaves the registers in an arbitrary
state, so functional operation must start with a reset after it.

In scan shift, ``scan_en`` is free and the scan pins are constrained at 50%
of the shift period. Functional mode holds ``scan_en`` at 0. The scan outputs
are not observed in functional mode, which the functional constraints state
with a commented false path to ``scan_out``.

Scan enable distribution
------------------------

``scan_en`` enters on the north edge and drives 8,538 sinks: the SE pin of
every scan flop and clock gate, and the enable gates of the SRAM wrappers. It
is distributed by a buffered tree that the placement stage builds after the
chains are stitched, so that repair finds it clean and leaves it as built.
The tree is built of LVT buffers like the clock tree, so its delay follows
the clock's from corner to corner.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - level
     - cell
     - placement
   * - leaf
     - BUFx4
     - at the centroid of at most 24 sinks, found by halving each region
       across its longer side
   * - region
     - BUFx8
     - one for the south and one for the north half of each chain's
       stripe, at the centroid of its leaves
   * - branch
     - BUFx8
     - one for every four neighbouring regions or branches, up to a single
       top branch
   * - trunk
     - BUFx4
     - a chain from the pin to the top branch, stages at most 40 um apart

In scan shift, ``scan_en`` has a minimum input delay of 0 against the mean
clock arrival of the registers. Its insertion delay must therefore exceed the
latest clock arrival at a scan flop, counted from that mean, by the 8 ps of
hold uncertainty and the SE hold time, which stays under 5 ps at the slews
that the tree gives. The budget below starts from the clock tree of run r06
after its repair stage, timed with the shift constraints and placement
parasitics. At FF the insertion delay is planned at 100 ps, 24 ps above the
requirement. The SS figure follows from the ratio of 1.7 between the clock
tree's delays at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - figure (ps)
     - SS
     - FF
   * - mean register clock arrival (run r06)
     - 390
     - 230
   * - latest register clock arrival (run r06)
     - 511
     - 293
   * - required insertion delay past the mean
     - 134
     - 76
   * - planned least insertion delay past the mean
     - 170
     - 100

The placement stage adds trunk stages until the earliest sink sees the
planned 170 ps at SS, timed with ideal clocks and placement parasitics. The
leaves, regions and branches alone give more than that, so the trunk holds
only the three stages that its length needs. The tree was built on the placed
database of run r06 and taken through the later stages up to global routing.
It has 558 buffers, which repair left as built, and its slew at the SE pins is
at most 139 ps at SS after global routing. Its insertion delay past the mean
clock arrival, and the hold slack of the paths from ``scan_en``, were these:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - corner
     - insertion delay (ps)
     - hold slack (ps)
   * - clock tree repair
     - SS
     - 336 to 448
     - 233
   * - clock tree repair
     - FF
     - 188 to 253
     - 125
   * - global routing
     - SS
     - 364 to 490
     - 258
   * - global routing
     - FF
     - 217 to 301
     - 155

Every repair stage after the clock tree times both modes. After the
functional repair, a second session reads the shift constraints on the
database that the first one wrote, repairs hold at SS and FF with the same
10 ps margin, and legalizes the new cells, whose nets are routed again at
the global routing stage. A third session then reports
functional setup and hold, so that a loss to the shift repair is seen at the
stage that caused it. This repair also covers the paths from ``scan_in`` to
the first flop of each chain, which the functional constraints leave false.


Floorplan
=========

Outline
-------

The outline is a rectangle of 1.6:1 at 52% utilization. Utilization counts
standard cells (taps, buffers and the clock tree included, fill and decap
excluded) and macros over the core area. The first estimate is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - six banks, 16.72 x 84 um
     - 8,427 um2
   * - six key SRAMs, 8.36 x 28 um
     - 1,404 um2
   * - standard cells after synthesis (first synthesis, six banks)
     - 7,711 um2
   * - standard cells after routing, with 8 to 24% growth
     - about 8,300 to 9,600 um2
   * - total
     - about 18,100 to 19,400 um2

The Liberty areas of the macros are used as given (9,632 um2 for the twelve).
At 52% the core is about 35,000 to 37,300 um2, and at 1.6:1 its sides are
about 237 x 148 to 244 x 153 um. The trial floorplan derived its outline
from the synthesized area in the same way.

The outline was frozen with the RTL, from run r04 of the first full pass,
after the repair at global route. Detailed routing adds no cell, so these are
the routed areas as the layout database gives them:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells after routing, with buffers and the clock tree
     - 9,802.1 um2
   * - tap cells
     - 213.2 um2
   * - macros (LEF outlines of the twelve)
     - 9,831.4 um2
   * - total
     - 19,846.7 um2

At 52% this needs 38,167 um2 of core, which at 1.6:1 is 247.12 x 154.45 um.
The width is rounded up to the 0.432 um placement grid and the height to the
2.16 um row pair, which gives the frozen outline:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - outline
     - size
   * - core
     - 247.536 x 155.52 um (38,497 um2, 51.6% at the r04 areas)
   * - die
     - 251.856 x 159.84 um, with a 2.16 um margin on every side

The floorplan takes the core size from ``core_size`` in ``flow/settings.tcl``,
not from the synthesized netlist.

Macros
------

The banks sit in a row along the north edge as mirrored pairs (R0 and MY),
three pairs at six banks, banks 0 to 5 from west to east. The pins of each
bank lie on one long edge, and each pair faces a 16 um channel. A pair is
16.72 + 16 + 16.72 = 49.44 um wide, so the row takes 148.3 um and leaves
about 90 um of a 238 um core width. That remainder is split into four gaps
of about 22 um, at both ends and between the pairs, which carry requests and
results between the channels and the south band.

The channel holds each bank's queue, issue, read and compare logic. A bank's
logic is estimated at about 600 flops (request queue, read register,
write-back register and stage tags) and about 400 um2 of cells, so a pair
needs about 800 um2. The 16 x 84 um channel (1,344 um2) holds that at about
60%, which leaves room for the 267 signal pins of each bank along the 84 um
edge.

The bank row is 84 um tall, which leaves a band of about 71 um along the
south edge. The six key SRAMs sit in a row in the south-east quarter of that
band, above the output register strip, each with a channel on its pin side.
The row stands at least 20 um above the core edge, at y = 23.76 um. Each
pair faces a channel of about 10.8 um, two core strap pitches, so the rows
in every channel hold core straps of both nets. The pairs stand 8.64 um
apart.

The row ends 4.32 um from the east edge, at x = 243.2 um. The key SRAMs draw
the densest current of the block, about 6 mW each as sign-off counts them.
With the bump array centred on the die, the last two lay 30 um from the
nearest VSS bump, beyond the last bump column, and the array was later moved
east over the end of the row (see Bumps). Centred on bump column 3 instead (floorplan trial ir4),
from x = 126.1 to 225.7 um, the row lowered the drop on VSS, but at global
route of run r07 the path from the hash tag registers to ``desc_ready`` came
out 107 ps longer than in run r06 and missed setup by 63.6 ps. The row
therefore stays against the east edge.

Placement
---------

The south band holds, from west to east, the input registers and gather,
normalize, the hash cloud, dispatch, and the retire unit with the output
registers. The hash cloud is kept off the pin strip and placed under a
density cap.

Pins
----

The south edge carries both links, 1,092 pins, on M5 in the order given in
the Titmouse-FKH interface, section Pin order. On the trial die of 251.4 um
(run r02) the pins are placed 0.212 um apart, which keeps them off the
corners and within the width. The descriptor pins then span about 136 um in
the west, and the result pins about 95 um in the east, under the retire
unit. The north edge carries ``clk`` at its middle and, to its east, the 34
reset and scan pins at 0.144 um.

Signals route on M1 to M7. M8 and M9 carry power only.


Power grid
==========

The grid is built by pdngen from the floorplan's outline and macro positions.
Its layers are:

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - layer
     - width
     - pitch (one strap of each net)
     - placement
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on the cell rows
   * - M5
     - 0.12 um
     - 5.4 um, 1.08 um over SRAMs
     - vertical, over cells and macros
   * - M6
     - 0.288 um
     - 5.4 um, 2.16 um over SRAMs
     - horizontal, over cells and macros
   * - M7
     - 0.544 um
     - 21.6 um, 4.32 um over banks, 2.88 um over key SRAMs
     - vertical
   * - M8
     - 2.0 um
     - 6.25 um
     - horizontal, aligned to the bump rows
   * - M9
     - 2.0 um
     - 6.25 um
     - vertical, aligned to the bump columns, block supply pins

M8 and M9 carry power only. Their straps are 2.0 um wide, the widest that
the technology allows on M8, and a VDD and a VSS strap alternate every
3.125 um, which leaves 1.125 um between them against the 1.0 um that wide
metal needs. Eight straps of each net fall in every 50 um bump pitch, so every
pad sees the same straps.

Bumps
-----

The bumps sit at 50 um pitch with 16 um pads, VDD and VSS alternating in a
checkerboard with VDD on the south-west bump. The die of 251.856 x 159.840 um
holds five columns and three rows of whole pads, 15 bumps in all, eight VDD
and seven VSS. The array is placed at an offset of the block's own choosing,
with every pad inside the die, which allows the south-west bump centre
between 8 and 43.856 um east and between 8 and 51.84 um north of the die's
lower-left corner. It lies 38.428 um east and 17.420 um north of it. The
slice is placed on the chip's bump grid at that offset, which the
integration notes state for both orientations.

The offset was chosen from sign-off's drop maps of release 1.0's final
database. The drop of both rails peaks at the clock buffers along the north
edge of the key SRAM row (y = 49 um), and with the array centred the row ran
19 um past the last bump column. Moved 12.5 um east and 12.5 um south, column
4 stands over the slot SRAM, row 0 below the key row and row 1 18 um above
its clock buffers, so both nets have a bump within about 35 um of every
point of the row. The trials, each a whole step of the 6.25 um strap pitch so
that no strap moves, gave these drops on that database:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - south-west bump centre (um)
     - south-west net
     - VDD
     - VSS
   * - 25.928, 29.920 (centred)
     - VDD
     - 2.21%
     - 2.63%
   * - 38.428, 29.920
     - VDD
     - 2.32%
     - 2.37%
   * - 38.428, 23.670
     - VDD
     - 2.24%
     - 2.22%
   * - 38.428, 17.420
     - VDD
     - 2.18%
     - 2.03%
   * - 38.428, 17.420
     - VSS
     - 2.24%
     - 1.96%
   * - 38.428, 11.170
     - VDD
     - 2.31%
     - 2.02%
   * - 32.178, 17.420
     - VDD
     - 2.21%
     - 2.06%

Only the chosen offset leaves at least 0.2% of the 2.4% limit on both rails.
Neither rail got worse over the bank row or in the south-west.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - row
     - y (um)
     - column 0 to 4, x (um)
     - nets, west to east
     - feed points per bump
   * - 2
     - 117.420
     - 38.428, 88.428, 138.428, 188.428, 238.428
     - VDD VSS VDD VSS VDD
     - 9
   * - 1
     - 67.420
     - same
     - VSS VDD VSS VDD VSS
     - 9
   * - 0
     - 17.420
     - same
     - VDD VSS VDD VSS VDD
     - 9

In each bump column the VDD M9 straps lie 1.5625 um west of the column line
and every 6.25 um from there, and the VSS straps 1.5625 um east of it. M8
follows the same rule about each bump row. A pad therefore covers three M9
straps and three M8 straps of each net, and the nine crossings of its own
net under the pad are its feed points for sign-off, 135 in all (72 VDD, 63
VSS). They are generated from the floorplan database, and must be generated
again when the outline or the offset changes.

Bank row and SRAMs
------------------

The bank row takes the northern 84 um of the core, and its northern 40 um,
beyond the last bump row, is fed from the south only. Every SRAM draws its current
from M4 rails, which meet only two or three core M5 straps of each net
across a key SRAM, and which put the first estimate of the drop on the key
SRAMs at 34 mV. The SRAMs therefore get their own straps: M5 at 1.08 um, M6
at 2.16 um and M7 at 4.32 um over the banks and 2.88 um over the key SRAMs,
up to M8. Over the bank row this is five times the core's M5 and M7 density
and two and a half times its M6 density.

The key SRAMs' own grid has no halo, so the core straps run up to their
edges, and every pin channel and every gap of the key row keeps core M5 and
M6 straps of both nets. With the 2.16 um halo of run r06 a channel kept one
strap of each net, and the SRAM clock buffers placed there showed the worst
drop of that run's sign-off (18.7 mV on VSS). The placement halo of the key
SRAMs is unchanged.

The via arrays from M6 to M7 and from M8 to M9 are given their cut pitch
(0.078 um and 0.114 um). Their cuts then stand 46 nm and 74 nm apart,
against the 45 nm and 57 nm that the design rules ask for.

IR drop
-------

The specification's limit is 3% static IR drop per rail at 1.25 times
full-load power. Because static drop scales with current, the run is held to
2.4% of 0.63 V (15.1 mV) at the measured full-load power. The limit covers
the slice's own grid from its bumps.

The specification gives each SRAM's power for IR at full load:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - macro
     - derivation
     - power
   * - bank
     - one read and, on a hit, one write-back for each of 0.975 keys a cycle
       over six banks: 0.2 + 0.325 x (4.0 - 0.2)
     - 1.44 mW
   * - key SRAM
     - written and read every cycle
     - 1.0 mW

Sign-off counts each SRAM at the power that its own Liberty view gives at
the workload's activity and adds nothing to it. At full load every view
gives more than the figure above. On release 1.0's final database (run r13)
the views gave 6.06 mW for each key SRAM and 1.74 to 2.10 mW for each bank,
47.9 mW for the twelve SRAMs against 14.6 mW from the figures above, so the
sign-off drop is the more severe count. The limits of release 1.0 added the
figures above to the views' power as well, which counted every SRAM twice
and gave that database 87.1 mW, VDD 2.35% and VSS 2.85%. Counted once, the
same database gives 72.3 mW, VDD 2.21% and VSS 2.63% with the centred bump
array, and 2.18% and 2.03% at the chosen offset. Release 1.1's run r15 gives
the same view power for each SRAM (6.058 to 6.064 mW for a key SRAM, 1.743
to 2.103 mW for a bank), 71.9 mW in all, VDD 2.18% and VSS 2.06%.

The project's own IR map (``make ir-maps`` where sign-off has not run) uses
the figures above, or the views' power alone when asked to count as sign-off
does, and is an estimate because its activity is a flat toggle rate.

The floorplan trials of release 1.0 were judged with that map at placement,
with the figures of the time (1.47 mW a bank) alone and with the views'
power added, both on a flat input activity of 0.2, which gives about twice
the standard-cell power of the workload, so they read high. Run r06's placed
database gives these figures through the same script, against 2.27% on VDD
and 2.98% on VSS at that run's sign-off. Floorplan trial ir4 is the row
centred on bump column 3, and ir5 the floorplan above, with the row against
the east edge and the key SRAM grid of ir4 (placed database of run r08):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - SRAM power in the map
     - r06 VDD
     - r06 VSS
     - ir4 VDD
     - ir4 VSS
     - ir5 VDD
     - ir5 VSS
   * - the figures of the time
     - 2.26%
     - 2.59%
     - 2.42%
     - 2.49%
     - 2.40%
     - 2.68%
   * - with the view's power added
     - 3.50%
     - 4.44%
     - 3.32%
     - 3.14%
     - 3.36%
     - 4.30%

.. figure:: ../runs/img/ir4_ir_VSS.png

   Static drop on VSS at placement with the view's SRAM power added,
   floorplan trial ir4 (not taken), from blue at none to red at 15.1 mV and
   white above.


Power
=====

Power is measured at SS on the routed netlist, from the activity of three
testbench runs:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - traffic
     - standard-cell power
   * - ``workload``
     - back-to-back descriptors over random flows, with hits writing back
     - full load
   * - ``quarter``
     - one descriptor in four
     - at most 40% of full load
   * - ``idle``
     - clock running, no traffic
     - at most 15% of full load

No SRAM is enabled during the idle run, and at least 92% of the flops are
behind clock gates. From release 1.2 no key SRAM is clocked during the idle
run either, so the six key SRAM views draw only their leakage there
(0.77 mW in all, against 36.3 mW in release 1.1). LVT is the base flavor for flops and the clock tree. SLVT
is used only where a path needs it, on at most 35% of the cells, and leakage
recovery follows timing closure. After the ECO, the driver of a pin whose
hold the final route left short of 6 ps at FF may take the next slower flavor
of the same footprint, RVT for an LVT flop, which changes no wire. A pin
still short after that gets a delay cell beside its register, the smallest
of a buffer and four hold buffers that brings it to 6 ps, and the data nets
are routed again with it. A path from an input port is held to 21 ps in this
stage, because sign-off times port hold from a clock reference about 15 ps
earlier than the reference pin of the constraints.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - derivation
     - budget
   * - stage logic
     - 909 ps less 27 ps uncertainty is 882 ps, about 840 ps after the 5%
       derate, less about 70 ps of flop setup and clock-to-output. Into a
       gate enable or an SRAM pin whose clock leads, the lead also comes off.
     - about 770 ps
   * - input port to register
     - 909 ps less the 410 ps input delay and 27 ps uncertainty, after
       derate and setup. Input registers are placed within about 40 um of
       their pins, so that the remainder covers the ``desc_valid`` path into
       the input register's gate.
     - about 430 ps
   * - register to output port
     - 909 ps less the 360 ps output delay and 27 ps uncertainty, after
       derate and clock-to-output
     - about 450 ps
   * - SRAM
     - 218 ps access, 50 ps setup and 50 ps hold, each 10% worse for the
       typical-only model
     - 240 ps access, 55 ps setup and hold
   * - cells
     - 60,458 instances at six banks after the first synthesis, of which the
       hash is 25,186
     - about 60,500 (corrected from 50,000)
   * - latency
     - 11 stages from acceptance to ``res_valid`` for bank work and 8 for
       other descriptors, without bank contention
     - 11 planned, 13 allowed
   * - sustained rate
     - random flows over six banks, and one flow limited by the bucket
       hazard to 0.25 when its descriptors write back and 0.33 when they
       write nothing
     - at least 0.85 keys per cycle, and at least 0.25 on one flow

The single-flow rate is measured between retirements in steady state over at
least 64 results.


Verification
============

The reference model in the testbench is sequential, as the Titmouse-FKH
interface allows. The bench runs are these:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - ``workload``
     - Full load over random flows. Prints ``FIGURE
       random_flow_keys_per_kcycle``.
   * - ``quarter``
     - One descriptor in four, for power.
   * - ``idle``
     - No traffic, for power.
   * - ``single_flow``
     - One flow back to back. Prints ``FIGURE single_flow_keys_per_kcycle``.
   * - ``latency``
     - Isolated descriptors, including the first to each bank after idle,
       and a lookup three cycles behind a bank readback in the same bank.
       Prints ``FIGURE latency_cycles``.
   * - ``config``
     - Writes, readbacks, inserts, deletes, collisions and malformed
       descriptors, and inserts and deletes whose handle differs from the
       stored one in a single bit, for every bit, way and bank.
   * - ``gather``
     - Every protocol rule and offset limit.
   * - ``hazard``
     - Requests meeting on one bucket, epoch writes behind queued hits, one
       flow followed by misses to another bank.
   * - ``backpressure``
     - ``res_ready`` held low, window and dispatch queue filled.
   * - ``reset``
     - Reset at several phases of traffic and after scan use in the middle of
       traffic, and an access in the first cycle after it.

Every run that gives power prints its window as ``FIGURE power_start_ns`` and
``FIGURE power_end_ns``. Short scripts of the project cover the scan shift of
every chain, a four-state reset simulation, the floorplan and scan targets,
the power ratios, the gated-flop share, the SLVT share and the SRAM enables
during idle. ``make signoff`` runs them after the whole ``signoff run``.

RTL freeze
----------

The RTL is frozen at commit a325570. The last change before it restructured
the bank's compare and issue logic without changing its cycle behaviour,
because the global route of the first full pass (run r03) found its compare and issue paths
the slowest of the block. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, given in its commit message, and CI
also runs sign-off's coverage check.


Ordering model results
======================

The bank ordering and the result window are checked by two Murphi models,
one of the messages (dispatch, bank result, retire and configuration) and one
of the bank pipeline cycle by cycle, at two banks, two buckets, a window of
four and queues of two. They are run by ``make model``, and their findings are
recorded in this section.

At the planned sizes both models report no error: no stale read, results in
order with none lost or duplicated, credits and queues within bounds, and no
deadlock (1,568,064 states for the messages model and 116,224 for the bank
pipeline, each well under a minute on four threads). Each weakened variant
gives its expected error, so the checks are seen to fail.

The messages model found one change to the plan. An epoch captured at
dispatch is right only if a configuration descriptor also waits for the
dispatch queue to empty. Waiting for G to D alone lets an epoch write overtake
a lookup that waits in the dispatch queue for a credit. A configuration
descriptor therefore waits in IN until G to D and the dispatch queue are
empty.

The bank model shows that the R and the C terms of the hazard check are both
needed. The write-back term never changes the issue decision, because the
write-back already holds the port in that cycle, so the bank leaves it out.

The models fix these points that the plan left open: the write-back takes the
port in the cycle after C and is never deferred; a read is held against R and
C even when the earlier request will not write back; a held queue head also
holds younger requests to other buckets; a credit returns on the retirement
edge and can be spent from the next cycle; descriptors without bank work set
their done bit at D and use no dispatch queue entry or credit. What the models
leave out is listed with them under ``model/``.
