=====================================
r09: clean pass with the port balance
=====================================

Run r09 ran ``SIGNOFF_RECORD=1 make signoff NUM_THREADS=12`` once,
uninterrupted, on a clean clone of commit 9e07992 with an empty build folder.
It took two hours from synthesis to the sign-off verdict. Its flow adds two
changes to run r08's: the tree stage's port register balance, and an ECO
route that keeps the clock wires, with 4 ps of setup and hold margin in the
ECO's repair (runs/t09_closure.rst).

.. code-block:: text

   SIGNOFF FAIL fkh (not signed off): 24 passed; failed: slack, clocks; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed: scan shift, the four-state reset
simulation, the floorplan check, cell shares (97.85% gated, 0.81% SLVT), the
power reports (idle 0.098 and quarter 0.334 of 23.45 mW), the views' bad
inputs and the IR maps.

What closed
===========

Port skew passes at every corner. At SS it fell from 47.0 ps to 31.8 ps:

.. code-block:: text

   port_skew/func/SS/core_clk  pass  0.031792 ns (at most 0.04545), u_sync.stage2$_DFF_PN0_/CLK at 0.3897, mean 0.3579; 0 of 1073 port registers over

The tree stage added one buffer after the ingress gate, as in the trial on
r08's placement (``4_1_cts_port_registers.txt`` is the same to the tenth of a
picosecond).

What missed
===========

.. list-table::
   :header-rows: 1

   * - item
     - r08
     - r09
     - cause
   * - setup, func, SS
     - -0.2 ps
     - -15.4 ps, 2 endpoints
     - the ECO route laid every data wire again after repair to +5.1 ps
   * - hold, FF (both modes)
     - -7.0 ps, 3 SI pins
     - -8.6 ps, 420 descriptor inputs
     - the later descriptor registers, and the flow's input reference
   * - hold, TT (both modes)
     - -0.9 ps
     - -3.4 ps, 67 descriptor inputs
     - as at FF
   * - clock slew, TT
     - 50.1 ps
     - 71.8 ps, 5 pins
     - a leaf whose registers span 53 um
   * - VSS IR drop
     - 2.84%
     - 2.84%
     - unchanged (listed)

Setup. The ECO repaired setup on the routed wires from -44.9 ps to +5.1 ps
and hold to +4.0 ps (226 hold buffers), and its route then moved the worst
endpoint by 20 ps:

.. code-block:: text

   setup/func/SS  fail  -0.015436 ns (at least 0), u_toeplitz.partial[30]$_DFF_P_/QN to u_toeplitz.h2_bank[1]$_DFF_P_/D; 2 of 18160 endpoints miss

Keeping the clock wires did not keep the slack, because the new data wires
change the coupling and the length of every net on the path. A route from the
guides cannot be made to reproduce the old wires, so the fix is a second
repair on the routed result with an incremental route of the few changed
nets (4d06b80).

Hold on the descriptor inputs. The port balance delays the 640 descriptor
registers by about 9 ps against the mean, and their input hold had 2.5 ps of
slack at FF in r08. The flow repaired them to +4 ps, but the input delays
count from the register nearest the mean clock arrival, which sign-off picks
at each corner on its own and the flow picks across both corners at once:

.. code-block:: text

   hold/func/FF  fail  -0.008608 ns (at least 0), desc_data[383] to u_ingress.in_desc[383]$_DFF_P_/D; 420 of 18160 endpoints miss, by 1.618 ns in all

The ECO now repairs the descriptor inputs a second time with 16 ps more hold
margin. Their setup slack was 48.4 ps or more.

Clock slew. The leaf ``clkbuf_leaf_20_u_toeplitz.secret_clk`` drives six
registers from (136, 33) to (175, 46) um and a dummy load. Its output slew is
23.7 ps at TT, and the wire to ``u_toeplitz.secret[279]`` adds 22.6 ps of
delay and brings the slew at the pin to 71.8 ps. The span of 53 um lay under
the split threshold of 60 um. The threshold is now 40 um.

Figures
=======

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -15.4 / +170.0 / +230.0
     - +4.5 / -3.4 / -8.6
   * - shift
     - +900.4 / +904.1 / +904.5
     - +4.5 / -3.4 / -8.6

IR drop VDD 2.32% (14.6 mV) and VSS 2.84% (17.9 mV) at 86.3 mW. Utilization
50.3%, die 40,256.7 um2, 69,168 placed cells, 0 router markers, DRC clean.
The run wrote its figures to runs/signoff.csv.

Not run
=======

The ECO trial on r08's routed database was killed for memory in its second
pass, while r09's main detailed route ran beside it without the route lock.
The main route now takes the lock too.
