.. ===========================================================================
.. r24_f_closure.rst - revision F closed at its causes, A to E rebuilt
.. ===========================================================================

=============================
r24 Revision F Closure Pass
=============================

Run r24 took revision F through a second full pass with the findings of its
first pass (run r23) fixed at their causes, then ran F's whole sign-off,
F's own checks, its hand-off views and its cell library 0.1.4 timing. A
clean clone of commit 630dd93 rebuilt revisions A to E by their scripts. F's
layout and sign-off ran from the working tree at the same commit with only
the spare report's tie listing changed after it (commit of the list fix).
The flow ran on 8 threads; F from synthesis to its final database with the
spare report took 4 minutes 30 seconds, and F's sign-off 33 minutes.

Revision F
----------

Routing. Global routing of r23 left 43 tracks of overflow on 43 gcell edges.
34 of them lay in the strip between the die edge and the west bank column
(x 0 to 7.2 um, y 900 to 1,200 um), where the bank write data registers of
the west lanes (``din_q``, bits 0 to 15 at the west end of each bank's pin
row) are joined from channel to channel past each back-to-back pair of
banks. The strip holds no cells, yet the rows' Metal2 adjustment of 0.65 cut
it to 15 tracks, against 16 nets. ``flow/edge_strips.tcl`` now runs ahead of
global routing and gives both edge strips their whole Metal2 and Metal4
capacity. The adjustments set at the floorplan are kept in the database, but
region adjustments are not, so a setting in ``fastroute.tcl`` alone reached
no global route (seen once: Metal2 then had its whole capacity everywhere).
The other 9 edges lay at the channel mouths on the spine side of the west
and east columns.

.. code-block:: text

   r23  [INFO GRT-9010] 43 gcell edges exceed the adjusted capacity by 43 tracks
   r24  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 3 tracks
   r24  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks   (after repair)

Three edges remain, all at the west column's inner corners (x 792 to 835 um
beside the banks at y 412 and 936 um), carrying nets of lanes 1 to 3 whose
logic the placer put outside their channels. Detailed routing cleared them
with 0 violations, but the goal of no overflow is not met. A soft placement
blockage at the channel mouths is the next step and was not tried.

Spare cells. The islands now go in after global placement and ahead of scan
stitching and the clock tree (``flow/spare_islands.tcl``). Every spare flop
of the plan joined the core clock, the tree gave each a leaf and the chains
took each of them. The spare report reads the final database.

.. code-block:: text

   islands      47
   gates, flops 975
   tie cells    344
   area         14773 um2
   flops        38, clocked 38, in chains 38
   spare report: passed

Five grid points of r23 lie on bank regions or macros with no clear place
within the 24 um span at placement, so F has 47 islands against 52. The
spare reach check for a truncating F (``make f-spare-reach``) fails:

.. code-block:: text

   eco_patch: error: 2 spare types are not found twice over within 40 um of the region
   eco_patch: sg13g2_inv_1: 4 free spares within 40 um of the region, 4 needed: fewer than twice over
   eco_patch: sg13g2_nand2_1: 20 free spares within 40 um of the region, 28 needed: fewer than twice over

The narrowing islands were sized for the rounding change. The island
contents stay as planned, and the miss is listed in ``tb/pending``.

Bank reads and long paths. r23's worst paths were ``u_param.read_q[39]``
(+0.057 ns) and lane 2's stage 3 product adder, ``low_q[9]`` to
``product_q[31]`` (+0.057 ns). The parameter bank's macro is 0.108 ns slower
than a coefficient bank's, and its lead of 0.715 ns left it at the limit. Its
lead is now derived on its own (specification, section 12.6): check 0.78 ns,
tree aim 0.83 ns. The product path is a ripple carry chain of 24 cells with
a hold delay cell (0.26 ns) at its endpoint, and repair stopped at zero
slack in the flow's estimate, so F's repair now works to a setup margin of
0.10 ns. The parameter input (+0.147 ns, its registers at the parameter
bank, 2 mm from the pins) was read: its capture registers are clocked
0.28 ns ahead of the mean, and the registers cannot move, since they are
the bank's write registers in the bank's region. A parameter-only move of
the input registers was not run.

Constraints. The block's SDCs take the core period from one variable, and
F's set it to 5.55 ns, so F's resets and crossings are bounded at 5.55 ns in
mode shift too. A to E read the same constraints as before.

Sign-off
--------

``signoff run signoff/darbuka_f.toml -j 9 --record`` gave SIGNOFF PASS, 29
passed. It was not a run with the release bars. The table compares it with
r23 (ns).

