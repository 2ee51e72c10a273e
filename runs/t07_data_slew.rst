==================================
t07b: data slew after routing
==================================

Run r06 left 51 data pins over the 320 ps limit at SS (worst 454.3 ps at
``_077788_/A1``), although global route had repaired slew with a 20% margin.
The pins were traced to their nets on r06's routed database, and the slew of
each was read three ways in one session at SS and FF: with placement wires
(``estimate_parasitics -placement``), with the flow's extracted SPEF, and
after ``repair_design -slew_margin 20`` on the extracted wires. Global-route
wires were not read back, since the stage keeps no routing estimate.

The 51 pins lie on five nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - kind
   * - ``_046013_``, ``_046019_``
     - BUFx3 from synthesis at (65.7, 34.6)
     - 19 each, spread from x = 64 to x = 135 um
     - high fanout over a long span
   * - ``_025213_``, ``_025248_``
     - INVx1
     - 1, about 80 um away
     - long link wire on a weak driver
   * - ``net2597``
     - ``load_slew2613`` (BUFx16f)
     - 35, SE pins and two ICG SE pins
     - ``scan_en`` distribution

.. list-table::
   :header-rows: 1

   * - pin
     - placement wires (ps)
     - extracted (ps)
     - after repair on extracted wires (ps)
   * - ``_077788_/A1``
     - 148.3
     - 454.3
     - 68.3
   * - ``_073288_/A1``
     - 227.6
     - 337.6
     - 46.6
   * - ``u_toeplitz.u_h1_gate.u_icg/SE``
     - 223.9
     - 361.5
     - 361.5
   * - ``u_toeplitz.h2_hash[24]$_DFF_P_/SE``
     - 222.5
     - 353.9
     - 353.9
   * - violations at SS and FF, all pins
     - 0
     - 51
     - 19

.. code-block:: text

   [INFO RSZ-0034] Found 94 slew violations.
   [INFO RSZ-0039] Resized 31 instances.
   [INFO RSZ-0038] Inserted 92 buffers in 65 nets.

Two causes stand out. The wire estimate of the repair stages reads these nets
at up to a third of their extracted slew, so a 20% margin cannot catch them;
repaired on extracted wires, every one of them but the ``scan_en`` net
passes. The ``scan_en`` net is not repaired in functional mode at all, because
its constants hold it at 0 there; the 19 pins left after repair are all on it.

Fix
===

The first cause is repaired where the extracted wires exist, in the ECO stage
after detailed routing (runs/t07_eco.rst). The second is removed at its cause:
``scan_en`` gets a designed buffer tree, and the repair stages also run in
shift mode, where the net is free (runs/t07_scan_enable.rst). The closure
run r07 gives the routed result.
