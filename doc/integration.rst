==============================
Titmouse-FKH integration notes
==============================

The chip carries eight Titmouse-FKH slices, one behind each 400GbE port's
extension-chain walker. Each slice is the same hardened flat block, top module
``fkh``, and is placed eight times from one set of views. Its ports and their
behaviour are defined in the Titmouse-FKH interface. These notes give what
the chip integration needs beyond that.

Release 1.1 is commit 5b4d55a, signed off by run r15, and every figure
below comes from that run unless another run is named. Run r15 built the
flow of 5b4d55a with ``make signoff``, which also runs ``make views``,
``power-reports`` and ``ir-maps`` on the final database. It started from an
empty build folder and went through every stage, from synthesis to the own
checks, without interruption. Its sign-off verdict is SIGNOFF PASS with 28
checks passed, and every own check passed. Release 1.0 (commit cf0969a, run
r13) was not signed off. Its verdict was SIGNOFF OPEN on the VSS static
drop, and its views keep the centred bump array.

Views
=====

``make views`` builds every view from the final database of ``BUILD_DIR``
into ``BUILD_DIR/views``, and reads each one back in the tool that consumes
it. A view that cannot be read back, or that disagrees with the database, is
removed and the target fails.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - view
     - file
     - content and read-back
   * - GDS
     - ``fkh.gds``
     - The stream of the final stage, the same file that sign-off's DRC and
       LVS read. The SRAMs are empty cells, because the kit has no layout
       for them. Read back in KLayout: one top cell ``fkh``, shapes within
       the die.
   * - LEF
     - ``fkh.lef``
     - Size, every signal pin on its layer and edge, obstructions over the
       whole block on M1 to M8 except the pin strips on M5, and the supply
       pins as M9 straps. Read back in OpenROAD with the kit's technology
       LEF and compared shape for shape with the database.
   * - Liberty
     - ``fkh_ss.lib``, ``fkh_ff.lib``
     - Timing models at SS and FF, each written by ``write_timing_model``
       in a session with one corner loaded. Read back in OpenSTA around a
       wrapper with the netlist's ports and held to the port budgets below,
       the ``rst_n`` bound on the arcs to ``desc_ready`` and ``res_valid``
       included.
   * - netlist
     - ``fkh.v``, ``fkh_scan_chains.txt``
     - The routed netlist with scan, without fill and taps, and the chain
       lengths. Read back in OpenSTA: linked, every scan flop in a chain.
   * - SPEF
     - ``fkh_ss.spef``, ``fkh_ff.spef``
     - Extracted from the routed database with the kit's rules. The kit has
       one set of rules, so both files hold the same extraction. Read back
       in OpenSTA on the netlist at their corner, every loaded net
       annotated.
   * - SDC
     - ``fkh_func.sdc``, ``fkh_shift.sdc``
     - The constraints of both modes as OpenSTA writes them after reading
       the committed ones on the routed netlist, with every reference pin
       resolved and the clear arc search turned on as in the committed ones.
       Read back in OpenSTA: the same worst setup and hold slack and the same
       ``check_setup`` findings.

The timing models are written from a copy of the functional constraints
without the driving cell on the clock port, made at build time. With that
cell, ``write_timing_model`` would count its delay (28.4 ps at SS, the
difference between the two mean arrivals under Clock) into every arc, on
top of the chip's own clock driver.

Outline and placement
=====================

The block is 251.856 x 159.840 um, with its core of 247.536 x 155.52 um
inset by 2.16 um on every side. It must be placed on the chip's 50 um bump
grid so that its south-west bump centre lies at the offset below from the
lower-left corner of the placed copy, in the chip's frame. The array is not
centred on the block, so the offset depends on the orientation.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - orientation
     - south-west bump centre, east of the corner (um)
     - north of the corner (um)
   * - R0
     - 38.428
     - 17.420
   * - MY
     - 13.428
     - 17.420

A copy placed with MY keeps every bump on its net, since the mirror maps
bump column c to column 4 - c, which has the same net in every row. MY also
reverses the order of the pins along the south edge, which the chip's wiring
to the walker and the packet processor must then follow.

Pins
====