.. table:: Revision F, r23 against r24

   =======================================  ==================  ==================
   item                                     r23                 r24
   =======================================  ==================  ==================
   func setup / hold, slow                  +0.057 / +0.151     +0.148 / +0.110
   func setup / hold, typical               +1.062 / +0.132     +1.040 / +0.096
   func setup / hold, fast                  +1.467 / +0.069     +1.473 / +0.075
   shift setup / hold, slow                 +1.275 / +0.151     +1.066 / +0.110
   shift setup / hold, typical              +3.328 / +0.132     +2.821 / +0.096
   shift setup / hold, fast                 +4.463 / +0.069     +3.799 / +0.075
   worst setup path, func slow              ``u_param.read_q``  lane 2 bank read,
                                                                ``read_q[63]``
   global route overflow                    43                  3
   spare flops clocked, in chains           12                  38, 38
   parameter bank lead                      0.715               0.872
   coefficient bank leads, slew at most     0.686 to 0.994,     0.642 to 0.862,
                                            0.269               0.191
   clk insertion, skew                      2.188, 0.245        2.241, 0.246
   power, IR drop                           209.9 mW, 0.15%     211.9 mW, 0.14%
   =======================================  ==================  ==================

Func setup at the slow corner rose by 0.091 ns and hold at the fast corner
by 0.006 ns. Shift setup fell by 0.21 ns and hold at the slow corner by
0.041 ns. Shift setup is bounded by the resets and crossings at 5.55 ns in
place of 6.25 ns, and both stay well above zero. The worst hold is
``g_lane[6]``'s bank write data into the macro at the fast corner.

Own checks: floorplan targets 18/18, clock tree 40/40 (with the parameter
and solution banks), route check passed, reset X check passed, equivalence
EQUIVALENT, scan shift 20/20 chains of 21,178 flops.

Hand-off and library
--------------------

``make handoff-f`` wrote F's views; ``spef-compare-f`` passed (worst relative
difference 4.7e-16). ``model-check-f`` failed on one interface:

.. code-block:: text

   parameter    hold   fast    +0.2832  +0.2712    +0.0120
   FAIL  hold fast parameter: model +0.2832, flat +0.2712, difference +0.0120 ns outside -0.010 to +0.010

The model reads a port's wire as a lumped load on the chip's driver and adds
the wire's delay again from its pin, so its hold at a port with a long wire
reads optimistic by about 0.15 ns per pF of wire (a trial on the block's
scan inputs: +3 ps at 0.05 pF, +17 ps at 0.12 pF, +37 ps at 0.24 pF). The
check stays as it is and the miss is listed.

Cell library 0.1.4 timing of F is given in *Darbuka-MPC Integration*,
section 6.5.

Extra bench
-----------

Revision F's extra bench, ``tb/darbuka_f_extra_tb.sv``, was written from the
specification and the interface document for the three misses of r23. Run
bounds loads zero matrices so that each row stores its clamped linear term,
with the two rows of every lane given bounds of opposite signs. Run sets
loads coefficient sets back to back, at the edge after a frame's last beat,
and during solves, and checks every beat's edge and every solution word
against the model.

.. table:: Extra bench against F and its faults (``make f-extra-mutants``)

   ======  ====  ========  =========  ============
   run     F     mutant 3  mutant 90  late write
   ======  ====  ========  =========  ============
   bounds  pass  fail      pass       pass
   sets    pass  pass      fail       fail
   ======  ====  ========  =========  ============

With the extra bench, sign-off's mutant check of F (``--only mutants``) gave
29 of 30 and 18 of 20 (93.3% and 85% with the locked bench alone); mutants
18, 95 and 100 still survive. The whole sign-off of r24 ran before the extra
bench was added to F's configuration.

Revisions A to E
----------------

The clean clone of 630dd93 with an empty build folder ran ``make layout``
and the ECO stages of B to E in 23 minutes. The final DEF and ODB of each of
A to E equal those of r20 byte for byte.

Continuous integration
----------------------

``.ci/run`` from a clean clone of 9a12015 with an empty home folder passed
24 of 24 checks (``test: 24 passed, 0 failed``) in 675 s.

Release bars on F
-----------------

``make f-signoff SIGNOFF_FLAGS=--release`` at commit a9d6524, on the same
layout, gave SIGNOFF PASS with 30 checks passed in 29 minutes, the record
check within its tolerance of ``runs/signoff.csv`` (20 of 20), and the same
slack. At a release the mutant check counts the locked bench alone, which
leaves mutants 3 and 90 as survivors within the bar.

Not run
-------

The release run of the six revisions with the release bars (``make -j2
signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean clone)
was not run in this pass, so release 1.3 is not stated, no tag is set, and
no times or peak memory of such a run exist. F alone passed the release
bars from the working tree. A to E keep their r20
sign-off on databases that are byte for byte the same.
