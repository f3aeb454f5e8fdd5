.. ===========================================================================
.. r29_spares_d_e.rst - revisions D and E on the repaired loader
.. ===========================================================================

==========================================
r29 Spare Flops on Full Leaves, D and E
==========================================

Run r29 rebuilt revisions D and E on the layouts of run r28 and signed both
off with ``--record``. In r28 revision D held no spare flop, so its frozen
check failed, and E's sign-off did not run to its end (*r28 Coefficient
Loader Repair, A to F*).

Cause and change
----------------

The spare script let a spare flop join only a free-running clock leaf that
kept at most six sinks with it. Every leaf of the new A near the spine
carries six sinks, so all 39 spare flops of the plan were removed. Commit
807b55b raises the limit to the fanout limit of eight (design review,
DR-5), the limit that an ECO's flops already had since commit d9f984a. The
other rules stay: no leaf that serves ``u_regs``, 80 um at most from the
leaf's driver, and 0.5 ns of setup and 0.15 ns of hold slack on the leaf's
sinks.

Run
---

The clone of run r28 (``build/`` on the cache folder of r28) was moved by
fast-forward to commit 807b55b. Content stamps rebuilt D from B's final
database and E from D's; A, B, C and F were not touched. The machine has
15 cores and 47 GB.

.. code-block:: text

   make eco-e                          D and E layouts, 7 min 55 s, 3.3 GB
   make -k eco-d-checks eco-d-equiv eco-d-scan eco-e-checks eco-e-equiv eco-e-scan
   make -o signoff-run-a -o signoff-run-b -o signoff-run-c signoff-run-d \
        SIGNOFF_FLAGS=--record SIGNOFF_CORES=10          48 min 22 s
   make -o signoff-run-a -o signoff-run-b -o signoff-run-c -o signoff-run-d \
        signoff-run-e SIGNOFF_FLAGS=--record SIGNOFF_CORES=10  51 min 00 s
   make handoff-d handoff-e THREADS=2, spef-compare-d/e, model-check-c/d/e
   make spare-reach, spare-picture, instance-counts

The two sign-offs ran one after the other, the own checks and hand-off
views of D and E beside D's. Used memory on the machine peaked at 33.3 GB
(10 s samples), the sign-off process itself at 17.3 GB.

Revision D
----------

D's spare script placed 51 islands (25 standard, 12 at the narrowing stage,
14 at the register file): 1,052 spare gates and flops and 383 tie cells,
14,680 um2, in 1,656 fill cells' room. Of the 39 planned spare flops, 17
found a leaf and 22 did not (8 at the register file, 14 standard). Around
the register file nearly every leaf within 80 um serves ``u_regs``. The
flops that found a leaf joined leaves of ``u_seq``, the parameter intake,
the narrowing stage and lanes; each is spliced into the scan chain ahead of
a flop of its leaf. The ECO layout's own timing of new and touched paths
after routing: setup at slow +1.664 / +0.768 ns, hold at fast +0.170 /
+0.163 ns (targets +0.279 and +0.084); 0 routing violations.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 1100 s
           note: clock_tree: frozen.except allows 17 changes
   PASS  slack        42 of 42 items passed, 719 s
   PASS  lvs          12 of 12 items passed, 2830 s
   PASS  drc          3 of 3 items passed, 2869 s
   SIGNOFF PASS darbuka_d: 30 passed; not applicable: rebuilt, levels, faults, record

Revision E
----------

E's metal-only ECO bound the 87 new gates of ECO 1 to D's spares (the spare
types within 40 um of the narrowing stage, 0 types short), left 56 cells of
the old logic in place with their pins disconnected, and routed 217 nets
again, with no cell added, moved or resized. Its own timing after routing: setup at slow +0.442 ns
(``u_vrf.bcast_q[17]``), hold at fast +0.122 ns (targets +0.279 and
+0.084); 0 routing violations, 0 nets with antenna violations.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 1012 s
   PASS  lvs          12 of 12 items passed, 2812 s
   PASS  drc          3 of 3 items passed, 3022 s
   SIGNOFF PASS darbuka_e: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off figures
----------------

The table gives sign-off's figures of D and E (ns, mW) beside B's of run
r28, whose database D starts from.

