.. ===========================================================================
.. r22_d_guard.rst - revision D's ECO readings against sign-off, path for path
.. ===========================================================================

=========================
r22 Guard of Revision D
=========================

Revisions D and E are mended to the targets plus a guard of 3 ps for setup
and 1 ps for hold, a guard taken from the agreement that run r18 measured on
B and C. On revision D of the release run r20, ``make eco-d-readings`` shows
the ECO's setup readings about 0.230 ns above sign-off's. That comparison
takes sign-off's worst path into each endpoint, which for these ten
endpoints starts at another register than the ECO's path:

.. code-block:: text

   check  corner  endpoint                                                         eco   signoff   eco-so
   setup  slow    g_lane[11].u_lane.u_update.s5_value_q[1]$_DFF_P_/D           +0.8315   +0.6011  +0.2304  (sign-off from g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q)

The ECO times only paths through its new cells and touched start nets. Its
path into ``s5_value_q[1]`` starts at ``acc_q[72]``, whose scan link a spare
flop now loads. Sign-off's worst path starts at ``in_row_q`` and runs through
start cells alone, so the ECO never read it. Run r22 times sign-off's own
path into each endpoint the way the ECO reads it, so that both tools read
the same path.

Method
------

No layout was rebuilt. The final database, SDC and sign-off outputs of D are
those of run r20.

1. For each of the ECO's ten setup readings at the slow corner and ten hold
   readings at the fast corner, sign-off's worst path into the endpoint
   (start point and slack) was taken from sign-off's own endpoint table of D,
   mode func, at slow_1p08V_125C and fast_1p32V_m40C. That table lists every
   timed endpoint, so sign-off had reported all twenty and none had to be
   timed again on sign-off's parasitics.
2. ``flow/eco_paths.tcl`` loaded D's final database in the router with the
   ECO script's slow and fast corners, libraries and SDC. It wrote a DEF of
   the database and ran the hand-off's extraction script
   (``flow/extract_corner.tcl``) in the open tool on it, then read each
   corner's SPEF, as the ECO does in each round. Each path was timed
   from the start register's clock pin through the named output to the
   endpoint, with 4 threads.
3. ``flow/eco_readings.py --timed`` compared the two readings path for path.

Two cross-checks support the setup. The same session timed the ECO's own ten
start and end pairs again and matched ``readings.tsv`` to 0.05 ps. The ECO's
SPEFs of D matched, apart from their header, those that the same script
extracts from the final DEF that sign-off read.

Results
-------

The table below gives the setup paths at the slow corner (slack in ns,
difference in ps, ECO minus sign-off).

.. table:: Setup, func, slow_1p08V_125C, sign-off's worst path of each endpoint

   ====================================================  ====================================================  =========  =========  ======
   endpoint                                              start point                                           sign-off   ECO        diff.
   ====================================================  ====================================================  =========  =========  ======
   g_lane[11].u_lane.u_update.s5_value_q[1]$_DFF_P_/D    g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.601093  +0.600275  -0.82
   g_lane[11].u_lane.u_update.s5_value_q[0]$_DFF_P_/D    g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.609701  +0.608885  -0.82
   g_lane[11].u_lane.u_update.s5_value_q[2]$_DFF_P_/D    g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.627554  +0.626721  -0.83
   g_lane[11].u_lane.u_update.s5_value_q[3]$_DFF_P_/D    g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.628053  +0.627222  -0.83
   g_lane[11].u_lane.u_update.s5_value_q[4]$_DFF_P_/D    g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.629028  +0.628197  -0.83
   g_lane[11].u_lane.u_update.s5_value_q[12]$_DFF_P_/D   g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.659044  +0.658233  -0.81
   g_lane[11].u_lane.u_update.s5_value_q[8]$_DFF_P_/D    g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.665373  +0.664556  -0.82
   g_lane[11].u_lane.u_update.s5_value_q[13]$_DFF_P_/D   g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.678836  +0.677938  -0.90
   g_lane[11].u_lane.u_update.s5_value_q[15]$_DFF_P_/D   g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.679024  +0.678127  -0.90
   g_lane[11].u_lane.u_update.s5_value_q[16]$_DFF_P_/D   g_lane[11].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q     +0.679507  +0.678610  -0.90
   ====================================================  ====================================================  =========  =========  ======

