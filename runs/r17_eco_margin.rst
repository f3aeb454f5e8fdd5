.. ===========================================================================
.. r17_eco_margin.rst - ECO timing on sign-off's parasitics, revisions B and C
.. ===========================================================================

=========================================
r17 ECO Timing on Sign-off's Parasitics
=========================================

Run r17 redid revisions B and C of release 1.0 with the ECO script timed on
each corner's own parasitics, in three trials. Each trial built B from
revision A's final database (byte for byte that of r16) and C from the new
B, by ``make eco-c`` in a separate checkout, and read them with
``signoff run --only slack`` (the third also with ``frozen,goals --record``).

Cause
-----

In release 1.0, revision B kept +0.032 ns at the slow corner where revision
A keeps +0.276 ns. The worst path was not new: it ran from
``u_apb.addr_q[8]`` to ``u_regs.rdata_q[15]`` through start cells alone, but
the patch had hung new cells on two of its nets, far from their weak
drivers. Sign-off's reports of the same path in A and in B:

.. code-block:: text

   net driver            A: cap  delay      B: cap  delay    loads in B
   _131936_ (or4_1)      5 fF    0.475 ns   39 fF   0.663 ns  4 new
   _131937_ (nor3_1)     9 fF    0.234 ns   40 fF   0.762 ns  2 new
   slack                 +0.764 ns          +0.032 ns

The ECO had read the same path at +0.440 ns. It extracted with the kit's
nominal rules and the flow's RC settings, whose cut resistances are a tenth
of the technology LEF's, and timed the slow corner on that model, where
sign-off times it at max RC (capacitance times 1.12). On these weak drivers
the delay follows the capacitance almost linearly, so the 12% cost about
0.4 ns, which the 0.4 ns mend margin only covered.

Trials
------

