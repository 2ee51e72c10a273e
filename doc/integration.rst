==============================
Titmouse-FKH integration notes
==============================

The chip carries eight Titmouse-FKH slices, one behind each 400GbE port's
extension-chain walker. Each slice is one hardened flat block with top module
``fkh``. Its ports and their behaviour are defined in the Titmouse-FKH
interface. These notes give what the chip integration needs beyond that.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - state
   * - GDS, LEF
     - made by the flow's final stages; not yet signed off
   * - Liberty at SS and at FF
     - written from the routed block, each in a session with one corner
       loaded, from constraints without a driving cell on the clock
   * - netlist, SPEF, SDC
     - the final netlist, the extracted parasitics at maximum RC, and the
       functional and shift constraints

The README states which commit the views come from and whether the block is
signed off. Figures that rest on the SRAMs' typical-only models are
estimates.

Placement on the chip
=====================

The block's supply pins are its M9 straps. The slice must be placed on the
chip's 50 um bump grid so that its bumps fall at the positions that the
specification gives in section Power grid, which puts the south-west bump
(VDD) at the offset stated there from the die's lower-left corner. Each bump
feeds the M9 straps of its own net under its 16 um pad.

The static IR drop of the slice's own grid, from its bumps, is held to 2.4%
of 0.63 V at the measured full-load power (3% at 1.25 times that power).
The chip's bump and package drop adds to this, so the chip's own IR budget
must leave room for it.

Pins
====

Both links sit on the south edge on M5, in the order of the Titmouse-FKH
interface, section Pin order, so they face the packet processor and the
walker. ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` sit on
the north edge. The east and west edges carry no pins.

Clocking and timing
===================

The slice has one clock port. In functional mode it carries the 909 ps core
clock. In scan shift the chip's clock controller selects the 10 ns tester
clock outside the slice, and the two are never active together. The port
budgets are 410 ps of input delay on the descriptor link and 360 ps of
output delay on the result link, both referred to the mean clock arrival at
the port registers, and half the shift period on the scan pins in shift
mode.

Reset and start-up
==================

``rst_n`` is asynchronous at the port and is released through a two-stage
synchronizer inside the slice. After release every bank clears its 256
words, and ``desc_ready`` stays low for about 260 cycles. ``rst_n`` must be
asserted after any scan use and before functional traffic.

Test
====

Every flop except the two synchronizer flops is a scan flop. Sixteen chains
run from ``scan_in[i]`` to ``scan_out[i]``. The ASAP7 scan flop has only an
inverting output, so a chain may invert the shifted data. The chain lengths
and their inversion are written by the flow's stitching stage. ``scan_en``
must be held at 0 in functional mode. While it is high, every clock gate is
open and every SRAM is disabled.
