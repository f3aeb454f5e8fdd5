.. ===========================================================================
.. r16_release.rst - release 1.0: make signoff from a clean checkout
.. ===========================================================================

=================
r16 Release 1.0
=================

Run r16 is the release run of commit 46fef66. A clean clone of that commit,
with ``build/`` a link to an empty cache folder and the lock check
applicable, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff

The first command rebuilt revision A from the RTL (synthesis to GDS in
6 minutes on 8 threads), ran the whole sign-off of ``signoff/darbuka.toml``
with the release bars, then the project's own checks of A's layout; then it
made revision B by its ECO script on A's final database, signed it off with
``signoff/darbuka_b.toml`` and checked it, and did the same for revision C on
B's final database with ``signoff/darbuka_c.toml``. No run recorded figures:
the record check compared each run with ``runs/signoff.csv`` as committed,
written by runs r12, r14 and r15.

Revision A's final DEF is byte for byte that of r12, and revisions B and C
are byte for byte those of r14 and r15: the flow and the ECO scripts repeat
exactly at their fixed thread counts. The whole run took 193 minutes; the
hand-off views of the three revisions took 8 more. Revision A's sign-off
took 55 minutes, B's 59 and C's 58.

Sign-off
--------

.. code-block:: text

   signoff run signoff/darbuka.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        11 of 11 items passed, 66 s
   PASS  slack        42 of 42 items passed, 724 s
   PASS  routing      6 of 6 items passed, 1946 s
   PASS  ir           2 of 2 items passed, 2119 s
   PASS  lvs          12 of 12 items passed, 3085 s
   PASS  drc          3 of 3 items passed, 3259 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darbuka: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/darbuka_b.toml --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        12 of 12 items passed, 93 s
   PASS  slack        42 of 42 items passed, 698 s
   PASS  frozen       7 of 7 items passed, 1111 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  routing      6 of 6 items passed, 2212 s
   PASS  lvs          12 of 12 items passed, 3358 s
   PASS  drc          3 of 3 items passed, 3546 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_b: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/darbuka_c.toml --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        13 of 13 items passed, 95 s
   PASS  slack        42 of 42 items passed, 835 s
   PASS  frozen       7 of 7 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 2025 s
   PASS  routing      6 of 6 items passed, 2108 s
   PASS  lvs          12 of 12 items passed, 3289 s
   PASS  drc          3 of 3 items passed, 3496 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_c: 31 passed; not applicable: rebuilt, levels, faults

With ``--release`` every check runs, and none may be pending;
``signoff/pending`` is empty. The DRC check leaves out the kit's extra rules
at a release of over 10,000 cells, and density, as its notes say. The
record check, not applicable in runs that record, passed here on each
revision.

.. table:: Worst slack per mode and corner, run r16, setup / hold (ns)

   ========  ===============  ===============  ===============
   revision  slow             typical          fast
   ========  ===============  ===============  ===============
   A func    +0.276 / +0.132  +1.382 / +0.107  +1.916 / +0.083
   A shift   +0.714 / +0.132  +3.039 / +0.107  +4.289 / +0.083
   B func    +0.032 / +0.132  +1.381 / +0.107  +1.916 / +0.083
   B shift   +0.032 / +0.132  +2.628 / +0.107  +4.037 / +0.083
   C func    +0.031 / +0.132  +1.381 / +0.107  +1.916 / +0.083
   C shift   +0.031 / +0.132  +2.627 / +0.107  +4.037 / +0.083
   ========  ===============  ===============  ===============

.. table:: Release figures, run r16

   ==========================  ====================  ====================  ====================
   figure                      A                     B                     C
   ==========================  ====================  ====================  ====================
   synthesized cells, flops    134,718, 18,506       135,701, 18,510       134,964, 18,510
   cells added / removed /     n/a                   106 / 48 / 0          91 / 64 / 0
   moved (frozen check)
   static IR drop VDD / VSS    0.099% / 0.134%       0.099% / 0.134%       0.099% / 0.134%
   power, workload             163.0 mW              162.9 mW              162.9 mW
   control period, iteration   8,786, 41 cycles      8,786, 41 cycles      8,786, 41 cycles
   port slack, setup at slow   coef +0.444, param    coef +0.444, param    coef +0.444, param
   (ns)                        +0.580, sol +2.198,   +0.578, sol +2.196,   +0.579, sol +2.195,
                               APB +7.876            APB +7.925            APB +7.925
   port slack, hold at fast    coef +0.083, param    coef +0.083, param    coef +0.083, param
   (ns)                        +0.228, sol +0.160,   +0.232, sol +0.160,   +0.232, sol +0.160,
                               APB +0.144            APB +0.144            APB +0.144
   ==========================  ====================  ====================  ====================

Port slack is the worst over the paths from or to each interface's ports in
mode func, read from the sign-off timing of each endpoint's worst path.

Project checks
--------------

After each sign-off, ``make signoff`` ran the project's own checks on the
same layout, all of which passed:

.. table:: Project checks, run r16

   ========================  ====================  ====================  ====================
   check                     A                     B                     C
   ========================  ====================  ====================  ====================
   floorplan and scan        17 of 17              17 of 17              17 of 17
   targets
   free area, narrowing      56.3%, 45.3%          56.3%, 44.8%          55.2%, 44.8%
   stage and u_regs
   narrowing stage slack     4.823 ns              4.824 ns              1.033 ns
   clock tree                20 of 20; skew        20 of 20; skew        20 of 20; skew
                             0.289 ns, insertion   0.289 ns, insertion   0.289 ns, insertion
                             2.132 ns              2.132 ns              2.132 ns
   route check               0 unrouted, 0         0 unrouted, 0         0 unrouted, 0
                             markers               markers               markers
   equivalence, scan_en 0    EQUIVALENT            EQUIVALENT            EQUIVALENT
   scan shift                20 chains, 18,494     20 chains, 18,498     20 chains, 18,498
                             flops                 flops                 flops
   four-state reset check    429 samples, 0        429 samples, 0        429 samples, 0
                             unknown               unknown               unknown
   ========================  ====================  ====================  ====================

Hand-off
--------

``make handoff`` then wrote GDS, LEF abstract, netlist, SPEF at max,
nominal and min RC, SDC of both modes, timing models at slow, typical and
fast, and the pin order into ``build/handoff/a``, ``b`` and ``c``. The LEF
abstracts and pin orders of the three revisions are identical files, as the
frozen check's pins and pin_order items found on B and C. Each timing model
is written in a session with its one corner loaded: the clock-to-output
delay of ``m_sol_tdata[0]`` at the smallest load and slew reads 2.406 ns in
the slow model, 1.554 ns in the typical and 1.072 ns in the fast one.

Not run or not judged: the kit's extra DRC rules and density, left out by
the sign-off command at a release of this size; the rtl check rests 2,041
of 60,467 compare points of revision A on random cycles, as at freeze; the
flow's timing uses the platform's copy of the cell library
(``r10_margins.rst``). No timing model was read back into a chip-level
session.
