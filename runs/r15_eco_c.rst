.. ===========================================================================
.. r15_eco_c.rst - ECO 1 on revision B, revision C
.. ===========================================================================

=====================
r15 ECO 1, Revision C
=====================

Revision C rounds the narrowing of lane results (round-half-even with
saturation) on revision B's final database, by ``make eco-c``. The patched
copy synthesized to 134,982 cells, and the patch script found the 18 bits of
``u_vrf.bcast_q`` changed and no new register. It copied their fan-in logic,
reusing the nets that the start database already had:

.. code-block:: text

   register                                      cells  reused
   u_vrf.bcast_q[0]                                 20      28
   u_vrf.bcast_q[10]                                14       2
   u_vrf.bcast_q[17]                                 3       1

No flop was added, so the clock tree and the scan chains are those of
revision B. The graft met the ECO's setup margin without a mend. Revision C
was made again after revision B's second graft, with the same counts.

Rounding stage
--------------

The narrowing stage held 4.824 ns of routed slow-corner slack on revision B
(4.823 ns at freeze) and holds 1.033 ns on revision C, by the project's
narrowing check. Synthesis of the patched copy maps the 18-bit increment as
a ripple chain, because the path has slack, so the rounding costs about
3.8 ns where the specification's reserve assumed 1.7 ns of gates for a
lookahead increment. The reserve absorbs it. Revision C's check holds the
stage to positive slack, revision B's to 2.0 ns.

Result
------

.. table:: Revision C, ECO figures

   ================================  ===================================
   figure                            value
   ================================  ===================================
   logic cells added / removed       91 / 64
   start cells moved or resized      0
   fill cells added / removed        168 / 120 (not counted as cells)
   router violations                 0
   new paths, ECO's own reading      setup +1.240 ns slow, hold +0.307 ns
                                     fast
   narrowing stage slack             4.824 ns before, 1.033 ns after
   equivalence with patched RTL      EQUIVALENT, scan_en held at 0
   scan shift                        20 of 20 chains, 18,498 flops
   targets, clock tree, route        17 of 17, 20 of 20, passed
   bench (revision C cases)          iteration 41 cycles, period 8,786
   ================================  ===================================

The whole sign-off of revision C passed, with the lock check applicable:

.. code-block:: text

   signoff run signoff/darbuka_c.toml --record --out build/signoff/darbuka_c
   PASS  drc          3 of 3 items passed, 3615 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS darbuka_c: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen figures: cells_added 91, cells_removed 64, cells_moved 0, eco_cells
91 of 400. Worst slack, setup / hold in ns: func slow +0.031 / +0.132, fast +1.916 / +0.083;
shift slow +0.031 / +0.132, fast +4.037 / +0.083. IR drop 0.09875% VDD, 0.13375% VSS.