Every signal pin is on M5, 0.024 um wide (one M5 wire) and 0.192 um deep from
the block's edge. Both links sit on the south edge in their bit order. ``clk``
sits at the middle of the north edge, followed to the east by the reset and
scan pins. The east and west edges carry no pins. The table is generated from
the final database by ``make pin-map`` (``scripts/pin_map.tcl``), which also
writes every pin's position to ``fkh_pins.csv`` beside the views. Pins sit
on the M5 tracks, so the steps within a run vary around its mean pitch.

.. pin map: generated by scripts/pin_map.tcl from the final database of run r13
   and not regenerated since. Every signal pin in the LEF view of run r15 was
   compared with the LEF view of run r13 and with this table, and has the same
   layer and position.

.. list-table::
   :header-rows: 1
   :widths: 30 8 7 9 11 11 24

   * - pins
     - edge
     - layer
     - width (um)
     - first centre (um)
     - last centre (um)
     - pitch, mean and range (um)
   * - ``desc_data[0]`` to ``desc_data[639]``
     - south
     - M5
     - 0.024
     - 9.996
     - 145.788
     - 0.213 (0.192 to 0.240)
   * - ``desc_valid``
     - south
     - M5
     - 0.024
     - 146.028
     - 146.028
     -
   * - ``desc_ready``
     - south
     - M5
     - 0.024
     - 146.220
     - 146.220
     -
   * - ``res_ready``
     - south
     - M5
     - 0.024
     - 146.412
     - 146.412
     -
   * - ``res_valid``
     - south
     - M5
     - 0.024
     - 146.652
     - 146.652
     -
   * - ``res_data[0]`` to ``res_data[447]``
     - south
     - M5
     - 0.024
     - 146.844
     - 241.836
     - 0.213 (0.192 to 0.240)
   * - ``clk``
     - north
     - M5
     - 0.024
     - 125.916
     - 125.916
     -
   * - ``rst_n``
     - north
     - M5
     - 0.024
     - 126.060
     - 126.060
     -
   * - ``scan_en``
     - north
     - M5
     - 0.024
     - 126.204
     - 126.204
     -
   * - ``scan_in[0]`` to ``scan_in[15]``
     - north
     - M5
     - 0.024
     - 126.348
     - 128.508
     - 0.144 (0.144 to 0.144)
   * - ``scan_out[0]`` to ``scan_out[15]``
     - north
     - M5
     - 0.024
     - 128.652
     - 130.812
     - 0.144 (0.144 to 0.144)

.. end of pin map

Clock
=====

The block has one clock port, ``clk``, and one clock tree. In functional
mode it carries ``core_clk`` at 909 ps. In scan shift it carries ``scan_clk``
at 10 ns (100 MHz), which the chip's clock controller selects outside the
block. The two are never active at once. Every register, clock gate and SRAM
of the block is clocked from this port.

The block's timing analysis drives ``clk`` with ``BUFx4_ASAP7_75t_R``,
which gives a transition at the port of 52.9 ps at SS and 24.1 ps at FF into
the port's 10.6 fF (11.1 fF at FF). The chip's clock tree must reach the port
with no slower transition, and the chip balances its own clock latency
against the block's insertion delay below.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure (run r15)
     - SS
     - TT
     - FF
   * - mean clock arrival at the block's registers, from ``clk``, with
       the driver above (sign-off)
     - 361.5 ps
     - 266.5 ps
     - 214.1 ps
   * - the same without the driver (as in the timing models)
     - 333.1 ps
     -
     - 204.1 ps
   * - tree insertion delay, earliest and latest register (timing models)
     - 194 to 458 ps
     -
     - 126 to 267 ps
   * - port registers, largest distance from the mean arrival
     - 24.7 ps
     - 20.7 ps
     - 19.7 ps

The specification allows the port registers 45.5 ps (5% of the period) from
the mean arrival. Run r15 meets this at every corner for all 1,073 port
registers. The furthest register is not the same at every corner. At SS it
is ``u_ingress.in_desc[457]``, which is clocked earlier than the mean. At TT
and FF it is ``u_reorder.res_data[95]`` and ``u_reorder.res_data[16]``
respectively, both clocked later than the mean.

Port timing
===========

