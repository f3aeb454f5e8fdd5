.. ===========================================================================
.. r31_clean_build.rst - every revision rebuilt from a clean checkout
.. ===========================================================================

=============================================
r31 Clean Build, A to F
=============================================

Run r31 built all six revisions from a clean checkout into an empty build
folder and signed each off again with ``--record``, one at a time. A clean
checkout of commit 240fb63 had failed ``make signoff`` at revision B, on
items that no pending row covers:

.. code-block:: text

   darbuka_b:frozen:placement: 3 changes: rebuffer29359 (removed), rebuffer29360 (removed), rebuffer37839 (removed)
   darbuka_b:frozen:listed: 2 frozen.except names that match no change: _129053_, _129055_
   darbuka_b:record:eco_cells: 118, recorded as 112 (within 2.24)

Cause
-----

The first build on this machine, from commit 240fb63, gave exactly these
three lines: its ECO 2 removed 49 cells of A, among them the three
rebuffers, and added 118. The layouts of run r30 could not be rebuilt from
their commits. ``flow/config.mk`` includes ``flow/route.mk`` at every
stage, and the floorplan's timing repair reads the setup margin from it,
but ``route.mk`` was an input of the stamps only from the clock tree on.
Run r30 set that margin to 0.10 ns after A's floorplan and placement were
built, so A's clock tree, routing and final stages ran with the margin on a
floorplan repaired without it. A clone of commit 240fb63 built through
placement with the earlier ``route.mk`` and from the clock tree on with the
present one gave r30's A exactly (final database SHA-1 7e1edb66). A clean
build repairs with the margin from the floorplan on and gives another A.

B's ECO at 6 and at 8 threads gave the same final DEF, so the thread count
is not a cause. Revision F passes its margins to every stage on the command
line, and its corners reproduce those of run r30 to the picosecond.

Changes
-------

- Commit cce5394 makes ``route.mk`` and the slack margins inputs of the
  floorplan stamp, and writes B's and C's frozen exceptions again from the
  ECOs on the clean A (53 names for B, 59 for C).
- E's patch then stopped on the twice-over rule of the specification,
  section 11.4: ECO 1 needs 5 ``xnor2_1`` and 10 ``xor2_1`` at the
  narrowing stage, and D held 9 and 18 within 40 um, since the narrowing
  registers of the clean A leave room for 9 dense islands there (11 in run
  r30). Commit ced6d0b gives each narrowing island 3 ``xor2_1`` and 2
  ``xnor2_1``: 27 and 18 within reach.
- E's layout script then stopped on ``3 cells of the start database
  changed``: the router had cured one antenna violation with a diode.
  Commits 1376893 and ced6d0b let the metal-only ECO's router cure antenna
  violations with metal bridges alone (10 bridges on 8 nets, no cell).

Run
---

The build folder was empty. Layouts and ECOs ran on the default thread
counts (8 for the layout and F, 6 for the ECOs). The final DEFs have these
SHA-256 prefixes: A cf176c0b, B 484748c6, C 05a81be5, D b952ddaa, E
ff5205a3, F bfbdff1a. A from synthesis to GDS and B's ECO took 7 min 47 s.
The last change of the run, the ECO router's option in ``tools/flow.mk``,
is an input of every stamp from synthesis on, so every stage of A to F was
made again after it from the files of commit ced6d0b. The rebuilt A, B, C
and D came out bit for bit as before that change.

.. table:: Layouts of run r31 (flow's and ECO scripts' own reports)

   ========  ===============  ==============  ========  =====  ==========================================
   revision  setup slow (ns)  hold fast (ns)  overflow  DRC    changes
   ========  ===============  ==============  ========  =====  ==========================================
   A         +0.313           +0.059          2         0      from the RTL
   B         +0.312           +0.059          n/a       0      ECO 2: 118 cells added, 49 removed
   C         +0.312           +0.059          n/a       0      ECO 1: 89 cells added, 59 removed
   D         +0.312           +0.059          n/a       0      1,046 spare gates and flops, 371 ties
   E         +0.312           +0.059          n/a       0      90 spares used, 60 cells disconnected, 213
                                                               nets rerouted, no cell added
   F         +0.205           +0.108          1         0      from the RTL
   ========  ===============  ==============  ========  =====  ==========================================

Sign-off
--------

The runs went one at a time with ``--record``: B in a clone at commit
cce5394 with a copy of the build folder, on 12 cores, while E was mended;
C, D, E, A and F in the build folder itself on 13 cores, beside the own
checks, hand-off views and ECO path timing on up to 6 threads. Each took 31
to 34 minutes. Every run wrote its figures into ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS darbuka_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS darbuka_c: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS darbuka_d: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS darbuka_e: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS darbuka: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS darbuka_f: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives sign-off's figures against those of run r30 (ns, mW).
Sign-off's slow reading of A to E is 0.125 ns below the flow's, on lane
6's stage 5 value from ``in_row_q``, the kind of path that run r30 found
0.118 ns below the flow before the 0.10 ns repair margin.

