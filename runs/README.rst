.. ===========================================================================
.. README.rst - table of flow runs
.. ===========================================================================

====
Runs
====

Each row is one run of the flow at full size, LANES = 16, with the commit
whose files it ran. Slack is the worst at slow_1p08V_125C in mode func with
5% derates, from the flow's own timing report; hold is the worst at the fast
corner. n/a means that the run did not reach the stage that gives the figure, or
that the figure was not kept. The records beside this file explain the runs that decided something.

.. table:: Flow runs

   ===  ==================  =======  ========  ========  =========  ========  ===  =========  =======================
   run  stage reached       commit   WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  cell area  record
                                                                                   (mm2)
   ===  ==================  =======  ========  ========  =========  ========  ===  =========  =======================
   r01  synthesis           13b284c  n/a       n/a       n/a        n/a       n/a  1.968      r01_first_synthesis.rst
   r02  synthesis, 8 lanes  13b284c  n/a       n/a       n/a        n/a       n/a  1.409      r01_first_synthesis.rst
   r03  detailed placement  13b284c  -0.059    -0.059    n/a        n/a       n/a  2.342      r03_first_placement.rst
   r04  GDS                 1ada6d9  +0.269    0         +0.070     0         0    2.447      r04_first_route.rst
   r05  GDS, clean rebuild  1ada6d9  +0.143    0         +0.072     0         0    2.486      r05_clean_rebuild.rst
   r07  GDS                 n/a      +0.045    0         +0.048     n/a       n/a  n/a        r07_bank_clocks.rst
   r08  GDS                 dc9683c  +0.326    0         +0.062     0         0    2.471      r07_bank_clocks.rst
   r10  GDS, sign-off       c866f58  +0.326    0         +0.062     0         0    2.471      r09_signoff.rst
   r11  grid, trial         n/a      n/a       n/a       n/a        n/a       n/a  n/a        r11_grid.rst
   r12  GDS, sign-off       9b1fd7c  +0.326    0         +0.062     0         0    2.471      r12_freeze.rst
   r14  ECO 2, sign-off     fe3937e  +0.326    0         +0.062     0         0    n/a        r14_eco_b.rst
   r15  ECO 1, sign-off     bd19e57  +0.326    0         +0.062     0         0    n/a        r15_eco_c.rst
   r16  release 1.0         46fef66  +0.326    0         +0.062     0         0    2.471      r16_release.rst
   r17  ECO B, C, trials    d6934be  +0.326    0         +0.062     0         0    n/a        r17_eco_margin.rst
   r18  release 1.1         d6934be  +0.326    0         +0.062     0         0    2.471      r18_release.rst
   r19  D, sign-off         a699af0  +0.340    0         +0.062     0         0    n/a        r19_spares.rst
   r19  E, sign-off         a699af0  +0.340    0         +0.062     0         0    n/a        r19_spares.rst
   r20  release 1.2         19406e8  +0.326    0         +0.062     0         0    2.471      r20_release.rst
   r21  C timed at 5.55 ns  21c65e7  -0.424    n/a       +0.083     n/a       n/a  n/a        r21_speed_paths.rst
   r22  D readings, paths   ae39117  n/a       n/a       n/a        n/a       n/a  n/a        r22_d_guard.rst
   r23  F, GDS, sign-off    febdad1  +0.057    0         +0.069     43        0    2.697      r23_f_first_pass.rst
   r24  F, GDS, sign-off    630dd93  +0.148    0         +0.075     3         0    2.698      r24_f_closure.rst
   r25  F, GDS, 5 trials    0416382  +0.137    0         +0.062     0         n/a  2.693      r25_channel_mouths.rst
   r26  release 1.3, A      6a98087  +0.326    0         +0.062     0         0    2.471      r26_release.rst
   r26  release 1.3, F      6a98087  +0.163    0         +0.072     0         0    2.693      r26_release.rst
   r27  F baseline          8afd2bc  +0.137    0         +0.062     0         0    n/a        r27_f_power.rst
   r27  F gated, trial 1    f13ddfc  +0.099    0         +0.042     0         0    n/a        r27_f_power.rst
   r27  F gated, trial 3    c555117  +0.192    0         +0.106     0         0    2.676      r27_f_power.rst
   r28  A, loader repair    6fbea9a  +0.284    0         +0.036     1         0    2.478      r28_coef_loader.rst
   r28  F, loader repair    6fbea9a  +0.211    0         +0.078     0         0    2.714      r28_coef_loader.rst
   r29  D, sign-off         807b55b  +0.161    0         +0.036     n/a       0    2.493      r29_spares_d_e.rst
   r29  E, sign-off         807b55b  +0.160    0         +0.036     n/a       0    2.493      r29_spares_d_e.rst
   r30  A, first pass       95481f9  +0.114    0         +0.060     3         0    2.499      r30_coef_loader_drop.rst
   r30  A, repair margin    e8afef8  +0.359    0         +0.065     1         0    2.491      r30_coef_loader_drop.rst
   r30  F, loader drop      e8afef8  +0.205    0         +0.108     1         0    2.709      r30_coef_loader_drop.rst
   r31  A, clean build      ced6d0b  +0.313    0         +0.059     2         0    2.489      r31_clean_build.rst
   r31  F, clean build      ced6d0b  +0.205    0         +0.108     1         0    2.709      r31_clean_build.rst
   ===  ==================  =======  ========  ========  =========  ========  ===  =========  =======================