The port budgets count from the mean clock arrival at the block's
registers. An input delay of 410 ps means that the chip's data reaches the
pin at most 410 ps after the clock has reached the block's registers on
average. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF
in the block's analysis.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - ports
     - mode
     - maximum (ps)
     - minimum (ps)
     - kind
   * - ``desc_data``, ``desc_valid``, ``res_ready``
     - func
     - 410
     - 0
     - input delay
   * - ``desc_ready``, ``res_data``, ``res_valid``
     - func
     - 360
     - 0
     - output delay
   * - every other pin, and every pin in shift
     - shift
     - 5,000
     - 0
     - input and output delay
   * - ``rst_n``
     - both
     - 909 to every endpoint, through the synchronizer's clear as well; to
       ``desc_ready`` and ``res_valid`` 909 in func and 10,000 in shift,
       less their output delay
     - no hold check
     - asynchronous
   * - ``scan_en``
     - func
     - held at 0
     -
     - case analysis

``scan_in`` and ``scan_out`` are not timed in functional mode, where the
chains are not used. The chip's own setup and hold uncertainty (27 ps and
8 ps in the block's analysis) comes on top of these figures.

``make views`` holds each timing model to these budgets. In OpenSTA the model
is wrapped, the input delays are set to the mean arrival plus 410 ps and
the output delays to 360 ps less the mean arrival, with the 27 ps setup
uncertainty, and the worst setup slack must not fall below -5 ps. In r15 the
models meet the budgets with margin.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - model
     - ``desc_data`` input, spare
     - ``res_data`` output, spare
   * - SS
     - 144.2 ps (``desc_data[0]``)
     - 293.1 ps (``res_data[276]``)
   * - FF
     - 278.3 ps (``desc_data[0]``)
     - 403.3 ps (``res_data[108]``)

``desc_data[0]``, a bit of the kind, reaches the admission logic behind
``desc_ready``, which makes it the longest input path of the block in both
models.

Reset
=====

``rst_n`` is active low. Its assertion is asynchronous: both stages of the
block's synchronizer clear as soon as it falls, and the internal reset takes
effect without a clock edge. Its release passes through the two stages, so
the internal reset ends at the second rising edge of ``clk`` after ``rst_n``
rises. ``clk`` must run across the release, because the control state takes
its reset synchronously at the edges before that.

``desc_ready`` and ``res_valid`` fall with ``rst_n``, through the
synchronizer's clear and the internal reset, without a clock edge. The
constraints bound the delay from the fall of ``rst_n`` to either port at
every corner, to 549 ps in functional mode, which is one core period less the
360 ps output budget, and to 5,000 ps in shift. The fall must therefore lead a rising edge of ``clk``
at the block's pin by at least 909 ps for no transfer to complete at that
edge. In run r17 the delay is at most 467.0 ps at SS, 334.7 ps at TT and
257.8 ps at FF, so the block itself needs a lead of 827.0 ps. The chip's
timing sees this path only if it searches clear arcs. The hand-off SDC turns
that search on for OpenSTA (``sta_preset_clear_arcs_enabled``), and both
timing models carry the arc from ``rst_n`` to each port.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - port
     - while the internal reset is asserted
     - after it ends
   * - ``desc_ready``
     - 0, from the fall of ``rst_n``
     - 0 while every bank clears its 256 words, then as flow control
       decides. It is first high at the 260th rising edge of ``clk`` after
       ``rst_n`` rises, so the first transfer can take place at that edge.
   * - ``res_valid``
     - 0, from the fall of ``rst_n``
     - 0 until the first result
   * - ``res_data``
     - not defined
     - valid only with ``res_valid``
   * - ``desc_valid``, ``desc_data``, ``res_ready``
     - ignored
     - sampled as the interface defines
   * - ``scan_out``
     - not observed in functional mode
     - not observed in functional mode

A reset discards every descriptor in flight, and a result on offer is
withdrawn. The secret, the indirection table and the epoch return to their
reset values. ``rst_n`` must be asserted after any scan use and before
functional traffic, because scan shift leaves every flop with arbitrary
contents.

Scan
====