.. table:: Sign-off figures, run r30 against run r31

   ========  ===============  ===============  ===============  ===============  ===============
   revision  func setup slow  func hold fast   shift setup      power (mW)       wire (m)
   ========  ===============  ===============  ===============  ===============  ===============
   A         +0.298 / +0.188  +0.063 / +0.066  +1.141 / +0.875  165.0 / 163.8    8.17 / 8.33
   B         +0.298 / +0.188  +0.063 / +0.066  +0.501 / +0.484  164.8 / 163.6    8.20 / 8.36
   C         +0.298 / +0.188  +0.063 / +0.066  +0.494 / +0.486  164.9 / 163.6    8.20 / 8.36
   D         +0.298 / +0.188  +0.063 / +0.066  +0.489 / +0.484  165.0 / 163.9    8.21 / 8.38
   E         +0.280 / +0.188  +0.063 / +0.066  +0.413 / +0.485  165.1 / 163.9    8.23 / 8.38
   F         +0.227 / +0.227  +0.114 / +0.114  +1.089 / +1.089  132.5 / 132.5    8.30 / 8.30
   ========  ===============  ===============  ===============  ===============  ===============

F's recorded figures did not change in any digit. B's ECO cells went from
112 to 118, beyond the 2% of the record check. The slack, power and wire
length of A to E moved by less than 2% of the period and of the figures.

The own checks of every layout passed (``make -k signoff-checks-b ...
signoff-checks-f``, 16 min): targets, narrowing slack (A 4.811, B 4.808, C
0.962, D 4.793, E 0.586 ns), clock tree (A's clk skew 0.274 ns, insertion
2.258 ns), route check, equivalence (EQUIVALENT, exit 0), scan shift through
20 chains and the reset X check, and F's five. The ECO's readings of its
ten worst setup endpoints differ from sign-off's by up to 1.157 ns in C,
0.826 ns in D and 1.321 ns in E, where the ECO's path into an endpoint
starts at another register than sign-off's worst. Sign-off's own paths,
timed as the ECO times (``make eco-R-paths``), read -1.8 to +0.3 ps in C,
-0.7 to -0.2 ps in D and -1.8 to -0.1 ps in E, and hold within 0.2 ps,
inside the guards. ``make spare-reach`` passes at the narrowing stage and
fails at the register file (``inv_1`` 29 for 17, ``inv_2`` 3 for 3).

Hand-off views
--------------

``make handoff-a`` to ``handoff-f`` wrote the views on 4 threads (17 min
for all six). ``make spef-compare-R`` passed for A to E, with a largest
relative difference of 4.7e-16. F's passed too, and its timing models
passed the read-back, every interface within 0.0041 ns. The read-back of
the timing models failed for A to E with seven failures each, A's:

.. code-block:: text

   FAIL  setup slow APB: model +8.1600, flat +8.1493, difference +0.0107 ns outside -0.050 to +0.010
   FAIL  setup slow APB ports: 1 read more than 0.010 ns easier in the model than in flat timing, most psel: model +8.1600, flat +8.1493, difference +0.0107 ns
   FAIL  hold fast parameter: model +0.3260, flat +0.3096, difference +0.0164 ns outside -0.010 to +0.010
   FAIL  hold fast scan: model +0.1443, flat +0.1190, difference +0.0253 ns outside -0.010 to +0.010
   FAIL  hold fast parameter ports: 4 read more than 0.010 ns easier in the model than in flat timing, most s_param_tdata[20]: model +0.4318, flat +0.3990, difference +0.0328 ns
   FAIL  hold fast APB ports: 16 read more than 0.010 ns easier in the model than in flat timing, most pwdata[6]: model +0.2996, flat +0.2795, difference +0.0201 ns
   FAIL  hold fast scan ports: 15 read more than 0.010 ns easier in the model than in flat timing, most scan_in[12]: model +0.4146, flat +0.3819, difference +0.0327 ns

B to E fail the same seven items: the parameter interface's hold 0.012 to
0.017 ns easier, its ports up to 0.0337 ns at ``s_param_tdata[20]``, 17 APB
ports over the bound (A 16), and the scan and ``psel`` lines within 0.1 ps
of A's. The psel setup line is new against run r30's views, where that
port read within the bounds of the check.

The test command (``.ci/run``) from a clean clone of commit 1a7dedd with
an empty home folder passed 30 of 30 checks in 800 s on an otherwise idle
machine.

Not run
-------

- No run used ``--release``, so release 1.4 is not made.
- ``make instance-counts`` and ``make kit-timing-R`` were not run on these
  layouts.
