=========================================
t07a: clock slew at the registers (trial)
=========================================

Run r06 left 33 register clock pins over the 60 ps limit at TT, worst
104.3 ps at ``u_dispatch.write_pointer[2]``. The pins were read on r06's
routed database with the TT Liberty and the flow's SPEF, together with the
leaf net that drives each of them (``sta`` session, 6_final.odb and
6_final.spef). All 33 hang on three leaf buffers:

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - registers
     - span of the registers (um)
     - buffer to their centre (um)
     - worst slew at TT (ps)
   * - ``clkbuf_4_11__f_clk_regs``
     - 12
     - 102.8
     - 92.1
     - 104.3
   * - ``clkbuf_2_1__f_g_bank[1].u_bank.g_entry[1].capture_clk``
     - 10
     - 48.9
     - 42.9
     - 99.4
   * - ``clkbuf_2_1__f_g_bank[1].u_bank.g_entry[0].capture_clk``
     - 11
     - 48.8
     - 43.2
     - 96.5

The first buffer stands at (165.1, 117.5) and its registers at about
(208, 70), with a dummy load (``clkload6``, INVx2) beside the buffer. The
tree stage moves a leaf buffer to the centre of its registers when it stands
more than 20 um away, but it skipped every leaf that drove anything but
registers, and the tree builder hangs dummy loads on most leaves. So the rule
of commit e8fcc5a moved almost nothing.

Fix
===

Commit 45e3f4e changes the rule in the tree stage. Dummy loads no longer stop
it and move with their buffer, it acts from 10 um, and a leaf whose registers
span more than 60 um (width plus height) is split in two along its longer
side onto a copy of its buffer, repeatedly, until no leaf does. The tree is
built from the same clock buffers, so the limit is met by placement and not by
repair.

The trial ran the new tree stage and the repair after it on r06's
detailed-placement database (``flow/cts.tcl`` and ``flow/cts_repair.tcl``
with ``BUILD_DIR`` of its own, 4 threads). Leaf slew is read at SS with
placement wires, which is where the tree is judged.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 tree stage
     - trial
   * - leaves (register-driving clock buffers)
     - 809
     - 822
   * - leaves more than 20 um / 10 um from their registers' centre
     - 61 / 86
     - 0 / 0
   * - leaves spanning more than 60 um
     - 7
     - 0
   * - leaves moved / split by the stage
     - \- / 0
     - 146 / 13
   * - worst leaf slew, SS, placement wires (ps)
     - 120.4
     - 34.9
   * - largest buffer-to-centre distance (um)
     - 92.1
     - 9.8
   * - SRAM clock lead, least (ps)
     - 8.8
     - 9.4
   * - setup WNS after the tree repair (ps)
     - +19.7
     - +4.3
   * - hold WNS after the tree repair, SS / FF (ps)
     - +12.2 / +10.0
     - +14.8 / +9.8

The setup figure after the tree repair fell because a hold buffer landed on the
input-ready path. Global route repairs setup again, and the closure run r07
reads the result after routing. The routed clock slew was not measured in this
trial; it is read by sign-off in r07.
