=========================================
r12: hold by threshold flavour after r11
=========================================

Run r12 continued run r11's build folder at commit dadcc63. That commit adds
one stage after the ECO, ``flow/eco_vt.tcl`` (``make eco-vt``, checkpoint
``5_3_vt.odb``), and points fill at it; no input of an earlier stage changed,
so make's content hashes redid only that stage and everything after it:
fill, final, the stream, the views, the sign-off run and the own checks.
The command was ``SIGNOFF_RECORD=1 RUN_NAME=r12 make signoff NUM_THREADS=12``
on a clone of dadcc63 holding a copy of r11's build folder. It took 21
minutes to the verdict and 32 to the end of the own checks.

This is not a clean run from an empty build folder: synthesis to the ECO come
from run r11 (commit bd02e7e), whose inputs to those stages are the same
files at dadcc63.

.. code-block:: text

   SIGNOFF OPEN fkh (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed: scan shift, the four-state reset simulation, the
floorplan check, cell shares (97.85% gated, 0.85% SLVT), the power reports
(idle 0.097 and quarter 0.333 of 24.26 mW), the views' bad inputs, the
Liberty budget's bad input and the IR maps.

The stage
=========

The stage reads the ECO's database with the parasitics extracted after the
ECO's second route, at SS and FF. For each data pin under 6 ps of hold slack
at FF, it swaps the driver to the next slower flavour (SLVT to LVT to RVT)
after checking that the two masters have the same size and the same shapes on
every pin, so no wire changes. A swap stays only if the endpoint gains, setup
at SS through the cell keeps 10 ps, and the block's worst hold and setup do
not get worse. Its report, ``5_3_vt_swaps.txt``:

.. code-block:: text

   endpoint                                                 cell                       new_master                   hold_ps  after_ps  setup_ps
   u_config.table_entries[238]$_SDFF_PP0_/SI                u_reorder.readback[189]$_DFF_P_ SDFHx1_ASAP7_75t_R              -7.3       1.1     500.4
   left: u_config.table_entries[238]$_SDFF_PP0_/SI 1.1 SDFHx1_ASAP7_75t_R has no slower flavour of the same footprint
   swapped          1
   hold_ff_ps       -7.3 -> 1.1
   setup_ss_ps      14.6 -> 14.6

The endpoint stays under the stage's 6 ps target, since RVT is the slowest
flavour; sign-off reads it at +1.1 ps at FF, as the flow does.

Result
======

.. code-block:: text

   hold/func/FF  pass  0.001067 ns (at least 0), u_reorder.readback[189]$_DFF_P_/QN to u_config.table_entries[238]$_SDFF_PP0_/SI
   hold/func/TT  pass  0.012713 ns (at least 0), u_ingress.in_desc[28]$_DFF_P_/QN to u_normalize.n_key[9]$_DFF_P_/SI
   setup/func/SS pass  0.004664 ns (at least 0), desc_valid to u_ingress.u_gate.u_icg/ENA
   drop/VSS      fail  2.8535 % (at most 2.4), 18 mV at sram_clock_buffer_11 (234.144, 49.14)

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +4.7 / +129.9 / +205.0
     - +18.5 / +12.7 / +1.1
   * - shift
     - +896.7 / +902.6 / +903.2
     - +18.5 / +12.7 / +1.1

Port skew 24.8 / 18.5 / 15.0 ps at SS / TT / FF (limit 45.5), clock slew
36.4 ps at TT (limit 60). IR drop VDD 2.35% (14.8 mV) and VSS 2.85%
(18.0 mV, listed in ``signoff/pending``) at 87.1 mW, of which 62.8 mW in the
macros. Utilization 50.8%, die 40,256.7 um2, 71,453 placed cells
(9,494.8 um2), 0 router markers, DRC and LVS clean. The run wrote its figures
to runs/signoff.csv, and its views, power reports and IR maps are those that
doc/integration.rst and runs/power_reports.rst give.

The layout of r12 (``runs/img/r12_route.png``) is r11's but for the flop's
implant.

Not run
=======

A clean run of dadcc63 from an empty build folder, which release 1.0 needs,
was not started: it takes about three hours and ten minutes on 12 threads,
more than the session had left before its landing time.