Every flop except the two synchronizer stages is a scan flop (``SDFH``), and
16 chains run from ``scan_in[i]`` to ``scan_out[i]``. In r15 chains 3, 6, 9,
12 and 15 hold 527 flops and the others 526, 8,421 in all
(``fkh_scan_chains.txt``). The ASAP7 scan flop has only an inverting output,
so a chain with an odd number of flops inverts the shifted data. In r15 these
are the five chains of 527 flops, and the test program takes each chain's
polarity from the netlist. A load takes 527 cycles of the 10 ns shift clock,
about 5.3 us. The project's own shift simulation flushes every chain of the
routed r15 netlist.

In shift, ``scan_en``, ``scan_in`` and ``scan_out`` are timed at half the
shift period (5 ns) against the mean clock arrival, and ``scan_en`` is free
to change between shifts. In functional mode ``scan_en`` must be held at 0.
While it is high, every clock gate is open, and the SRAM wrappers hold chip
enable and write enable low, so no SRAM is written or read.

``scan_en`` reaches its sinks through the buffered tree that the
specification describes (section Test, Scan enable distribution). In r15 the
shift-mode hold check from ``scan_en`` to the SE pins and SRAM enables is
met at every corner, with 198.0 ps of slack at SS, 142.2 ps at TT and
110.2 ps at FF, so the chip can change ``scan_en`` from the mean clock
arrival given above. Its setup slack in shift is 4.19 ns at SS.

Shift mode meets hold on every link between chain neighbours in r15. The
closest is the link from ``u_toeplitz.h1_tag[22]`` to
``u_toeplitz.h2_tag[22]``, with 7.4 ps of slack at FF. Its launching flop is
an LVT cell, because the flow's threshold-flavour stage swapped no cell in
this run. The worst hold slack on a link is 12.7 ps at TT and 20.0 ps at SS.
Functional mode times the same links and shows the same figures. Of the
scan inputs, which only shift mode times, ``scan_in[15]`` has the least hold
slack to the first flop of its chain, 7.0 ps at FF.

Supply
======

The block's supply pins are its M9 straps, 2.0 um wide, one VDD and one VSS
strap every 6.25 um, alternating every 3.125 um. M8 carries the block's own
straps under them. M8 and M9 are reserved for power over the whole block,
and the chip routes no signal on them there.

The bumps are 16 um pads at 50 um pitch, VDD and VSS alternating, 15 in all.
Positions count from the block's lower-left corner in R0.

.. list-table::
   :header-rows: 1
   :widths: 16 18 44 22

   * - row
     - y (um)
     - x (um)
     - nets, west to east
   * - 2
     - 117.420
     - 38.428, 88.428, 138.428, 188.428, 238.428
     - VDD VSS VDD VSS VDD
   * - 1
     - 67.420
     - same
     - VSS VDD VSS VDD VSS
   * - 0
     - 17.420
     - same
     - VDD VSS VDD VSS VDD

