.. ===========================================================================
.. r27_f_power.rst - revision F, clock gating and power recovery
.. ===========================================================================

=====================================
r27 Revision F Power Recovery
=====================================

Run r27 took revision F from release 1.3's 208.6 mW to 131.3 mW on the
workload, under the energy goal of F's limits, and answered the findings of
the review of release 1.3 on F (port wires, bank clock leads, spares of a
truncating F, clock skew). It ran on a new machine with an empty build
folder, on 8 threads for the flow and 9 cores for sign-off. F's layout takes
4 minutes from synthesis to GDS there, its power check alone 8 minutes and
its whole sign-off about 40 minutes.

Baseline
--------

Commit 8afd2bc (release 1.3's flow with the lock copied) rebuilt F's layout
of release 1.3: its global route used 1,114,897 tracks as in run r26, with no
overflow, and sign-off's power check (``--only power``) gave 208.6 mW, r26's
figure. ``make f-power-table`` split it as below (specification, section
13.1).

.. code-block:: text

   class                     cells       mW  share
   gated flops                7680      4.1   2.0%
   free-running flops        13510    115.0  55.1%
   clock gates                 208      0.6   0.3%
   clock tree                 6225     45.5  21.8%
   logic                    138757     33.3  16.0%
   macros                       18     10.1   4.8%

The 13,510 free-running flops include every stage register of the lanes and
update units, which hold valid data in 2 (update) to 32 (multiply-accumulate)
cycles of a 42-cycle pass.

Trials
------

Each trial built F from the floorplan (trial 1 from synthesis) with the
changes listed, in the main build folder.

- Trial 1: clock gates in F's RTL (11 a lane, specification, section 13.2)
  and the port buffers at their pins (section 13.5).
- Trial 2: trial 1 with the narrowing islands sized for both later changes
  (section 12.8).
- Trial 3: trial 2 with F's own tree step for the bank clocks, which feeds
  each bank from a chain tapped anywhere up to the clock port and stops the
  flow on a lead under its check (section 13.3), with aims of 0.70 and 0.88
  ns, hold repair to 0.15 ns and the power recovery step behind the tree.
  This is F's flow at commit c555117.

The table gives the flow's own final timing, the power estimate of the flow
on the workload's activity at the tree stage (``make f-power STAGE=cts
F_POWER_WINDOW=run``, typical corner), and sign-off's figures (ns, mW).

.. table:: Trials of run r27

   ===============================  ================  ================  ================  ================
   item                             baseline          trial 1           trial 2           trial 3
   ===============================  ================  ================  ================  ================
   flow setup slow / hold fast      +0.137 / +0.062   +0.073 / +0.057   +0.106 / +0.084   +0.146 / +0.105
   global route overflow, usage     0, 1,114,897      0, 1,145,492      0, n/a            0, 1,147,907
   flow's estimate at place, tree   187.2, 234.8      n/a               139.3, 166.2      139.3, 167.4
   sign-off func setup / hold       +0.163 / +0.072   +0.099 / +0.042   not run           +0.192 / +0.106
   (slow / fast, r26 for baseline)
   sign-off power                   208.6             132.5             not run           131.3
   parameter bank lead at the tree  0.803 (r26)       0.725             0.761             0.924
   lowest coefficient bank lead     0.652 (r26)       0.642             0.516             0.653
   ===============================  ================  ================  ================  ================

The flow's estimate reads logic 2.5 times and flops 26% under sign-off's on
the baseline's final layout, and the clock tree within 2%; the flop and
clock rows are the ones it judges. Trial 1's estimate was not kept.

Trial 1 met the energy goal at once (132.5 mW, 6,613 nJ) and missed both
timing bars at sign-off: setup +0.099 ns at lane 1's stage 3 adder
(``low_q[34]`` to ``product_q[65]``) and hold +0.042 ns on a scan path from
the register file into a gated register of update stage 7
(``u_regs.rdata_q[3]`` to ``s7_low_q[20]``, pin SCD). The gated registers'
clock arrives through the gate and its subtree, so a scan path from a
free-running register lost hold that the tree stage's repair, working to
0.10 ns, had not kept through routing. Trial 3 repairs hold to 0.15 ns.

