.. ===========================================================================
.. r28_coef_loader.rst - repaired coefficient loader, all six revisions again
.. ===========================================================================

==========================================
r28 Coefficient Loader Repair, A to F
==========================================

Run r28 rebuilt all six revisions with the repaired coefficient loader and
signed off A, B, C and F again. D's sign-off failed its frozen check, and
E's did not run to its end. The repair changes the frozen RTL, which every
revision carries, so each layout was made anew from its RTL and scripts
(A, F) or by its ECO scripts on the new A (B to E). No ECO on the release 1.3
databases was written.

Faults and repair
-----------------

Simulation of the 16- and 8-lane block showed two faults of the loader's
two-entry write queue (commit f58da07 repairs both):

- The valid flag was set when the queued write of a whole set's last beat
  issued. During passes a write slot comes every other cycle, so a first
  beat of the next set for the same axis, taken one or two edges after the
  TLAST, cleared the flag before that write issued, and the write set it
  again. The axis was then solved with words of two sets (16 lanes: beat
  0x06b0035c02fe, words 0 to 299 of the second set and 300 to 1,023 of the
  first). A first beat now cancels the mark of any waiting last beat of its
  axis.
- The queue issued in order, and its head waited while its axis was
  solved. A last beat taken at T or T + 1, or a first beat kept out in row
  T + 2 or T + 3, stopped the sets of every other axis until that axis's
  output beat (6,003 edges with the output held 6,000 cycles). A busy head
  now moves into two held entries, which issue first once their axis is
  free, and a queued beat never passes a held beat of its own axis.

Other flags that a delayed event sets after an event that clears them were
read in the RTL. The parameter intake's frame flag is set two edges after a
whole frame and cleared by the take of a frame; a take can only meet the
set of a later frame, whose set wins, as it must. The sequencer's solution
valid flag is set by STORE_L after a first beat taken during the solve has
cleared it; the interface's first-beat table states this outcome for rows
T + 2 and T + 3, and it is kept. The ERROR bits are set one edge after the
TLAST that ends a frame or set, and a W1C write in the same cycle leaves
them set, as the interface states.

Bench
-----

The coefficient loader bench (``tb/coef_load.rst``) drives the inputs of
both faults at 16 and 8 lanes on revision A and at 16 lanes on F. The table
gives its runs on the RTL before the repair (commit c531d86's RTL under the
bench of commit ff193ed) and after it.

.. table:: Loader bench before and after the repair

   ======================================  ==================  ==================  ==================
   run                                     A, 16 lanes         A, 8 lanes          F, 16 lanes
   ======================================  ==================  ==================  ==================
   ``second_set``, first beat N = 1        fail / pass         fail / pass         pass / pass
   ``second_set``, N = 2                   fail / pass         fail / pass         fail / pass
   ``second_set``, N = 3 and 4, 2 phases   pass / pass         pass / pass         pass / pass
   ``held_last``, K = 0 and 1              fail / pass         fail / pass         fail / pass
   ``held_last``, K = 0, pair              fail / pass         fail / pass         fail / pass
   ``held_first``                          fail / pass         fail / pass         fail / pass
   ======================================  ==================  ==================  ==================

Before the repair 17 of 30 runs failed, for example:

.. code-block:: text

   second_set gap=1, 16 lanes: after the first beat of N3: register 008 reads 000000f5, expected 00000075
   held_last offset=0, 16 lanes: Z0: 1024 beats take 7638 edges from the first offer, bound 1026
   held_first, 8 lanes: W3: 1024 beats take 5637 edges from the first offer, bound 2052

