.. ===========================================================================
.. r23_f_first_pass.rst - revision F from RTL to sign-off at 5.55 ns
.. ===========================================================================

=======================
r23 Revision F, 180 MHz
=======================

Run r23 took revision F, the 180 MHz speed grade, through its first full
pass: synthesis of F's RTL (revision C's sources with ``rtl/f/rtl.patch``)
at 5.55 ns, a trial outline at 56% of that synthesis, floorplan, scan,
placement, the clock tree with the bank clock lead scheduled, routing, GDS,
the spare islands, and the whole sign-off of ``signoff/darbuka_f.toml`` in
both modes at every corner. The flow ran on 8 threads; synthesis to GDS took
about 3 minutes and the spare islands 5 more. The cuts of the RTL came from
run r21 (specification, section 12.2).

Trials
------

The flow was run four times on the same RTL. Each line is the flow's own
report of its final database at the slow corner, mode func.

.. table:: Trials of run r23 (ns)

   =====  ===============================================  =============  ==============  ========
   trial  change                                           setup, slow    hold, fast      kept
   =====  ===============================================  =============  ==============  ========
   1      trial outline, SRAM clock lead 0.40 ns as for    -0.180         +0.082          no
          the block
   2      SRAM clock lead 0.65 ns                          +0.022         +0.085          yes
   3      trial 2 with the spare islands                   +0.022         +0.085          yes
   4      trial 3 with the stream input registers held in  +0.019         +0.066          no
          strips under their pins
   =====  ===============================================  =============  ==============  ========