The hold paths at the fast corner follow in the same form. Here sign-off's
worst path of each endpoint has the ECO's start point.

.. table:: Hold, func, fast_1p32V_m40C, sign-off's worst path of each endpoint

   ====================================================  ====================================================  =========  =========  ======
   endpoint                                              start point                                           sign-off   ECO        diff.
   ====================================================  ====================================================  =========  =========  ======
   u_seq.inner_q[1]$_DFFE_PN0P_/SCD                      spare_regs_20_13_0/Q                                  +0.166244  +0.166251  +0.01
   g_lane[1].u_lane.low_q[16]$_DFF_P_/SCD                spare_standard_0_0_0/Q                                +0.169033  +0.169038  +0.01
   spare_standard_5_1_0/SCD                              g_lane[10].u_lane.g_row[0].f_q[14]$_DFF_P_/Q          +0.169423  +0.169426  +0.00
   spare_standard_5_2_0/SCD                              g_lane[11].u_lane.acc_q[72]$_DFFE_PP_/Q               +0.169904  +0.169865  -0.04
   u_seq.beta_q[15]$_DFFE_PN0P_/SCD                      spare_regs_20_11_0/Q                                  +0.170528  +0.170558  +0.03
   g_lane[2].u_lane.u_update.s6_base_q[21]$_DFF_P_/SCD   spare_standard_2_1_0/Q                                +0.171069  +0.171095  +0.03
   u_seq.rho_q[15]$_DFFE_PN0P_/SCD                       spare_regs_20_10_0/Q                                  +0.172075  +0.172083  +0.01
   g_lane[5].u_lane.u_update.s6_base_q[22]$_DFF_P_/SCD   spare_standard_2_3_0/Q                                +0.172138  +0.172164  +0.03
   g_lane[1].u_lane.acc_q[58]$_DFFE_PP_/SCD              spare_standard_1_0_0/Q                                +0.172371  +0.172406  +0.04
   u_seq.out_data_q[9]$_DFFE_PN0P_/SCD                   spare_standard_4_4_0/Q                                +0.174614  +0.174633  +0.02
   ====================================================  ====================================================  =========  =========  ======

The comparison's summary:

.. code-block:: text

   setup slow: 10 paths, ECO minus sign-off from -0.0009 to -0.0008 ns, worst |difference| 0.0009 ns
   setup slow: ECO's own paths timed again minus its readings from -0.0000 to +0.0000 ns
   setup slow: within the guard of 0.0030 ns
   hold fast: 10 paths, ECO minus sign-off from -0.0000 to +0.0000 ns, worst |difference| 0.0000 ns
   hold fast: ECO's own paths timed again minus its readings from -0.0000 to +0.0000 ns
   hold fast: within the guard of 0.0010 ns

Verdict
-------

On the same paths the ECO reads D's setup slack 0.81 to 0.90 ps below
sign-off, which errs to the safe side. Its hold slack is within 0.04 ps of
sign-off's. Both stay inside the guards of 3 ps and 1 ps, so D keeps its
guards and needs no rebuild. The 0.230 ns of ``make eco-d-readings`` comes
from comparing two different paths, not from a difference in timing.

Not checked
-----------

Only the two checks that the guards are drawn from were compared: setup at
the slow corner and hold at the fast corner, mode func. Hold at the slow
corner, setup at the fast corner, the kit library's corners and mode shift
were not compared. Revision E was not measured. The comparison script's
failure on bad input was shown on a timed file with a missing pair, an
unparsed line, a pair with no path and a missing sign-off table. The Tcl
script's own checks on its input file were not run on bad input.