After it all 30 pass (``make coef-load-bench``, 82 s on 3 threads). F's run
with N = 1 takes its TLAST at S = 296, where F's old loader did not show the
fault, so F's fault 1 is shown by N = 2. ``make coef-load-faults`` puts each
fault back into a copy of the repaired loader, base and F, and catches all
13, among them mutants 19 (a held entry's bank bit inverted in the shift)
and 91 (every head held while any axis is solved) of A's sign-off draw,
which survive the locked bench.

Run
---

A clone of commit 6fbea9a with ``build/`` a link to an empty cache folder
built A and F from their RTL and B to E by their scripts. It was moved
forward by fast-forward to the later commits named below, whose changes
to sign-off inputs are stated there; content stamps kept every built stage.
The machine has 15 cores and 47 GB.

- ``make -j2 signoff SIGNOFF_FLAGS="--release --record"`` stopped at once:
  the sign-off command refuses ``--record`` with the release bars ("CI and
  releases compare figures with the record; write it in a run of your
  own"). The runs were therefore made with ``--record`` alone, and no
  release was made.
- At commit b8de9f6 (bench files only since 6fbea9a) A's sign-off passed.
  Revision B's own checks then failed: ECO 2's four flags joined two clock
  leaves that carry 6 sinks each in the new A, and the ECO check still
  capped leaves at 6 (FLW-0975, 2 leaves over 6). Commit d9f984a holds the
  ECO revisions to the fanout limit of 8 (design review, DR-5).
- B's first sign-off failed its frozen check: the [frozen] except lists of
  B and C named the removed cells of release 1.3's layout ("48 changes ...
  48 frozen.except names that match no change"). Commit eeddf63 writes both
  lists from each ECO's changes (``make frozen-except``).
- B and F side by side ran out of memory: the kernel ended B's sign-off
  process (15 GB) with used memory at 48 GB. F's run was not touched and
  passed. After that at most two runs went side by side, one of them on
  fewer cores, with a watchdog that would stop it above 44 GB.

Times and memory
----------------

Each whole sign-off took 48 to 60 minutes, the last 20 of them in DRC and
LVS, which start when the other checks end. A run alone used up to 32 GB
of the machine's memory (C), its own process 15 GB. Two runs side by side
reached 45.6 GB (C and E) and 48 GB (F and B, out of memory), so the runs
went one at a time after that. Sign-off ran on 8 to 14 cores.

.. table:: Sign-off runs of r28

   ========  ===================  ==========  ==========================
   revision  start                wall time   beside it
   ========  ===================  ==========  ==========================
   A         20:31                48 min      layouts of B to F, checks
   F         22:11                52 min      B until 22:45
   B         23:03                58 min      own checks of B to E
   C         00:01                60 min      E until 00:30
   D         01:01                > 50 min    none
   ========  ===================  ==========  ==========================

Sign-off
--------

Revisions A, B, C and F passed a whole run at commit eeddf63 (A at
b8de9f6, whose sign-off inputs are the same but for the ECO checks and B's
and C's frozen lists), and D failed one check. The lines below are from the
summary of each run.

.. code-block:: text

   signoff run signoff/darbuka.toml -j 9 --record
   SIGNOFF PASS darbuka: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/darbuka_b.toml -j 14 --record
   PASS  frozen       9 of 9 items passed, 1552 s
   SIGNOFF PASS darbuka_b: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/darbuka_c.toml -j 9 --record
   PASS  frozen       9 of 9 items passed, 1047 s
   SIGNOFF PASS darbuka_c: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/darbuka_d.toml -j 10 --record
   FAIL  frozen       8 of 9 items passed, 1198 s
           fail listed: 1 frozen.except names that match no change: spare_*
   (DRC and LVS still running when this record was written; no verdict line)

   signoff run signoff/darbuka_e.toml -j 5 --record    (beside C)
   ended after 29 minutes with used memory at 45.6 GB, no verdict

   signoff run signoff/darbuka_f.toml -j 8 --record
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS darbuka_f: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives sign-off's figures (ns, mW).

.. table:: Sign-off figures of run r28

   ============================  =================  =================  =================  =================  =================  =================
   item                          A                  B                  C                  D                  E                  F
   ============================  =================  =================  =================  =================  =================  =================
   func setup / hold, slow       +0.161 / +0.068    +0.161 / +0.068    +0.161 / +0.068    not ended          not run            +0.242 / +0.147
   func setup / hold, typical    +1.303 / +0.056    +1.304 / +0.056    +1.305 / +0.056    not ended          not run            +1.077 / +0.132
   func setup / hold, fast       +1.882 / +0.036    +1.883 / +0.036    +1.883 / +0.036    not ended          not run            +1.474 / +0.105
   shift setup / hold, slow      +0.954 / +0.068    +0.528 / +0.068    +0.521 / +0.068    not ended          not run            +0.992 / +0.147
   shift setup / hold, typical   +3.162 / +0.056    +2.895 / +0.056    +2.892 / +0.056    not ended          not run            +2.809 / +0.132
   shift setup / hold, fast      +4.353 / +0.036    +4.214 / +0.036    +4.212 / +0.036    not ended          not run            +3.820 / +0.105
   power on the workload (mW)    162.2              162.1              162.1              not ended          not run            134.3
   sign-off clock skew (ns)      0.222              0.220              0.218              not ended          not run            0.208
   mutants, all / control        90% / 85%          90% / 85%          90% / 85%          not ended          not run            90% / 90%
   wire length (m)               8.34               8.37               8.38               not ended          not run            8.38
   ============================  =================  =================  =================  =================  =================  =================

A against release 1.3 (run r26): func setup at slow +0.161 ns (+0.276),
now on lane 11's stage 5 value register, and hold at fast +0.036 ns
(+0.083), at lane 5's bank write data. F against run r27 (trial 3): setup
+0.242 ns (+0.192), hold +0.105 ns (+0.106), 134.3 mW (131.3 mW) and
6,700 nJ a control period (6,549 nJ, limit 8,950). F's free-running flops
grow from 2,661 to 2,820 (20.5 to 21.7 mW), the loader's held entries
among them. Global routing ended with 1 track over on one Metal2 gcell
edge in A and none in F, and the detailed router left no violation.

Own checks
----------

Each layout passed its own checks: floorplan targets (17 of 17 on A to E,
18 of 18 on F), narrowing slack (A 4.784, B 4.789, C 1.024, D 4.779,
E 0.371 ns), clock tree (A 22 of 22, F 40 of 40), route check, equivalence
with its RTL (EQUIVALENT), scan shift through 20 chains, the reset X check,
the supply wiring of B to E against their start, F's gate enables (384 of
384) and port distances (0 of 309 over 50 um, farthest 48.4 um). F's
spares: 50 islands, 1,098 gates and flops, 40 spare flops all clocked and
chained, 384 ties; a truncating F finds its spares within reach (0 types
short).

Hand-off views. ``make -j3 handoff`` wrote the views of A to F from the
r28 layouts, and each hand-off SPEF equals sign-off's extraction of the
same layout (worst relative difference 4.7e-16). The model read-back of F
passes with every interface within 0.0027 ns. The read-back of A and B
fails on one item, the scan inputs' hold at the fast corner:

.. code-block:: text

   FAIL  hold fast scan: model +0.1399, flat +0.1161, difference +0.0238 ns outside -0.010 to +0.010

The SPEF comparison of C passed as for A and B; the read-back of C to E was
not run in r28.

Misses and what was not run
---------------------------

- Revision D holds no spare flop. Every clock leaf of the new A near the
  spine carries 6 sinks (A's own check lists 120 leaves, all at 6), and the
  island script lets a spare flop join only a free-running leaf that keeps
  at most 6, so it placed none. Its list of changes has no added flop, and
  D's frozen check failed on its exception for them:

  .. code-block:: text

     FAIL  frozen       8 of 9 items passed, 1198 s
             fail listed: 1 frozen.except names that match no change: spare_*

  ``make spare-reach`` on D then fails at the register file: 0 spare flops
  of 4 needed within 80 um and 14 ``sg13g2_buf_2`` of 16 (the narrowing
  stage passes). The mend is to let a spare flop take the leaf slots up to
  the fanout limit of 8, as an ECO flop does (DR-5), which changes D's base
  layers, then to build and sign off D and E again. It was not made in this
  run.
- The timing model of A reads scan input hold 0.024 ns easier than flat
  timing at the fast corner (model +0.1399, flat +0.1161 ns; tolerance
  0.010 ns). The model lumps a port's long wire, as F's did before its port
  buffers.
- Revision E's sign-off did not run to its end. Beside C's run it was
  stopped by the watchdog and then ended to keep C's run alive, and alone
  after D's it would have ended after this record. E's own checks passed
  (targets, narrowing 0.371 ns, clock tree, route check, equivalence, scan
  shift, supply wiring, reset X check), and its metal-only ECO used 87
  spares and rerouted 218 nets with no cell added, moved or resized. E's
  rows in ``runs/signoff.csv`` are still those of release 1.3.
- No run with the release bars, no timing under cell library 0.1.4
  (``make kit-timing-f``), no instance counts and no timing of the whole
  test command were made in r28.