Each pad feeds its own net's M9 straps at the nine crossings beneath it.
At full load the block draws 71.9 mW at SS (sign-off's figure for run r15,
which counts each SRAM at its view's own power), 114 mA from 0.63 V. The
static IR drop of the block's own grid from its bumps, at that power, is
shown in ``runs/img/ir_VDD.png`` and ``runs/img/ir_VSS.png`` (run r15, the
release run of release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - rail
     - worst drop
     - of 0.63 V
     - place
   * - VDD
     - 13.8 mV
     - 2.18%
     - (234.0, 49.4) um, at the east end of the key SRAM row
   * - VSS
     - 13.0 mV
     - 2.06%
     - (234.1, 49.1) um, at the east end of the key SRAM row

The specification's limit is 2.4% (15.1 mV) at the measured full-load power,
which is 3% at 1.25 times that power. Both rails meet it in r15. Release 1.0
was built with the array centred (south-west bump at 25.928, 29.920 um) and
its views keep that array. The chip's own bump and package drop adds
to the block's, so the chip's IR budget must leave room for it.

Power
=====

Power is computed at SS on the routed netlist with its extracted parasitics,
from the activity of three testbench runs over the window each run prints.
``make power-reports`` writes the three reports, and the run record Power
reports of run r15 holds excerpts.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - run (r15), mW
     - clock
     - sequential
     - combinational
     - standard cells
     - SRAMs, view
     - total
   * - ``workload``
     - 4.96
     - 5.81
     - 13.13
     - 23.90
     - 47.86
     - 71.76
   * - ``quarter``
     - 2.43
     - 1.86
     - 3.71
     - 8.00
     - 40.73
     - 48.73
   * - ``idle``
     - 1.54
     - 0.43
     - 0.39
     - 2.37
     - 37.06
     - 39.42

Standard-cell power at idle is 9.9% of full load and at one-in-four load
33.5%, against the specification's 15% and 40%. Sign-off's full-load figure,
71.9 mW, counts each SRAM once, at its view's own power.

The SRAM views charge about 5.9 mW to each key SRAM for its clock alone,
because the key SRAMs run from the ungated root, and 35.5 mW for the six in
idle. The specification's figures put the SRAMs at 14.6 mW at full load
(8.61 mW for the six banks, 1.0 mW a key SRAM), 5.5 mW at one-in-four load
and 2.4 mW in idle.

Estimates
=========

Both SRAMs have typical-only Liberty views, so these figures rest on them
and are estimates:

* every timing path into or out of an SRAM, which carries a 10% derate
  instead of 5%, and so the setup and hold margins inside the block,
* the SRAM power in every report, and the total power, current and IR drop
  that include it,
* the key SRAMs' clock power in idle.

The standard-cell power and its ratios do not rest on the SRAM views, except
for 88 outputs behind the SRAM data outputs, which take no activity (run
r15). At ten times the mean full-load power of an output they would move the
idle ratio to between 0.098 and 0.099 and the one-in-four ratio to between
0.331 and 0.338.


Release 1.2
===========

Release 1.2 gates the clock of each key SRAM port. It is an ECO on release
1.1's routed database; the figures in the sections above are release 1.1's
(run r15), and this section gives what differs in release 1.2, from release
run r16 (``runs/r16_release.rst``, commit 0e0c094, tag ``release-1.2``),
which rebuilt release 1.1 from an empty build folder with the same figures as
r15 and then ran the ECO on its database. Sign-off gave SIGNOFF PASS for
both. Trial t17 (``runs/t17_eco_trial.rst``) gave the same figures. The views
of release 1.2 are those of run r17 (``runs/r17_release.rst``, commit
777375d), and they carry the reset timing given under Reset.

What stays: ports, pin shapes and pin order, the outline, the place of every
release 1.1 cell, the supply grid and bumps, the port budgets and the
testbench. Sign-off's ``frozen`` check holds all of these against release
1.1's final database.

What changes:

* Views. ``make eco-views`` writes the same set of views from the ECO's
  database into ``build/eco/views``, with the same read-back checks. The
  timing models keep the port budgets: worst input slack 144.1 ps at SS and
  278.3 ps at FF, worst output slack 293.2 and 403.3 ps (r16).
* Clock. The six leaf buffers of the key SRAMs give way to twelve ICGx3
  gates on the net above them. Sign-off's mean register arrival is the same
  as release 1.1's (361.5, 266.6 and 214.1 ps at SS, TT and FF), and the
  port registers lie within 24.4, 20.7 and 19.7 ps of it. The insertion
  delays of the timing models were not compared.
* Scan. While ``scan_en`` is high the key SRAM port gates stay closed, so no
  key SRAM is clocked in shift; every other clock gate is still open, and
  every SRAM still has its enables held low. The chains and their lengths
  are unchanged.
* Power, at SS (own power reports of r16): 3.77 mW in idle with the SRAM
  views, against 39.42 mW; 22.00 mW at one descriptor in four, against
  48.73; 70.90 mW at full load, against 71.76. The key SRAMs draw their
  views' leakage in idle (0.77 mW for six). Sign-off's full-load figure is
  71.07 mW.
* Static drop at full load: VDD 1.78% (11.2 mV) and VSS 1.72% (10.8 mV),
  against 2.18% and 2.06%.
* Hold inside the block at FF is 5.7 ps (6.2 ps in release 1.1), on the
  same descriptor port path, ``desc_data[559]`` to ``u_ingress.in_desc[559]``.
  The input budget's reference register (a register at the mean clock
  arrival, which is 214.1 ps at FF in both) changed and arrives 0.3 ps
  earlier, and the capture clock arrives
  0.3 ps later through a clock wire that the ECO route moved; the data path
  is unchanged (``runs/r16_release.rst``, section Hold at FF).
