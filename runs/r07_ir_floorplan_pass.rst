============================================
r07: closure pass on floorplan ir4 (stopped)
============================================

The first closure pass put every class fix of the closure plan together: the RTL of
commit 27fb1b5 (registers in place of the unpacked arrays), the scan enable
tree and the shift-mode repair sessions, the tree stage's new leaf rule, and
floorplan trial ir4 with the key SRAM row centred on bump column 3. It ran
``make grt NUM_THREADS=12`` in a clean clone of commit 87e8ff8 and was
stopped after global route, because setup had failed there:

.. code-block:: text

   group              wns_ps       tns_ps    failing
   core_clk            -63.6       -231.4          7
   gate_enable          -0.2         -0.2          1

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - shift hold SS / FF (ps)
   * - repair after the tree
     - +6.9
     - +19.3 / +10.0
     - -44.6 / -28.2 before the shift session (7 endpoints, scan_in), then met
   * - global route, repaired
     - -63.6
     - +22.1 / +10.0
     - +22.1 / +9.8

The worst path ran from ``u_toeplitz.partial[10]`` to
``u_toeplitz.h2_bank[1]``, whose launching leaf of the H1 clock stood 50 um
east of its branch buffer beside the moved row and was clocked 128 ps after
the capture. A second tree-stage trial on the same placement, with the earlier
leaf threshold of 20 um and no split, missed by 60.7 ps on the path from the
hash tag to ``desc_ready``, whose data delay had grown from 705 to 812 ps. The
floorplan was the cause in both, and the key row went back against the east
edge (commit 4e86f1a, runs/t07_ir_floorplan.rst). Global route had no
overflow (21.45% usage) and 50.5% utilization. Nothing after global route
was run.
