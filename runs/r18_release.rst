.. ===========================================================================
.. r18_release.rst - release 1.1: make signoff from a clean checkout
.. ===========================================================================

=================
r18 Release 1.1
=================

Run r18 is the release run of commit d6934be. A clean clone of that commit,
with ``build/`` a link to an empty cache folder and the lock check
applicable, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make -k -j6 spef-compare-a spef-compare-b spef-compare-c \
       kit-timing-a kit-timing-b kit-timing-c

The first command rebuilt revision A from the RTL, ran the whole sign-off of
``signoff/darbuka.toml`` with the release bars and the project's own checks
of A's layout, then made revision B by its ECO script on A's final database,
signed it off with ``signoff/darbuka_b.toml``, checked it and compared the
ECO's readings with sign-off's, and did the same for revision C on B's final
database. The record check compared each run with ``runs/signoff.csv`` as
committed; B's and C's rows there were renewed in run r17.

Revision A's final DEF is byte for byte that of r16, and revisions B and C
are byte for byte those of the third trial of r17. The sign-off of A took
44 minutes, B's 53 and C's 52; the whole first command took 177 minutes.

Sign-off
--------

Each configuration passed with the release bars; the lines below are the
summary of each run, shortened to its main checks.

.. code-block:: text

   signoff run signoff/darbuka.toml --release
   PASS  bench        11 of 11 items passed, 52 s
   PASS  slack        42 of 42 items passed, 657 s
   PASS  ir           2 of 2 items passed, 1532 s
   PASS  routing      6 of 6 items passed, 1726 s
   PASS  lvs          12 of 12 items passed, 2446 s
   PASS  drc          3 of 3 items passed, 2644 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darbuka: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/darbuka_b.toml --release
   PASS  bench        12 of 12 items passed, 92 s
   PASS  slack        42 of 42 items passed, 765 s
   PASS  frozen       9 of 9 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1944 s
   PASS  lvs          12 of 12 items passed, 3038 s
   PASS  drc          3 of 3 items passed, 3184 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_b: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/darbuka_c.toml --release
   PASS  bench        13 of 13 items passed, 89 s
   PASS  slack        42 of 42 items passed, 672 s
   PASS  frozen       9 of 9 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1916 s
   PASS  lvs          12 of 12 items passed, 2902 s
   PASS  drc          3 of 3 items passed, 3078 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_c: 31 passed; not applicable: rebuilt, levels, faults

The frozen check of B and C now holds nine items, the grid-only layers among
them:

.. code-block:: text

   pass layer/TopMetal1: 0 changes
   pass layer/TopVia1: 0 changes

.. table:: Worst slack by sign-off (ns), setup / hold

   ========  ===============  ===================  ===================  ===================
   mode      corner           A                    B                    C
   ========  ===============  ===================  ===================  ===================
   func      slow_1p08V_125C  +0.2758 / +0.1319    +0.2758 / +0.1319    +0.2758 / +0.1319
   func      typ_1p20V_25C    +1.3817 / +0.1073    +1.3811 / +0.1073    +1.3815 / +0.1073
   func      fast_1p32V_m40C  +1.9158 / +0.0826    +1.9156 / +0.0826    +1.9159 / +0.0825
   shift     slow_1p08V_125C  +0.7144 / +0.1319    +0.4534 / +0.1319    +0.4568 / +0.1319
   shift     typ_1p20V_25C    +3.0393 / +0.1073    +2.9104 / +0.1073    +2.9123 / +0.1073
   shift     fast_1p32V_m40C  +4.2894 / +0.0826    +4.2244 / +0.0826    +4.2254 / +0.0825
   ========  ===============  ===================  ===================  ===================

Static IR drop is 0.099% on VDD and 0.134% on VSS in all three. ECO cells:
B 112 added, 48 removed, 0 moved; C 91 added, 64 removed, 0 moved.

Own checks
----------

