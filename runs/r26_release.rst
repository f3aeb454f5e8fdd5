.. ===========================================================================
.. r26_release.rst - release 1.3: make signoff of A to F from a clean checkout
.. ===========================================================================

=================
r26 Release 1.3
=================

Run r26 is the release run of commit 6a98087. A clean clone of that commit,
with ``build/`` a link to an empty cache folder and the lock check
applicable, ran

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release
   make -j3 handoff
   make -k -j6 spef-compare-a ... spef-compare-f model-check-a ... model-check-f

and then, one at a time, ``make kit-timing-f``, ``make f-spare-reach``,
``make instance-counts`` and ``make f-spare-picture``.

The first command rebuilt revision A from the RTL, revisions B to E by their
scripts and revision F from its RTL, and ran the whole sign-off of the six
configurations with the release bars, one at a time, each followed by the
ECO's readings against it. Beside the running sign-off the same make built
the later revisions and ran the project's own checks of each layout. The
record check compared each run with ``runs/signoff.csv`` as committed; F's
rows there were written in run r24, on the layout before the channel mouth
blockages of run r25.

Times and memory
----------------

The machine has 15 cores and 47 GB. Sign-off ran on 9 cores, the flow on 8
threads. Memory is the machine's used memory, sampled every 10 s, and the
largest resident set of one process, from ``/usr/bin/time``.

.. table:: Times and memory of run r26

   ====================================  ==============  ==================
   step                                  time            peak memory
   ====================================  ==============  ==================
   ``make -j2 signoff``, A to F          10,966 s        32.0 GB used,
                                         (3 h 03 min)    17.2 GB one process
   ``make -j3 handoff``, A to F          343 s           1.2 GB one process
   SPEF compare and model read-back      194 s
   ====================================  ==============  ==================

Each sign-off took 28 to 33 minutes, F's the longest (its DRC 1,971 s).

Sign-off
--------

Each configuration passed with the release bars. The lines below are from
the summary of each run.

.. code-block:: text

   signoff run signoff/darbuka.toml -j 9 --release
   PASS  slack        42 of 42 items passed, 464 s
   PASS  lvs          12 of 12 items passed, 1672 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darbuka: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/darbuka_b.toml -j 9 --release
   PASS  frozen       9 of 9 items passed, 699 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_b: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/darbuka_c.toml -j 9 --release
   PASS  frozen       9 of 9 items passed, 639 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_c: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/darbuka_d.toml -j 9 --release
   PASS  frozen       9 of 9 items passed, 658 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darbuka_d: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/darbuka_e.toml -j 9 --release
   PASS  frozen       8 of 8 items passed, 656 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_e: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/darbuka_f.toml -j 9 --release
   PASS  slack        42 of 42 items passed, 480 s
   PASS  drc          3 of 3 items passed, 1971 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darbuka_f: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revisions A to E. The final DEFs and databases of all five equal those of
run r20 byte for byte, and their sign-off figures equal r20's (A: setup
+0.275812 ns, hold +0.082581 ns). Their own checks passed: floorplan targets
17 of 17 on each, A's clock tree 22 of 22, route check and reset X check on
each, equivalence EQUIVALENT on each, and scan shift through all 20 chains
of each.

Revision F
----------

F was built with the partial blockages at its channel mouths (run r25). It
reproduced trial 5 of r25 (global route usage 1,114,897, the flow's own
final setup +0.137 ns at slow and hold +0.062 ns at fast): every global
route reported no overflow, and the tree step reached 0.803 ns at the
parameter bank. The table compares F's
sign-off with its first full pass, r23, and with r24 (ns).

.. table:: Revision F, r23 and r24 against r26

   ===============================  ================  ================  ================
   item                             r23               r24               r26
   ===============================  ================  ================  ================
   func setup / hold, slow          +0.057 / +0.151   +0.148 / +0.110   +0.163 / +0.160
   func setup / hold, typical       +1.062 / +0.132   +1.040 / +0.096   +1.022 / +0.119
   func setup / hold, fast          +1.467 / +0.069   +1.473 / +0.075   +1.457 / +0.072
   shift setup / hold, slow         +1.275 / +0.151   +1.066 / +0.110   +1.025 / +0.160
   shift setup / hold, typical      +3.328 / +0.132   +2.821 / +0.096   +2.816 / +0.119
   shift setup / hold, fast         +4.463 / +0.069   +3.799 / +0.075   +3.818 / +0.072
   global route overflow            43                3                 0
   spare flops clocked, in chains   12                38, 38            38, 38
   parameter, solution bank lead    0.715, n/a        0.872, 0.865      0.840, 0.799
   coefficient bank leads           0.686 to 0.994    0.642 to 0.862    0.652 to 0.874
   bank clock slew at most          0.269             0.191             0.216
   clk insertion, skew              2.188, 0.245      2.241, 0.246      2.202, 0.328
   power, IR drop VDD / VSS         209.9 mW, 0.15%   211.9 mW, 0.14%   208.6 mW,
                                                                        0.11% / 0.15%
   ===============================  ================  ================  ================

The worst func setup at slow is lane 2's bank read (``A_DOUT[17]`` to
``read_q[17]``) and the worst hold at fast a scan shift path of the
parameter vector into lane 2's row state
(``u_vrf.g_axis[0].g_word[7].p_q[5]`` to ``g_lane[2].u_lane.g_row[0].q_q[5]``,
pin SCD). Func setup at slow and hold at fast are both above r23's. Hold at
fast is 0.003 ns below r24's, and shift setup at slow 0.041 ns below r24's,
on the register file's read path in mode shift (bounded at 5.55 ns). Clock
skew rose from 0.246 to 0.328 ns against the check's 0.35 ns. Mutants, with
the locked bench alone at a release: 28 of 30 and 17 of 20.

F's own checks passed: floorplan targets 18 of 18 (free area 38.4% at the
narrowing stage, 40.3% at the register file), clock tree 40 of 40, route
check, reset X check, equivalence EQUIVALENT, scan shift 20 of 20 chains of
21,178 flops, spare report passed.

.. code-block:: text

   islands      49
   gates, flops 1021
   tie cells    360
   area         15357 um2
   flops        38, clocked 38, in chains 38
   spare report: passed

The 49 islands are 26 standard, 11 at the narrowing stage and 12 at the
register file; three grid points of the plan find no clear place within
their span.

Hand-off and read-back
----------------------

``make handoff`` wrote the views of all six revisions. Every SPEF equals
sign-off's extraction of the same corner (worst relative difference
4.44e-16). The model read-back passed for A to E and failed for F on two
interfaces, both hold at the fast corner, where the model reads easier than
flat timing:

.. code-block:: text

   FAIL  hold fast parameter: model +0.2735, flat +0.2631, difference +0.0104 ns outside -0.010 to +0.010
   FAIL  hold fast scan: model +0.1184, flat +0.1031, difference +0.0153 ns outside -0.010 to +0.010

The cause is that of r24: the model takes a port's wire as a lumped load and
adds its delay again. The row ``f_model_readback_param_hold`` of
``tb/pending`` now names both interfaces.

Continuous integration
----------------------

``.ci/run`` from a clean clone of 5064e00 (the release's build files with
run r25's record) with an empty home folder passed 24 of 24 checks in
679 s, on an otherwise idle machine after the release run.

Not run
-------

Kit timing of A to E, whose layouts are r20's. ``runs/signoff.csv`` keeps
F's rows of run r24, since the release run did not record; r26's figures lie
within its 2% (setup +0.163 against +0.148 ns, power 208.6 against
211.9 mW, cell area 2.693 against 2.698 mm2).
