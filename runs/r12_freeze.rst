.. ===========================================================================
.. r12_freeze.rst - sign-off at netlist freeze
.. ===========================================================================

=========================
r12 Netlist Freeze
=========================

The locked limits now fix the die area at the frozen outline and call the
cell count a ceiling, the outline is a committed file, and the sign-off
configuration is split so that the ECO revisions can share it. Run r12 rebuilt
the layout from commit 9b1fd7c in a clean clone (6 minutes on 8 threads; the
final DEF equals that of r10 line for line) and ran the whole sign-off on it
in this checkout, with the lock check applicable:

.. code-block:: text

   signoff run signoff/darbuka.toml --record --out build/signoff/freeze

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  bench        11 of 11 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 565 s
   PASS  slack        42 of 42 items passed, 843 s
   PASS  routing      6 of 6 items passed, 1999 s
   PASS  ir           2 of 2 items passed, 2172 s
   PASS  rtl          7 of 7 items passed, 2520 s
   PASS  lvs          12 of 12 items passed, 3114 s
   PASS  drc          3 of 3 items passed, 3326 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS darbuka: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 56 minutes. It rewrote ``runs/signoff.csv`` with the same 17
figures as r09. The goals include the die area between 6,564,000 and
6,564,200 um2 (6,564,080 um2). The project's own checks then passed on the
same layout in 3 minutes: targets 17 of 17 (free area 56.3% at the narrowing
stage and 45.3% at u_regs), narrowing stage slack 4.823 ns, clock tree 20 of
20, route check, the routed netlist EQUIVALENT to the RTL with scan_en held
at 0, scan shift through 20 chains (18,494 flops), and the four-state reset
check.

.. table:: Worst slack per mode and corner, run r12 (ns)

   =====  ===============  ===============  ===============
   mode   slow             typical          fast
          setup / hold     setup / hold     setup / hold
   =====  ===============  ===============  ===============
   func   +0.276 / +0.132  +1.382 / +0.107  +1.916 / +0.083
   shift  +0.714 / +0.132  +3.039 / +0.107  +4.289 / +0.083
   =====  ===============  ===============  ===============

Worst port slack in mode func, from the sign-off timing reports' worst path
of each endpoint, is +0.444 / +0.083 ns for the coefficient stream, +0.580 /
+0.228 ns for the parameter stream, +2.198 / +0.160 ns for the solution
stream and +7.876 / +0.144 ns for APB (setup at slow / hold at fast). IR drop
is 0.099% on VDD and 0.134% on VSS, power 163.0 mW.

Not run or not judged: the DRC deck without the kit's extra rules and
density, as before; the rtl check rests some compare points on random cycles,
as before. The timing uses the platform's copy of the cell library, whose
input pin capacitances have no range (``r10_margins.rst``).
