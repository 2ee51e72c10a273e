=============================
r04: repair at global route
=============================

Run r03 reached global routing with -209.8 ps of setup, although repair after
the tree had left +3.2 ps. This run took r03's database after the tree
(RTL of commit c8de06e, ``build/be_dev``) through the global-route stage of
commit 6f3a77a, which repairs setup and hold with routed parasitics, on 8
threads. Its areas fixed the outline at RTL freeze. Detailed routing was
started and stopped in its second iteration, in favour of routing the frozen
design (run r05), so this run has no routed database of its own.

Cause
=====

One net of the worst path, read from the same database with each estimate,
shows both effects. The read-word flop's output net is routed about twice as
long as the placement estimate assumes, and the clock arrives about 50 ps
later once the clock nets carry routed parasitics:

.. code-block:: text

   net _011243_ (g_bank[5].u_bank.entry[77] QN, five loads)
                          wire cap   launch clock   capture clock   slack
   placement estimate      7.93 fF       381.7 ps        339.6 ps   +53.0 ps
   global route           16.86 fF       434.1 ps        374.0 ps  -209.8 ps

The flop (SDFHx1) then drove 20 fF with a 263 ps slew, and the AOI21x1 at
the end of the compare drove 13 fF of wire. Both are sizing problems that
repair fixes once it sees the routed wires.

Fix
===

The global-route stage now runs ``repair_design``, ``repair_timing -setup``
and ``repair_timing -hold`` on global-route parasitics, each followed by
legalization and an incremental reroute of the moved nets.

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS (ps)
     - setup TNS (ps)
     - failing
     - hold SS / FF (ps)
     - cells
     - utilization
   * - r03, no repair
     - -209.8
     - -89,499
     - 1,019
     - -8.1 / -22.6
     - 74,565
     - 52.9%
   * - r04, repaired
     - -29.2
     - -120.5
     - 11
     - +14.9 / +1.5
     - 75,949
     - 53.2%

Setup repair resized 397 cells, added 75 buffers and removed 12 in about
four minutes. Hold repair added 1,321 buffers. The incremental reroute left
no overflow. The eleven endpoints left are write-back words of the banks and
one result-link register, which the bank change of commit a325570 shortens.

Areas for the outline
=====================

.. code-block:: text

   core_um          243.22 x 153.36
   cells            75949
   cell_area_um2    9802.1
   tap_area_um2     213.2
   macro_area_um2   9831.4
   utilization_pct  53.2

The specification derives the frozen outline from these figures (section
Floorplan, Outline).

Not done
========

Detailed routing reached 13,281 markers after its first iteration and was
stopped in the second. Fill, extraction, the stream and sign-off were not run
on this database.