.. table:: The project's checks of each layout

   ========================  ====================  ====================  ====================
   check                     A                     B                     C
   ========================  ====================  ====================  ====================
   targets                   17 of 17              17 of 17              17 of 17
   narrowing stage slack     4.823 ns              4.824 ns              0.978 ns
   clock tree                20 of 20              20 of 20              20 of 20
   route check               passed                passed                passed
   equivalence, scan_en 0    EQUIVALENT            EQUIVALENT            EQUIVALENT
   scan shift                20 of 20 chains       20 of 20 chains       20 of 20 chains
   four-state reset check    429 samples, 0 X      429 samples, 0 X      429 samples, 0 X
   supply wiring             n/a                   0 of 133,630 differ   0 of 133,630 differ
   ========================  ====================  ====================  ====================

The ECO's readings of its ten worst new or touched paths against sign-off's
(``make eco-b-readings``, ``eco-c-readings``):

.. code-block:: text

   B: setup slow: 10 endpoints, ECO reading minus sign-off from -0.0028 to +0.0001 ns
   B: hold fast: 10 endpoints, ECO reading minus sign-off from -0.0001 to +0.0001 ns
   C: setup slow: 10 endpoints, ECO reading minus sign-off from -0.0001 to +0.0001 ns
   C: hold fast: 10 endpoints, ECO reading minus sign-off from -0.0002 to +0.0000 ns

Hand-off
--------

``make handoff`` built the views of the three revisions in 642 s: GDS, LEF,
netlist, the SPEF of each RC corner, the SDC of both modes, a timing model of
each mode and corner (``darbuka_<mode>_<corner>.lib``, each written by a run
of its own with one corner loaded) and the pin order. The LEF abstract and
the pin order are byte for byte the same in all three revisions. In every
model the fast corner's largest clock-to-output delay is below the slow
corner's (revision C: 3.588 ns against 6.538 ns, both modes), so each model
took its own corner's delays.

``make spef-compare-a``, ``-b`` and ``-c`` then compared each hand-off SPEF
with sign-off's extraction of the same layout in this run, applying each
file's own unit line. All nine passed:

.. code-block:: text

   revision  nets     values     worst relative difference (slow, typ, fast)
   A         157,928  5,028,460  4.4e-16, 0, 4.1e-16
   B         157,992  5,035,502  4.4e-16, 0, 4.1e-16
   C         158,019  5,038,296  4.4e-16, 0, 4.1e-16

The hand-off files write each scaled value to nine digits, so they equal
sign-off's unit-scaled values to the double's rounding.

Cell library 0.1.4
------------------

``make kit-timing-a``, ``-b`` and ``-c`` timed the three layouts with the
kit's cell library 0.1.4 and, as a cross-check, with the platform's 0.1.3,
whose figures equal sign-off's above to 0.1 ps. The summary of revision C
stopped at d6934be, because its fast corner's worst hold printed +0.0450 and
its worst path +0.0449; commit 3cadc82 lets the summary allow one printed
unit, and its summary of the same reports gave the figures below.

.. table:: Worst slack under cell library 0.1.4 (ns), setup / hold

   ========  ===============  ===================  ===================  ===================
   mode      corner           A                    B                    C
   ========  ===============  ===================  ===================  ===================
   func      slow_1p08V_125C  +0.0465 / +0.1082    +0.0465 / +0.1082    +0.0465 / +0.1082
   func      fast_1p32V_m40C  +1.8418 / +0.0438    +1.8417 / +0.0440    +1.8432 / +0.0450
   shift     slow_1p08V_125C  +0.6336 / +0.1082    +0.3947 / +0.1082    +0.3981 / +0.1082
   shift     fast_1p32V_m40C  +4.2433 / +0.0438    +4.1875 / +0.0440    +4.1885 / +0.0450
   ========  ===============  ===================  ===================  ===================

The worst setup in func is revision A's lane paths (``g_lane[12].u_lane.high_q[48]``)
and the worst hold the coefficient port (``u_coef.queue_data_q[0][32]``), in
all three. In shift the worst setup of B and C is the ECO 2 read path to
``u_regs.rdata_q``, which keeps +0.39 ns under 0.1.4.
