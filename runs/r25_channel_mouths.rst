.. ===========================================================================
.. r25_channel_mouths.rst - revision F, blockages at the channel mouths
.. ===========================================================================

======================================
r25 Revision F Channel Mouth Trials
======================================

Run r24 left 3 tracks of global route overflow in revision F's main route,
all on Metal2 at the inner corners of the west bank column. Run r25 tried
placement blockages at the channel mouths in five trials, each a copy of
F's sources at 9367b3b with the blockage script added ahead of global
placement, taken from the floorplan to the final database. Trials 1, 3 and
5 ran on 8 threads and trials 2 and 4 on 4. Trial 5 ran the script of
commit 0416382, which F's flow now runs. Each trial took 3 to 5 minutes.

Cause
-----

The two worst gcells of r24 are the last column east of the bank edge
(x 792.0 to 799.2 um), just below the upright banks of lanes 1 and 3
(y 403 to 410 um and 929 to 936 um).

.. code-block:: text

   capacity:15 usage:17 congestion:2   (792.0, 403.2) - (799.2, 410.4)
   capacity:15 usage:16 congestion:1   (792.0, 928.8) - (799.2, 936.0)

Two kinds of net meet there. Broadcast and write data nets join the lanes
of one channel to the next along the bank column's inner edge (for example
the repair buffers of ``x_mac_q`` of lanes 0 to 3 at x 782 to 798 um), and
the lane logic that placement packs beside the bank regions fills the
corner itself (81 cells, 67% of the area, in the 35 x 32 um under the east
end of lane 1's bank). The
tie cells of the bank's mask and test pins stand there as well, since
placement repair moves them to their pins at the east end of the pin row.

Trials
------

Each trial put one blockage at each of the two corners of every channel
mouth, in both columns (32 blockages). A soft blockage keeps only global
placement out; a partial one holds placement to the given density. The
table gives the overflow of the main global route and the flow's own final
timing (ns).

.. table:: Channel mouth trials

   =====  =======  ========================  ========  =============  =========  =========
   trial  kind     box (um)                  overflow  setup, slow    hold,      parameter
                                                                      fast       bank lead
   =====  =======  ========================  ========  =============  =========  =========
   r24    none                               3         +0.121         +0.056     0.832
   1      soft     30 x 30, in the channel   1         +0.037         +0.065     0.670
   2      25%      30 x 30, in the channel   1         +0.105         +0.075     0.807
   3      soft     30 out, 30 each way       0         -0.042         +0.077     0.624
   4      25%      30 out, 30 each way       0         +0.137         +0.062     0.803
   5      25%      30 out, 30 each way       0         +0.137         +0.062     0.803
   =====  =======  ========================  ========  =============  =========  =========

The parameter bank lead is the clock tree step's own estimate, against its
aim of 0.83 ns. Trials 1 and 2 left one track at the gcell under lane 3's
bank, inside their boxes, with tie cells and lane logic just above the
corner beside the bank (x 794 to 801 um, y 937 to 941 um), so trials 3 to 5
reach 30 um along the bank edge past each corner as well. With those boxes every global
route of the flow (the main route and the routes after each repair)
reported no overflow.

Trial 3 met the overflow goal but missed setup, at the parameter bank's
read.

.. code-block:: text

   1.216 ^ u_param.u_bank.u_macro/A_CLK
   5.575   A_DOUT[42]
   7.212 ^ u_param.read_q[42]$_DFF_P_/CLK    (5.550 + 1.662)
   -0.042  slack (VIOLATED)

The bank's clock led its read registers by 0.446 ns, against the check of
0.78 ns. The tree step climbs at most six levels from the bank's leaf to
find a net early enough. After this placement the best it found was
0.624 ns, and routing and repair took the lead down to 0.446 ns. Trials 4 and 5 gave the same figures at 4 and 8 threads (global route
usage 1,114,897 in both). On trial 5's final database the clock tree check
passed 40 of 40, with the parameter bank at 0.840 ns and slew 0.128 ns.

Result
------

Partial blockages of 25%, 30 um out from the bank edge and 30 um along it
both ways from each corner (``flow/channel_mouths.tcl``), are now part of
F's flow. Revisions A to E do not run them.

Not run: the whole sign-off of a trial's layout (F's sign-off with them is
in the release run that follows), and the climb of the tree step beyond six
levels. The parameter bank's lead depends on the shape of the tree that
placement leaves: after three of the five placements the tree step reached
only 0.62 to 0.81 ns against its aim of 0.83 ns.
