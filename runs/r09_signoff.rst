.. ===========================================================================
.. r09_signoff.rst - whole sign-off on the layout of r08
.. ===========================================================================

===========================
r09, r10 Whole Sign-off
===========================

The whole sign-off ran with ``--record`` on the routed design of r08 (the
flow files of commit dc9683c, rebuilt unchanged at commit 261ea36), in modes
func and shift at the slow, typical and fast corners, on 12 cores, in
55 minutes. Every check passed but record, which failed only because the
pending row for the missing ``runs/signoff.csv`` still stood after this run
had written the file. The row is now removed and the file committed.

.. code-block:: text

   PASS  lock, design, size, bench, placement, coverage, structure, grid,
         antenna, crossings, mutants, equiv, macros, parasitics, electrical,
         slack, corners, gatesim, exceptions, constrained, clocks, sdc, power,
         ir, routing, rtl, lvs, drc, goals
   PASS  drc          3 of 3 items passed, 3272 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row darbuka:record: remove the row
         note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL darbuka (not signed off): 29 passed; failed: record;
         not applicable: frozen, rebuilt, levels, faults

The table gives the worst slack of each mode and corner.

.. table:: Slack by mode and corner (ns)

   =====  ================  =====  =====
   mode   corner            setup  hold
   =====  ================  =====  =====
   func   slow_1p08V_125C   0.276  0.132
   func   typ_1p20V_25C     1.382  0.107
   func   fast_1p32V_m40C   1.916  0.083
   shift  slow_1p08V_125C   0.714  0.132
   shift  typ_1p20V_25C     3.039  0.107
   shift  fast_1p32V_m40C   4.289  0.083
   =====  ================  =====  =====

The worst func setup path now runs inside the update unit of lane 6
(``in_row_q`` to ``s5_value_q``), no longer through a bank read. The table
compares the main figures with the first whole run.

.. table:: Before and after

   ======================  =================  =================
   figure                  r06 (layout r05)   r09 (layout r08)
   ======================  =================  =================
   setup slack             +0.082 ns          +0.276 ns
   hold slack              +0.054 ns          +0.083 ns
   power (workload, typ)   162.7 mW           163.0 mW
   IR drop VDD, VSS        0.11%, 0.11%       0.10%, 0.13%
   NW.b1 markers           2                  0
   router violations       0                  0
   cell area               2.486 mm2          2.471 mm2
   wire length             8.21 m             8.22 m
   ======================  =================  =================

The DRC deck ran without the kit's extra rules and without density, as
sign-off allows above 10,000 cells. The rtl check rests 2,041 of 60,467
compare points on 20,000 random cycles, and crossings did not search mode
shift. The project's own checks passed on the same layout: targets
(15 of 15), narrowing stage slack 4.823 ns, clock tree (20 of 20),
equivalence of the routed netlist, scan shift (20 of 20 chains) and the
four-state reset check.

r10 Clean Rebuild and Sign-off
------------------------------

``make signoff`` then ran from a clean checkout of commit c866f58, with an
empty build folder, on 8 layout threads and the sign-off command's default
core count, in 47 minutes in all. It rebuilt the layout from the RTL with the
same figures as r08, and the sign-off command gave a pass. The checkout had no locked limits
beside it, so the lock check reported not applicable there; it had passed in
r09.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darbuka: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   targets: 15 passed, 0 failed
   narrowing stage slack 4.823 ns
   clock tree: 20 passed, 0 failed
   scan-shift: 20 passed, 0 failed
   xcheck: 1 passed, 0 failed

The routed netlist was proved equal to the RTL with scan_en held at 0
(EQUIVALENT).