Trial 1 extracted in the ECO's own session with the technology LEF's cut
resistances and scaled the capacitance per corner, and timed four corners
(slow and fast, each with cell library 0.1.3 and 0.1.4). Start nets on short
paths were split by a buffer at their driver. With a guard of 0.010 ns, B's
ECO read its worst path at +0.303 ns and sign-off read the same layout at
+0.2758 ns in func (revision A's own lane path) and +0.315 ns in shift. Over
the ten worst paths the ECO read from 0.045 ns worse to 0.040 ns better than
sign-off, so the guard became 0.045 ns (setup) and 0.005 ns (hold).

Trial 2, with that guard, gave B +0.452 ns and C +0.455 ns in shift by
sign-off, but C's ECO read every one of its ten worst paths 25 to 65 ps
worse than sign-off. The ECO's slow SPEF of C failed ``checks/spef_compare.py``
against sign-off's: the router's extraction of its own database gave up to
2% more capacitance on some nets (net ``_000001_``: 0.02881 pF against
0.02825 pF).

Trial 3 runs the hand-off's extraction script (``flow/extract_corner.tcl``)
in the open tool on a DEF of the ECO database in every round, as sign-off
extracts the final DEF. The guard stayed at 0.045 and 0.005 ns. The readings
then agree within 3 ps, so a smaller guard would do; it was kept for
release 1.1, where it costs margin only on paths that have plenty.

ECO of revision B, trial 3
--------------------------

.. code-block:: text

   global route           setup slow  +0.259  target 0.321  short  u_regs.rdata_q[3]
   mend: 2 start nets split
   global route, mended   setup slow  +0.440                met
   routed                 setup slow  -0.382                short  u_regs.rdata_q[3]
   mend: 4 start nets split, 11 new cells resized, 1 buffer
   routed, mended 1       setup slow  +0.453  slow_kit +0.394  hold fast +0.158  met
   logic cells:  112 added,   48 removed,    0 moved,    0 resized

After detailed routing the last new cell ahead of ``u_regs.rdata_q[3]``, an
o21ai_1, drove 72 fF of wire (41 fF by the global route estimate) and gave
1.17 ns; the mend sized it and its neighbours up. Revision C needed no mend
(new paths +1.079 ns slow, +0.122 ns hold fast).

Readings against sign-off
-------------------------

``make eco-b-readings`` and ``eco-c-readings`` compare the ECO's ten worst
new or touched paths with sign-off's reading of the same layout.

.. code-block:: text

   check  corner  endpoint                                                         eco   signoff   eco-so
   setup  slow    u_regs.rdata_q[2]$_DFFE_PP_/D                                +0.4534   +0.4533  +0.0001
   setup  slow    u_regs.rdata_q[11]$_DFFE_PP_/D                               +0.6887   +0.6893  -0.0006
   setup  slow    u_regs.rdata_q[10]$_DFFE_PP_/D                               +0.8063   +0.8073  -0.0010
   setup  slow    u_regs.rdata_q[6]$_DFFE_PP_/D                                +0.8488   +0.8489  -0.0001
   setup  slow    u_regs.rdata_q[8]$_DFFE_PP_/D                                +0.8697   +0.8707  -0.0010
   setup  slow    u_regs.rdata_q[15]$_DFFE_PP_/D                               +0.8702   +0.8706  -0.0004
   setup  slow    u_regs.rdata_q[0]$_DFFE_PP_/D                                +0.8787   +0.8795  -0.0008
   setup  slow    u_regs.rdata_q[13]$_DFFE_PP_/D                               +0.8824   +0.8852  -0.0028
   setup  slow    u_regs.rdata_q[9]$_DFFE_PP_/D                                +0.9325   +0.9335  -0.0010
   setup  slow    u_regs.axis_flags_q[2]$_DFF_PN0_/D                           +0.9956   +0.9958  -0.0002
   setup slow: 10 endpoints, ECO reading minus sign-off from -0.0028 to +0.0001 ns

   check  corner  endpoint                                                         eco   signoff   eco-so
   setup  slow    u_vrf.bcast_q[17]$_DFF_P_/D                                  +1.0791   +1.0791  -0.0000
   setup  slow    u_vrf.bcast_q[15]$_DFF_P_/D                                  +1.1485   +1.1484  +0.0001
   setup  slow    u_vrf.bcast_q[16]$_DFF_P_/D                                  +1.2077   +1.2077  -0.0000
   setup  slow    u_vrf.bcast_q[14]$_DFF_P_/D                                  +1.3724   +1.3724  -0.0000
   setup  slow    u_vrf.bcast_q[13]$_DFF_P_/D                                  +1.5633   +1.5633  +0.0000
   setup  slow    u_vrf.bcast_q[12]$_DFF_P_/D                                  +1.8687   +1.8688  -0.0001
   setup  slow    u_vrf.bcast_q[11]$_DFF_P_/D                                  +2.0258   +2.0258  +0.0000
   setup  slow    u_vrf.bcast_q[10]$_DFF_P_/D                                  +2.0998   +2.0998  +0.0000
   setup  slow    u_vrf.bcast_q[9]$_DFF_P_/D                                   +2.4725   +2.4726  -0.0001
   setup  slow    u_vrf.bcast_q[8]$_DFF_P_/D                                   +2.5101   +2.5101  -0.0000
   setup slow: 10 endpoints, ECO reading minus sign-off from -0.0001 to +0.0001 ns

The hold readings agree within 0.2 ps on both revisions.

Result
------

.. table:: Worst slack by sign-off, slow corner setup and fast corner hold (ns)

   ======================  ============  ============  ============  ============
   figure                  A (r16)       B, 1.0 (r16)  B, trial 3    C, trial 3
   ======================  ============  ============  ============  ============
   func setup, slow        +0.2758       +0.0320       +0.2758       +0.2758
   shift setup, slow       +0.7144       +0.0320       +0.4534       +0.4568
   func hold, fast         +0.0826       +0.0826       +0.0826       +0.0825
   shift hold, fast        +0.0826       +0.0826       +0.0826       +0.0825
   worst new or touched    n/a           +0.0320       +0.4533       +1.0791
   path, setup slow
   ECO cells added         n/a           106           112           91
   ======================  ============  ============  ============  ============

Both revisions keep revision A's func figures at the slow corner, and more
than them in shift. Revision C's worst hold, +0.0825 ns, is 0.08 ps below
revision A's, on the coefficient port's path to ``u_coef.queue_data_q[0][32]``,
which no ECO touches: the port's input delay counts from the clock arrival of
a reference register near the tree's mean, and that arrival moved by 0.2 ps
between the layouts. The release run r18 rebuilt these layouts and signed
them off.
