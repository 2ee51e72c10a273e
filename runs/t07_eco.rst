==============================================
t07f: ECO stage on the routed database (trial)
==============================================

The flow had no stage after detailed routing, so run r06 kept a hold miss at
FF (-6.1 ps on one SI pin) and 51 slew violations that only the extracted
wires show (runs/t07_data_slew.rst). An ECO tried on the routed r05 database
diverged, and the stage was left out.

Diagnosis of the r05 attempt
============================

The attempt read the filled database, removed the fillers, rebuilt 1,127 of
the 1,129 port pins, destroyed the wires of every net on a port and moved
251 leaf clock buffers, 714 cells and 2,203 nets in all. Its router log ends
at exactly 32,768 bytes in the middle of a word, at 10% of the first pass
with no marker, because the file is written in blocks and the run was killed.
The console of the same run shows where it went:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     613402
       Completing 30% with 994501 violations.
       Completing 70% with 1593407 violations.

So the markers climbed inside the first pass, not from pass to pass, at
40 GB. Reruns on r06's routed database found the cause:

.. list-table::
   :header-rows: 1

   * - rerun
     - markers at 30% of the first pass
   * - ECO without any pin or clock change
     - 1,008,881
   * - the same, clock routing rules taken off
     - 1,008,348
   * - the same, guides kept only for rerouted nets
     - 1,008,927
   * - r06's routed database, no ECO
     - 201
   * - ECO with extraction in a session that writes no database
     - 1,002

Both the attempt and the first rerun extracted parasitics in the session
that then wrote and routed the database, and the database so written routes
as if most of its wiring were broken. The final stage already extracts in a
session of its own for the same reason.

The stage
=========

``make eco`` (``flow/eco_extract.tcl``, ``eco.tcl``, ``eco_shift.tcl``,
``eco_route.tcl``, ``eco_report.tcl``) extracts the routed wires in a session
that writes nothing, repairs slew, setup and hold in functional mode at SS
and FF on them, then hold in shift mode in a session of its own, legalizes
only the changed cells, destroys the wires only of nets whose pins changed,
and reroutes with an incremental global and detailed route. Clock nets and
clock-tree cells are held, and no pin shape changes. Both modes are reported
again on the routed result. ``scripts/route_watch.sh`` runs the router and
stops it, failing the stage, when a pass ends above the first pass's count or
a progress line passes a ceiling; on a made-up log of 100, 50 and 120 markers
it stopped the run.

On r06's routed database (6 threads, before routing again):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the repair sessions, not yet routed
   * - functional setup WNS (ps)
     - +0.6
     - +3.0
   * - functional hold SS / FF (ps)
     - +7.6 / -6.1
     - +13.9 / +6.4
   * - slew violations
     - 51, worst 454.3 ps
     - 0
   * - shift hold SS / FF (ps)
     - -29.5 / -29.7
     - +13.9 / +6.4
   * - cells changed (functional / shift)
     - \-
     - 418 / 28
   * - nets rerouted (functional / shift)
     - \-
     - 806 / 49

The incremental route's first pass swept the whole die in 20 minutes at
27.2 GB and ended at 3,446 markers. The later passes gave 772, 711, 646, 643
and 643, mostly M1 and M2 spacing next to the new cells, and the run was
stopped there. The hold margin of 10 ps
had added 295 hold buffers for a single endpoint at -6.1 ps, so the stage now
repairs hold with a 2 ps margin. The routed figures of the stage come from
run r08.