.. table:: Sign-off figures of run r29

   ============================  =================  =================  =================
   item                          B (r28)            D                  E
   ============================  =================  =================  =================
   func setup / hold, slow       +0.161 / +0.068    +0.161 / +0.068    +0.160 / +0.068
   func setup / hold, typical    +1.304 / +0.056    +1.306 / +0.056    +1.308 / +0.056
   func setup / hold, fast       +1.883 / +0.036    +1.884 / +0.036    +1.885 / +0.036
   shift setup / hold, slow      +0.528 / +0.068    +0.504 / +0.068    +0.495 / +0.068
   shift setup / hold, typical   +2.895 / +0.056    +2.882 / +0.056    +2.877 / +0.056
   shift setup / hold, fast      +4.214 / +0.036    +4.206 / +0.036    +4.203 / +0.036
   power on the workload (mW)    162.1              162.2              162.3
   sign-off clock skew (ns)      0.220              0.217              0.215
   mutants, all / control        90% / 85%          90% / 85%          90% / 85%
   wire length (m)               8.37               8.39               8.39
   synthesized cells             137,420            137,420            139,896
   placed cells (sign-off)       157,623            159,058            159,058
   cells added / moved           107 / 0            1,435 / 0          0 / 0
   nets routed again             309                741                285
   IR drop, VDD / VSS            0.11% / 0.12%      0.11% / 0.12%      0.11% / 0.12%
   ============================  =================  =================  =================

Both records replace D's and E's rows of release 1.3 in ``runs/signoff.csv``
(setup +0.276 ns, hold +0.083 ns, 163.1 mW on the layouts of r20).

Own checks and hand-off views
-----------------------------

D and E passed their own checks: floorplan targets 17 of 17 (clock leaves:
120 leaves at the narrowing stage, ``u_regs`` and ``u_seq``, none over 8
sinks, 96 free slots on leaves of ``u_regs``), narrowing slack (D 4.779 ns,
E 0.341 ns), clock tree (clk insertion 2.338 ns, skew 0.295 ns in D and
0.293 ns in E), route check, reset X check, supply wiring against the
start database, equivalence with the RTL (EQUIVALENT) and scan shift
through 20 chains of 18,671 scan flops, the 17 spare flops among them.

``make handoff-d handoff-e`` wrote both revisions' views. Each hand-off
SPEF equals sign-off's extraction (worst relative difference 4.4e-16). The
model read-back of C, D and E fails as A's and B's did in r28:

.. code-block:: text

   FAIL  hold fast scan: model +0.1401, flat +0.1163, difference +0.0238 ns outside -0.010 to +0.010

The read-back judged each interface by its worst port. Port by port, taking
sign-off's slack lines of the ports that start a worst path, the models of
A to E read hold at the fast corner easier than flat timing at many inputs
(A, B and C on the views of r28, D and E of r29, alike within 0.002 ns): by
up to +0.043 ns at the scan inputs (``scan_in[18]``; 17 of 20 ports over
0.010 ns), +0.026 ns at APB (``pwdata[14]``; every APB input listed),
+0.024 ns at the parameter stream (``s_param_tdata[35]``) and +0.014 ns at
the coefficient stream (``s_coef_tdata[0]``). F's model of r28 has no port
over 0.010 ns. The model holds each port's wire as a pin capacitance
(0.316 pF at ``scan_in[18]``; the chip's buf_4 then takes 0.121 ns to its
pin), so the chip's driving cell is timed into the whole wire as one load,
whose resistance shields part of it in flat timing, and the model's own arc
from the pin holds the wire's delay again. F has buffers at its pins and so
short port wires.

Commit b12d293 makes the read-back judge each port that shows in sign-off's
figures on the side where the model reads more slack, where that figure is
a bound. ``make model-check-a`` to ``-f``, run again in the clone at that
commit on the views of r28 (A, B, C, F) and r29 (D, E), fail A to E with
four more lines each, and pass F:

.. code-block:: text

   FAIL  hold fast APB ports: 26 read more than 0.010 ns easier in the model than in flat timing, most pwdata[14]: model +0.3670, flat +0.3413, difference +0.0257 ns
   FAIL  hold fast scan ports: 17 read more than 0.010 ns easier in the model than in flat timing, most scan_in[18]: model +0.4056, flat +0.3624, difference +0.0432 ns
   model read-back: failed, 5 failures                  (E)
   model read-back: passed, 0 failures                  (F)

Spare reach
-----------

``make spare-reach`` on D: the narrowing stage finds every type twice over
(ECO 1: 87 cells, 0 types short). The register file (ECO 2: 117 cells) is
short of twice over in two types: ``sg13g2_sdfrbpq_1`` 6 within 80 um for
4 needed, and ``sg13g2_buf_2`` 14 for 8. In r28 the flops were 0 for 4. ECO
2 would fit on D's spares by count; the check asks for twice over, so it
fails. ``buf_2`` is set by the island plan, which A's placement reads, and
the flops by the leaves around ``u_regs``, which serve ``u_regs`` and are
kept for a change that adds flops. Neither was changed.

Misses and what was not run
---------------------------

- ``make spare-reach`` fails at the register file (above).
- The model read-back of A to E fails at the fast corner's hold: the scan
  interface's worst port, and port by port coefficient, parameter, APB and
  scan inputs, up to 0.043 ns easier than flat timing (above).
- No run with the release bars was made; D and E have their records of
  r29, and A, B, C and F theirs of r28.
- ``make test`` and continuous integration were not run in r29; no file
  that they read changed.