Sign-off's power table of trial 1 (``make f-power-table``):

.. code-block:: text

   total 132.5 mW
   gated flops               18544     44.5  33.6%
   free-running flops         2661     20.5  15.4%
   clock gates                 384      1.3   1.0%
   clock tree                 5847     30.3  22.9%
   logic                    134948     25.8  19.5%
   macros                       18     10.1   7.6%

Trials 1 and 2 left bank leads under the tree step's aims, down to 0.516
ns at lane 0 in trial 2, because the block's step climbs at most six
levels and the gate in front of each read register moved the registers'
leaves. F's own step reached every aim in trial 3 (bank leads at the tree
0.653 to 1.157 ns, parameter bank 0.924 ns) and re-measured them after
repair.

The spare report of trial 2 first failed on one spare flop whose scan input
came through a pair of inverters that setup repair had put on a flop's
output. The report now follows a chain through inverters and fails on an
odd count. Trial 2 placed 46 islands (26 standard, 9 at the narrowing stage,
11 at the register file), since the narrowing registers stand closer
together in the gated layout, and ``make f-spare-reach`` passed on it.

The power recovery step (``repair_timing -recover_power 50`` with the 0.10
ns setup margin) changed no cell in trial 3: the worst path at the tree
stage reads +0.075 ns against the margin, and the step then keeps all
slack. The flow's own step after global routing stopped with STA-0103 (two
corners loaded) and stays off.

Trial 3 sign-off
----------------

``signoff run signoff/darbuka_f.toml -j 9 --release`` on trial 3's layout.
The timing lines are from the run's endpoint tables.

.. code-block:: text

   func   slow  setup +0.1916  hold +0.2330
   func   typ   setup +1.0576  hold +0.1812
   func   fast  setup +1.4574  hold +0.1056
   shift  slow  setup +1.0491  hold +0.2329
   shift  typ   setup +2.9168  hold +0.1812
   shift  fast  setup +3.9207  hold +0.1056

The worst setup is lane 8's bank read (``A_DOUT[30]`` to ``read_q[30]``) and
the worst hold a scan path in lane 5 (``dout_valid_q`` to
``coef_high_q[16]``, pin SCD).

.. code-block:: text

   total 131.3 mW
   gated flops               18544     44.6  34.0%
   free-running flops         2661     20.5  15.6%
   clock gates                 384      1.3   1.0%
   clock tree                 6478     28.9  22.0%
   logic                    135362     25.8  19.7%
   macros                       18     10.1   7.7%

The project's checks of trial 3 passed: floorplan targets 18 of 18, clock
tree 40 of 40 (skew 0.317 ns, insertion 1.968 ns, coefficient bank leads
0.753 to 1.157 ns, parameter 0.891 ns, solution 0.705 ns, clock slew at
most 0.158 ns), route check, reset X check, gate enables 384 of 384 in the
synthesized and final netlists, port distance 309 ports within 50 um
(farthest 42.7 um), spare report and spare reach (54 cells, 0 types short).
Each gate's enable keeps at least +1.075 ns of setup at the slow corner and
+0.219 ns of hold at the fast one. ``make f-gate-slack`` gives every gate;
the lines below give the worst of each group, from sign-off's timing of
mode func, with each group's place in the tree.