In trial 1 only the SRAM reads failed: 486 read registers, worst
``u_param.read_q[43]`` at -0.180 ns, with the bank clocks 0.45 ns ahead.
Every other endpoint kept positive slack. The SRAM step was made a flow
setting (``SRAM_CLOCK_LEAD``, 0.40 ns for revisions A to E, which rebuilt A
from its clock tree to r20's final DEF and database byte for byte) and set
to 0.65 ns for F. The tree step then fed each bank's clock buffer 4 to 6
levels up and reached 0.63 to 0.96 ns.

Placement before the clock tree kept -0.534 ns, all of it on the SRAM reads,
whose lead is scheduled only with the tree. Without them the worst placed
endpoint was ``u_param_in.p_wdata_q`` from ``s_param_tvalid`` at -0.155 ns,
2.8% of the period, within the 5% that the plan allows before routing.

Trial 4 placed the 137 coefficient and 196 parameter registers reached from
the stream inputs within three gates in strips under their pins. The
parameter registers, at +0.240 ns in trial 3, then kept more, but the
coefficient queue fell to +0.169 ns from more than +0.36 ns and fast hold at
the bank data pins fell from +0.085 to +0.066 ns. The placer keeps ``u_coef`` under its
pins already and ``u_param_in`` beside the parameter bank and the VRF that it
writes, so the strips were left out. Global routing left an overflow of 43
tracks on 43 gcell edges in trial 3, which detailed routing cleared with 0
violations.

Sign-off
--------

Trial 2 was signed off once without its spare islands. That run gave the
same timing as below (func +0.057211 / +0.068843 ns), but its coverage check
failed because the sources of F's copy were written again while it ran, and
its record check had no row for F. Trial 3, F's final layout, was then signed
off with ``--record``:

.. code-block:: text

   signoff run signoff/darbuka_f.toml -j 9 --record --out build/signoff/darbuka_f
   PASS  bench        14 of 14 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  slack        42 of 42 items passed, 512 s
   PASS  routing      6 of 6 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  rtl          7 of 7 items passed, 1449 s
   PASS  lvs          12 of 12 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 1754 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS darbuka_f: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 30 minutes. The table gives the worst slack of each mode and
corner.

.. table:: Worst slack of revision F, run r23 (ns)

   =====  ===================  ===================  ===================
   mode   slow                 typical              fast
          setup / hold         setup / hold         setup / hold
   =====  ===================  ===================  ===================
   func   +0.057 / +0.151      +1.062 / +0.132      +1.467 / +0.069
   shift  +1.275 / +0.151      +3.328 / +0.132      +4.463 / +0.069
   =====  ===================  ===================  ===================

The worst func setup endpoints are the parameter bank's read registers
(``u_param.read_q[39]``, +0.057 ns) and lane 2's ``product_q[31]``
(+0.057 ns); the worst hold is a scan link into a bank's write data register.
By loop stage, stage 2 keeps +0.241 ns, stage 3 +0.057, stage 4 +0.476,
stage 5a +0.469, stage 5b +0.317, stage 5 to stage 6 +0.353, stage 7 +0.087,
stage 8 +0.379, the collection +0.793 and the rounding +1.407 ns, against
-0.157 to -0.424 ns for stages 2 to 7 of revision C at 5.55 ns (run r21).
The lane reads keep +0.152 ns. The ports keep the figures below.

.. table:: Port slack of revision F, func, run r23 (ns)

   ============  =============  ============
   ports         setup, slow    hold, fast
   ============  =============  ============
   s_coef_*      +0.331         +0.102
   s_param_*     +0.147         +0.305
   m_sol_*       +1.712         +0.096
   APB           +7.341         +0.149
   ============  =============  ============

Sign-off also gave 140,131 synthesized cells, 165,432 placed cells (fill
left out), 0 router and DRC violations, 0.15% static IR drop, 209.9 mW, line
and branch coverage of 100%, and mutants caught 28 of 30 and 17 of 20. The
bench gives a pass of 42 cycles and a period of 8,990 cycles, 49.9 us at
5.55 ns.

Of the five surviving mutants, two lie in logic that F adds: mutant 3 (the
row select of stage 6's lower bound stuck at 0) and mutant 90 (the loader's
ready after a last beat with the queue full). The bench is locked and is not
changed in this job, so both are listed in ``tb/pending`` as rows of the
project's own. Mutants 18, 95 and 100 lie in logic that F keeps from C.

Own Checks
----------

The project's own checks passed on F's final layout (``make f-checks
f-equiv f-scan f-bench-event f-write-slot f-early``, 3 minutes on 6
threads):

- floorplan and scan targets 18 of 18: 56.0% utilization at F's outline, the
  north edge against A's final DEF with its 185 pins unmoved, 20 chains of
  1,109 to 1,111 clk flops and 64 pclk flops, free area 47.5% at the
  narrowing stage and 41.7% at ``u_regs``;
- clock tree 36 of 36: clk insertion 2.188 ns, skew 0.245 ns, bank clock
  lead 0.686 to 0.994 ns (at least 0.60) with a clock slew of at most
  0.269 ns at the macro (at most 0.35). With a slew limit of 0.20 ns the
  check failed three banks, lanes 7, 8 and 15, whose leads were 0.90 ns and
  more, and the limit was derived again (specification, section 12.6);
- route check, the four-state reset check (429 samples, none unknown), and
  scan shift through 20 chains of 21,152 flops;
- the final netlist EQUIVALENT to F's RTL with scan_en at 0;
- the bench's ten runs in the four-state simulator, besides Verilator in
  sign-off, and the write-slot check, whose delayed write fired the lane's
  assertion;
- ``signoff run --early`` on the placed DEF: constraints, exceptions and
  SDC passed.

Continuous integration
----------------------

``make -j4 test`` now runs F's bench in both simulators, the write-slot
check, F's early sign-off, the checks of F's final layout, equivalence and
scan shift beside the block's checks. ``.ci/run`` from a clean clone of
commit a92a12c with an empty home folder passed 22 of 22 checks in 631 s
(10.5 minutes) on an otherwise idle machine.

In the same clone ``make eco-c eco-e`` then built revisions B to E on the
rebuilt A. The final DEFs of A, B, C, D and E equal those of release run r20
byte for byte, and A's database too, so the changes of this run leave
revisions A to E as released.

Not Run
-------

The cell library 0.1.4 was not timed on F (revision C's layout loses 0.23
to 0.28 ns under it, run r21). The hand-off views of F were not built. The
DRC deck ran without the kit's extra rules and density, as sign-off does.
