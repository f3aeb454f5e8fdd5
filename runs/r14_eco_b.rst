.. ===========================================================================
.. r14_eco_b.rst - ECO 2 on the frozen database, revision B
.. ===========================================================================

=====================
r14 ECO 2, Revision B
=====================

Revision B adds the sticky per-axis flags (AXIS_FLAGS) to revision A's final
database by ``make eco-b``. The patched copy synthesized to 135,719 cells,
and the patch script found four changed registers (``u_regs.rdata_q[3:0]``)
and four new ones (``u_regs.axis_flags_q[3:0]``). Their fan-in logic was
copied with 78 of its nets found already in the start database:

.. code-block:: text

   register                                      cells  reused
   u_regs.rdata_q[0]                                44      32
   u_regs.rdata_q[3]                                14      14
   u_regs.axis_flags_q[0]                            7       5
   new register u_regs.axis_flags_q[0]$_DFF_PN0_: clock clknet_leaf_1848_clk,
       scan ahead of u_regs.run_q$_DFFE_PN0P_, reset net44541

The new flops are scan flops on clock leaves near u_regs with free slots,
which now carry at most 6 sinks, and are spliced into the chain ahead of
``u_regs.run_q``. Fill gave way only within 8 um of the new cells.

First graft
-----------

The first graft mended new paths to 0 ns of slack by the ECO's own reading
and reported +0.281 ns. The sign-off run then failed setup in both modes at
the slow corner:

.. code-block:: text

   FAIL  slack  40 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.096568 ns (at least 0),
       u_apb.addr_q[8]$_DFFE_PP_/Q to u_regs.rdata_q[3]$_DFFE_PP_/D

The last cell of the path, a new ``sg13g2_o21ai_1`` with no stronger variant
in the library, drove 65 fF of wire to the register with a slew of 1.0 ns.
The ECO script now mends new paths until they keep 0.4 ns by its own reading,
and gives a new cell that drives the end pin and cannot be upsized a
``sg13g2_buf_4`` beside it. The run was stopped and made again.

Result
------

.. table:: Revision B, ECO figures

   ================================  ===================================
   figure                            value
   ================================  ===================================
   logic cells added / removed       106 / 48 (one buffer of the mend)
   start cells moved or resized      0
   fill cells added / removed        281 / 163 (not counted as cells)
   router violations                 0
   new paths, ECO's own reading      setup +0.726 ns slow, hold +0.174 ns
                                     fast
   sign-off slack check, slow setup  +0.032 ns (first graft -0.097 ns)
   equivalence with patched RTL      EQUIVALENT, scan_en held at 0
   scan shift                        20 of 20 chains, 18,498 flops
   targets, clock tree, route        17 of 17, 20 of 20, passed
   narrowing stage slack             4.824 ns (limit 2.0 ns)
   ================================  ===================================

A frozen-only sign-off run named exactly the four new flops (clock tree)
and the 48 removed cells (placement) and no fill cell, so the budget counts
logic cells. The whole sign-off of revision B then passed, with the
lock check applicable, in 63 minutes:

.. code-block:: text

   signoff run signoff/darbuka_b.toml --record --out build/signoff/darbuka_b

   PASS  bench        12 of 12 items passed, 130 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed, 875 s
   PASS  frozen       7 of 7 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 3749 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS darbuka_b: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen figures are cells_added 106, cells_removed 48, cells_moved 0 and
cells_resized 0, so the goal eco_cells reads 106 of 400. Worst slack, setup
/ hold in ns: func slow +0.032 / +0.132, typical +1.381 / +0.107, fast +1.916
/ +0.083; shift slow +0.032 / +0.132, typical +2.628 / +0.107, fast +4.037 /
+0.083. IR drop is 0.099% on VDD and 0.134% on VSS, power 162.9 mW. The run
wrote revision B's figures into ``runs/signoff.csv``.

The setup margin of revision B, +0.032 ns, is thin: the ECO's own extraction
reads new and touched paths about 0.4 ns better than sign-off does, which
the mend margin only covers.