.. code-block:: text

   gate group         gates  setup slow  hold fast   stages above  below  arrival - mean
   u_gate_z              32      +1.075     +0.304   8 to 10       2 to 4  -0.059 +0.066
   u_gate_din            16      +1.354     +0.586   8 to 9        4 to 4  -0.037 +0.116
   u_gate_bound          32      +1.419     +0.446   7 to 9        4 to 6  -0.048 +0.073
   u_gate_lambda         32      +1.442     +0.308   8 to 11       2 to 3  -0.049 +0.082
   u_gate_operand        16      +1.547     +0.558   8 to 9        3 to 4  -0.045 +0.113
   p words (u_vrf)       32      +1.825     +0.499   8 to 8        4 to 4  -0.077 +0.019
   u_gate_f              32      +2.071     +0.324   8 to 10       2 to 4  -0.073 +0.040
   u_gate_q              32      +2.358     +0.309   8 to 10       2 to 4  -0.076 +0.046
   u_gate_addend         16      +3.453     +0.317   8 to 9        3 to 4  -0.076 +0.077
   u_gate_result         32      +3.465     +0.342   8 to 10       2 to 4  -0.047 +0.093
   u_gate_product        16      +3.575     +0.325   8 to 9        4 to 4  -0.095 +0.084
   u_gate_acc            16      +3.580     +0.312   8 to 9        4 to 4  -0.084 +0.092
   u_gate_partial        16      +3.757     +0.312   8 to 8        4 to 4  -0.080 +0.057
   u_gate_clamp          16      +3.764     +0.328   8 to 9        3 to 4  -0.069 +0.054
   u_gate_multiply       16      +3.815     +0.301   8 to 9        4 to 4  -0.065 +0.057
   u_gate_value          16      +3.990     +0.259   8 to 9        4 to 4  -0.070 +0.057
   u_gate_read           16      +4.110     +0.219   8 to 9        4 to 4  -0.042 +0.094

Views, read-back and 0.1.4
--------------------------

``make handoff-f`` wrote F's views from trial 3, and ``make model-check-f``
read them back against the sign-off run above: passed, every interface
within 0.0034 ns (release 1.3: the parameter and scan interfaces' hold
0.0104 and 0.0153 ns too easy, from the port wire counted twice).

.. code-block:: text

   coefficient  hold   fast    +0.1509  +0.1543    -0.0034
   parameter    hold   fast    +0.3184  +0.3201    -0.0017
   scan         hold   fast    +0.1510  +0.1529    -0.0019
   model read-back: passed, 0 failures

``make kit-timing-f`` under cell library 0.1.4: func setup at slow -0.0990
ns (lane 4, ``high_q[25]`` to ``product_q[65]``), hold at fast +0.0476 ns
(``scan_in[11]``), shift +0.9775 / +0.0476 ns; release 1.3 read -0.121 and
-0.056 ns. ``make f-equiv`` proved the final netlist equal to F's RTL
(EQUIVALENT, scan held off).

Continuous integration, ``.ci/run`` from a clean clone with an empty home
folder: 27 of 27 checks in 560 s at 0f49d06, beside a 4-thread timing run
of F, and 27 of 27 in 533 s at 8a0ea21 on an otherwise idle machine.

Mutants with F's extra bench
----------------------------

``signoff run --only mutants`` without the release bars, which counts F's
extra bench as well: 29 of 30 and 18 of 20, the extra bench catching
mutants 18 and 90 (the two rows of ``tb/pending``). Mutants 19 (lane 0's
``collect_valid`` stuck at 1 in lane 11's collection select), 99 (the
sequencer's ``commit_q`` condition inverted) and 109 (lane 12's f write
enable inverted) survive both benches; no test was added for them in r27.

Revisions A to E
----------------

The machine of r26 was replaced, and r20's and r26's final DEFs were not on
the new one. Commit 8afd2bc (release 1.3's flow) built A from the RTL and B
to E by their scripts on 8 threads, and after F's changes A (from
placement) and B to E (from their final stages) were built again with the
flow of 5fb7e4c. Both builds gave the same final DEFs and databases byte for
byte. SHA-256 of the final DEFs, the reference for the release run:

.. code-block:: text

   A  2b1df9cd0b658dafb3e1685bc0beb859477b2171045703812936ca36e58156df
   B  cf098ee341358f3a64bf8a5289691a382bf9e2f766ce6d5dc875089a79c843d5
   C  579c8c28f0bf39e113b941309af4700da821d11a00617df7c761482bbfc6b709
   D  61c1df8a1ac5f287565dc4c8dd173ae0c8573be58dbee0205b7b5ce6f7e1d6d3
   E  e77d543113680b3326730f7587cf40db3792d33c72cac16bfb75ffd78cd609f4

Not run in r27
--------------

The release run of all six revisions (release 1.4) was not run, so A to E
were not signed off again in r27, and F's layout was signed off from the
working build, not from a clean clone.
