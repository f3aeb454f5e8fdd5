.. ===========================================================================
.. r20_release.rst - release 1.2: make signoff from a clean checkout
.. ===========================================================================

=================
r20 Release 1.2
=================

Run r20 is the release run of commit 19406e8. A clean clone of that commit,
with ``build/`` a link to an empty cache folder and the lock check
applicable, ran

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release
   make -j3 handoff
   make -k -j6 spef-compare-a ... spef-compare-e model-check-a ... model-check-e \
       kit-timing-a ... kit-timing-e

The first command rebuilt revision A from the RTL and revisions B to E by
their scripts, and ran the whole sign-off of the five configurations with the
release bars, one at a time, each followed by the ECO's readings against it.
Beside the running sign-off the same make built the later revisions and ran
the project's own checks of each layout. The record check compared each run
with ``runs/signoff.csv`` as committed; D's and E's rows there were written
in run r19.

Revision A's final DEF is byte for byte that of the two builds of run r19,
and the final DEFs of B, C, D and E are byte for byte those of r19's builds
(B and C at the release 1.1 scripts, D of trial 3, E of trial 2). The files
of r18 were lost with its machine, so they were not compared; A's sign-off
figures equal those that r18 recorded. The first command took 165 minutes (9,882 s)
on 15 cores with the sign-off runs one at a time, the hand-off views 7.5
minutes with three revisions side by side.

Sign-off
--------

Each configuration passed with the release bars; the lines below are the
summary of each run.

.. code-block:: text

   signoff run signoff/darbuka.toml -j 9 --release
   PASS  bench        12 of 12 items passed, 52 s
   PASS  slack        42 of 42 items passed, 420 s
   N/A   frozen       0 of 0 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1020 s
   PASS  lvs          12 of 12 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darbuka: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/darbuka_b.toml -j 9 --release
   PASS  bench        13 of 13 items passed, 97 s
   PASS  slack        42 of 42 items passed, 428 s
   PASS  frozen       9 of 9 items passed, 591 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  routing      6 of 6 items passed, 1093 s
   PASS  lvs          12 of 12 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_b: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/darbuka_c.toml -j 9 --release
   PASS  bench        14 of 14 items passed, 100 s
   PASS  slack        42 of 42 items passed, 537 s
   PASS  frozen       9 of 9 items passed, 844 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  routing      6 of 6 items passed, 1256 s
   PASS  lvs          12 of 12 items passed, 2044 s
   PASS  drc          3 of 3 items passed, 1993 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_c: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/darbuka_d.toml -j 9 --release
   PASS  bench        13 of 13 items passed, 96 s
   PASS  slack        42 of 42 items passed, 573 s
   PASS  frozen       9 of 9 items passed, 880 s
   PASS  ir           2 of 2 items passed, 1667 s
   PASS  routing      6 of 6 items passed, 1469 s
   PASS  lvs          12 of 12 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2114 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darbuka_d: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/darbuka_e.toml -j 9 --release
   PASS  bench        14 of 14 items passed, 127 s
   PASS  slack        42 of 42 items passed, 537 s
   PASS  frozen       8 of 8 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1578 s
   PASS  routing      6 of 6 items passed, 1275 s
   PASS  lvs          12 of 12 items passed, 2040 s
   PASS  drc          3 of 3 items passed, 2102 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_e: 31 passed; not applicable: rebuilt, levels, faults

.. table:: Worst slack by revision, run r20 (ns)

   ===================  =========  =========  =========  =========  =========
   check                A          B          C          D          E
   ===================  =========  =========  =========  =========  =========
   setup func slow      +0.275812  +0.275812  +0.275813  +0.275801  +0.275802
   hold func fast       +0.082581  +0.082581  +0.082499  +0.082581  +0.082581
   setup shift slow     +0.714357  +0.453380  +0.456792  +0.450430  +0.451094
   hold shift fast      +0.082605  +0.082604  +0.082499  +0.082604  +0.082604
   setup func typ       +1.381659  +1.381146  +1.381537  +1.380963  +1.380942
   hold func slow       +0.131885  +0.131885  +0.131885  +0.131885  +0.131885
   cells added / moved  n/a        112 / 0    91 / 0     1430 / 0   0 / 0
   ===================  =========  =========  =========  =========  =========

Own checks
----------

The project's own checks passed on every revision: targets 17 of 17, clock
tree, route check, scan shift through 20 chains, the four-state reset check,
equivalence with scan held off, and for B to E the supply wiring against the
start (0 of 133,630 shapes differ). The narrowing stage keeps 4.823 ns in A
and D, 4.824 in B, 0.978 in C and 0.371 in E (the project's check on the
flow's parasitics; sign-off reads E's +0.4689). The ECO's readings of its ten
worst new or touched paths against sign-off's:

.. code-block:: text

   B  setup slow -2.8 to +0.1 ps   hold fast -0.1 to +0.1 ps
   C  setup slow -0.1 to +0.1 ps   hold fast -0.2 to  0.0 ps
   D  setup slow +230 ps (other paths into the same endpoints)   hold fast 0.0 to +0.1 ps
   E  setup slow -0.3 to  0.0 ps   hold fast -0.2 to +0.1 ps

Hand-off
--------

``make -j3 handoff`` built the views of A to E. Every hand-off SPEF file
equals sign-off's extraction of its revision (worst relative difference
4.4e-16), and the model read-back passed on all five (resets shown, not
judged). The pin order is the same in all five revisions. The LEF abstract
of A, B and C is one file, that of D and E another, differing only in the
antenna areas of ``s_param_tdata[11]`` and ``s_param_tdata[14]``. Under the
kit's cell library 0.1.4 (``make kit-timing-R``) every revision reads
+0.0465 ns setup at the slow corner in mode func, and +0.0438 (A), +0.0440
(B), +0.0450 (C), +0.0445 (D) and +0.0444 ns (E) hold at the fast corner.
