=======================================================
t09: port skew, the ECO route and the VSS drop (trials)
=======================================================

Run r08 ended with SIGNOFF FAIL on a few small misses: setup at SS -0.2 ps
on one endpoint, hold at FF -7.0 ps on three scan hops, port skew at SS
47.0 ps against 45.5 ps, and VSS IR drop 2.84% against 2.4%. The trials
below ran on r08's own databases, each from the stage that the change
touches.

Port skew
=========

Sign-off holds every port register within 45.5 ps (5% of the period) of the
port registers' mean clock arrival, and it judges the early as well as the
late arrival. Run r08's report:

.. code-block:: text

   port_skew/func/SS/core_clk  fail  0.047025 ns (at most 0.04545), u_ingress.in_desc[448]$_DFF_P_/CLK at 0.3083, mean 0.3553; 16 of 1073 port registers over

The 1,073 port registers hang on two gates and the ungated tree. Their late
arrivals at SS, read with sign-off's parasitics on the final database and
with the placement estimate on the tree stage's database, agree to within a
picosecond, so the tree stage can judge the balance:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - mean against all (ps)
     - earliest against all (ps)
   * - ``u_ingress.u_gate`` (descriptor inputs)
     - 640
     - -13.0
     - -22.8
   * - ``u_reorder.u_first_gate`` (result outputs)
     - 410
     - +19.2
     - +11.1
   * - ungated tree
     - 23
     - \-
     - +11.5

The two gated branches stand 32 ps apart. The leaf splits were not the cause,
since none of the descriptor leaves was split. The early-to-late spread of
each register's arrival under the 5% derates (about 45 ps at 330 ps of
insertion) adds to the offset, which is why 22.8 ps ahead of the mean read as
47.0 ps.

The tree stage now adds a buffer after any gate whose port registers lead the
mean by more than ``port_lead_ps`` (5 ps), one a round, and writes
``4_1_cts_port_registers.txt``. On r08's placement it added one buffer:

.. code-block:: text

   port_registers  1073
   mean_ps         396.5
   earliest_ps     -13.3
   latest_ps       36.0
   gate                                     registers   mean_ps earliest_ps  buffers
   u_ingress.u_gate.u_icg                         640      -3.6     -13.3        1
   u_reorder.u_first_gate.u_icg                   410       5.3      -2.8        0

The descriptor registers then capture about 9 ps later against the mean.
Their input hold had 2.5 ps of slack at FF in r08, so the repair stages add
hold buffers on some descriptor inputs, whose setup slack was at least
58 ps. Paths out of the ingress registers had at least 132 ps of setup
slack at SS.

ECO route
=========

Run r08's ECO repaired setup to +1.0 ps and hold with 2 ps of margin on the
old wires. Its route then laid every wire again from the guides, clock wires
too, and the result showed setup at -0.2 ps and FF hold at -7.0 ps:

.. code-block:: text

   Startpoint: u_reorder.readback[189]$_DFF_P_
   Endpoint: u_config.table_entries[238]$_SDFF_PP0_
    186.3  186.3   clock network delay (propagated)
    228.3  228.3   clock network delay (propagated)
            -7.0   slack (VIOLATED)

The hop is a direct QN-to-SI wire of 0.4 ps, so its slack is set by the skew
between two clock branches, which the new clock wires moved. The ECO changes
no tree cell, so its route now keeps the clock wires and lays only the data
wires again, and repair works to 4 ps of setup and hold margin.

VSS IR drop
===========

Sign-off counts 86.3 mW at full load. Of that, 47.9 mW is the SRAM views' own
power from their Liberty (36.4 mW for the six key SRAMs, about 6.06 mW each,
which is the abstract's energy on both clock pins), and 14.8 mW is the
specification's SRAM power added on top. The standard cells draw 23.5 mW.

Layer attribution
-----------------

The project's grid model (``scripts/ir_maps.tcl``, SRAM view power added as
sign-off adds it, flat input activity of 0.2) was run on r08's
detailed-placement database with one group of layers at a hundredth of its
resistance at a time:

.. list-table::
   :header-rows: 1

   * - layers near zero
     - VSS drop (%)
   * - none
     - 4.30
   * - M8 and M9
     - 1.63
   * - M5 and M6
     - 2.31
   * - M7
     - 2.81
   * - M1 and M2
     - 3.76
   * - M4
     - 3.92

The top straps carry most of the drop. They are already at the densest that
the technology allows: M8 and M9 wires are at most 2.0 um wide, and wires of
1 um and more need 1.0 um of spacing, so a VDD and VSS pair needs at least
6.0 um, and eight pairs to the 50 um bump pitch (6.25 um) is the most that
fits a whole number of times.

Two grid trials on the same database changed the other layers:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - VDD / VSS, specification's SRAM power (%)
     - VDD / VSS, sign-off's count (%)
   * - ir5 (r08)
     - \-
     - 2.40 / 2.68
     - 3.36 / 4.30
   * - g1
     - core M7 straps at 10.8 um instead of 21.6 um
     - 2.66 / 2.64
     - 3.35 / 4.26
   * - g2
     - g1 with core M6 straps 0.544 um wide
     - 2.57 / 2.59
     - 3.28 / 4.21

Neither moves the drop by more than the placer's spread, because the M7 and
M6 that matter are those over the key SRAMs, which already have their own
dense grid.

Sign-off's power on the project's model
---------------------------------------

The model was then run on r08's final database with every instance's power
taken from sign-off's own power report (``power/instances.tsv``), once as
sign-off counts the SRAMs and once with the specification's SRAM power alone:

.. list-table::
   :header-rows: 1

   * - SRAM power
     - total (mW)
     - VDD (%)
     - VSS (%)
   * - sign-off's count
     - 86.3
     - 4.58
     - 5.29
   * - specification's
     - 38.4
     - 3.89
     - 4.11

The model reads 1.86 times sign-off's figure on VSS at the same power, since
sign-off takes its own layer resistances. With the specification's SRAM
power the model's VSS drop falls by 22%, which on sign-off's scale is about
2.2%, under the limit. This is an estimate from the project's model, not a
sign-off figure. The row stays in signoff/pending.

Not checked
===========

The grid trials g1 and g2 were judged on the IR model only, without routing or
DRC, and were not taken. The ECO trial on r08's routed database was killed
for memory in its route's second pass, while run r09's main detailed route ran
beside it, so the ECO change was judged in run r09 itself
(runs/r09_closure_pass.rst). There the kept clock wires did not keep the
slack, and the ECO gained a second round (4d06b80).