The first whole sign-off run, on the layout of r05, is recorded in
``r06_first_signoff.rst``. The second (r09), on the layout of r08, and the
third (r10), ``make signoff`` from a clean checkout, are in
``r09_signoff.rst``. Its figures are in ``signoff.csv``, which the sign-off
command writes with ``--record``. ``r10_margins.rst`` records the worst setup
and hold endpoints of the r10 layout, timed again with the sign-off
parasitics. Run r11 changed only the grid script of aa6ec94 in a copy, and
stopped in the grid step. Run r12, at netlist freeze, is in
``r12_freeze.rst``, and ``r13_ci_time.rst`` records the CI runs that brought
continuous integration under 30 minutes. Runs r14 and r15 are the ECO
revisions B and C; their WNS and hold are the flow's own report of the ECO
database, and their sign-off figures are in their records. Run r16 is the
release run, ``make signoff`` with the release bars from a clean checkout,
of revisions A, B and C (``r16_release.rst``). Run r17 redid revisions B and
C with the ECO timed on sign-off's parasitics, in three trials of which the
third ran the scripts of d6934be (``r17_eco_margin.rst``), and r18 is the
release run of release 1.1 (``r18_release.rst``). Run r19 built revisions D
(spare cells on B) and E (ECO 1 on D's spares, metal only) in three and two
trials, signed off the last of each with ``--record`` and timed continuous
integration (``r19_spares.rst``); its WNS and hold are the flow's own report
of each ECO database. Run r20 is
the release run of release 1.2, ``make -j2 signoff`` with the release bars
from a clean checkout, of revisions A to E (``r20_release.rst``). Run r21
timed revision C's layout of r20 at the 5.55 ns clock of the speed grade,
with sign-off's parasitics; its WNS and hold are sign-off's timer on that
layout (``r21_speed_paths.rst``). Run r22 timed sign-off's own paths of
revision D's ECO readings as the ECO times them, on the layout of r20
(``r22_d_guard.rst``). Run r23 is the first full pass of revision F, the
180 MHz speed grade, from synthesis to GDS with its spare islands and its
whole sign-off; its WNS and hold are sign-off's at 5.55 ns
(``r23_f_first_pass.rst``). Run r24 is revision F's second pass with the
findings of r23 fixed at their causes, its sign-off, own checks, hand-off
views and 0.1.4 timing, and a clean-clone rebuild of A to E; its WNS and hold
are sign-off's (``r24_f_closure.rst``). Run r25 tried placement blockages at
F's channel mouths in five trials; its row is the fifth, whose script F's
flow now runs, with the flow's own figures (``r25_channel_mouths.rst``).
Run r26 is the release run of release 1.3, ``make -j2 signoff`` with the
release bars from a clean checkout, of revisions A to F; A's row is the
flow's own report as in r20, F's row sign-off's (``r26_release.rst``). Run
r27 rebuilt F's release layout on a new machine (its row is the flow's own
report) and took F through three trials of clock gating, port buffers,
narrowing spares and its own tree step for the bank clocks; the rows of
trials 1 and 3 are sign-off's, each on the commit whose RTL and flow it ran
(``r27_f_power.rst``). Run r28 rebuilt all six revisions with the repaired coefficient
loader from a clean clone and signed A, B, C and F off with ``--record``
(D's run failed its frozen check, E's did not end); its rows
are the flow's own report of A and F (``r28_coef_loader.rst``). Run r29
rebuilt D, whose spare flops may now join leaves of up to 8 sinks, and E on
it, in r28's clone, and signed both off with ``--record``; its rows are
sign-off's figures, with TNS 0 since no endpoint failed, and overflow n/a
since the ECO's incremental global route gives no overflow figure
(``r29_spares_d_e.rst``). Run r30 made every layout anew with the loader
that drops replaced writes; its rows are the flow's own reports of A, in
its first pass and with the setup repair margin, and of F
(``r30_coef_loader_drop.rst``). Run r31 built all six revisions into an
empty build folder, after a clean checkout had failed ``make signoff`` at
revision B, and signed each off with ``--record``; its rows are the flow's
own reports of A and F (``r31_clean_build.rst``).
