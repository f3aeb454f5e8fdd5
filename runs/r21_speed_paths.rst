.. ===========================================================================
.. r21_speed_paths.rst - revision C timed at 180 MHz
.. ===========================================================================

======================
r21 Speed-Grade Paths
======================

Revision F is the 180 MHz speed grade. It runs clk at 5.55 ns instead of
6.25 ns, and every other target is unchanged. Revision C has F's function, so
the layout of release run r20 (revision C) was timed at 5.55 ns to find the
setup endpoints that the RTL of F must cut or repair. Nothing was rebuilt.

OpenROAD's timer read the final DEF of C, sign-off's own extraction of each
RC corner, the functional constraints of revision F (period, crossing bounds
and reset bound 5.55 ns), propagated clocks and OCV with the 5% derates of
the constraints. Two cell library revisions were timed, 0.1.3 (the platform's
copy, which layout and sign-off read) and 0.1.4 (the kit's own), with the
kit's SRAM views in both. Each run wrote every setup endpoint below +1.0 ns
with its worst path, and ``flow/speed_paths.py`` grouped them by loop stage
(section 6.1 of the Darbuka-MPC Block Specification) and by interface.
``make speed-paths`` repeats all of it.

The guard is +0.15 ns at 5.55 ns. Because only the period changes, it equals
+0.85 ns at 6.25 ns. A run of the same layout with the 6.25 ns constraints
confirmed this: the endpoints below +0.15 ns at 5.55 ns are exactly those
below +0.85 ns at 6.25 ns, and each of the 3,110 endpoints below +0.30 ns sits
0.70 ns lower, to 0.1 ps.

Setup at the Slow Corner
------------------------

Of 39,759 timed setup endpoints, 2,319 are below the guard with 0.1.3 (1,085
of them negative) and 3,308 with 0.1.4 (1,951 negative). The worst slack is
-0.424 ns with 0.1.3 and -0.654 ns with 0.1.4. The table gives each group with
its count below the guard and worst slack under both revisions. The shares,
cell count, launch and capture registers belong to the worst path under 0.1.3.
Cell delay includes clock to output. A group listed as none has no endpoint
below +1.0 ns.

.. table:: Setup endpoints by group, func, slow_1p08V_125C, clk at 5.55 ns (ns)

   =================================  =====  ======  =====  ======  ====  ====  =====  ==============================  ========================================
   group                              count  worst   count  worst   cell  wire  cells  launch                          capture
                                      0.1.3  0.1.3   0.1.4  0.1.4
   =================================  =====  ======  =====  ======  ====  ====  =====  ==============================  ========================================
   stage 1                            0      +0.757  0      +0.630  93%   7%    14     u_seq.elem_odd_q                lane 9 coef_q[4]
   stage 2                            400    -0.379  578    -0.654  99%   1%    26     lane 12 coef_q[17]              lane 12 high_q[48]
   stage 3                            41     -0.157  121    -0.407  100%  0%    26     lane 14 low_q[34]               lane 14 product_q[67]
   stage 4                            44     -0.301  91     -0.570  99%   1%    30     lane 9 s3_first_q               lane 9 acc_q[39]
   stage 5                            359    -0.424  369    -0.641  99%   1%    29     lane 6 u_update.in_row_q        lane 6 u_update.s5_value_q[6]
   stage 6                            319    -0.370  459    -0.577  99%   1%    26     lane 14 u_update.s5_value_q[5]  lane 14 u_update.s6_operand_q[2]
   stage 7                            157    -0.297  257    -0.560  100%  0%    29     lane 13 step_q[7]               lane 13 u_update.s7_high_q[23]
   stage 8                            12     +0.023  304    -0.198  100%  0%    26     lane 2 u_update.s7_high_q[7]    lane 2 u_update.g_result[0].result_q[13]
   stage 9, VRF collection            2      -0.088  3      -0.185  99%   1%    9      lane 2 g_row[0].select_q        u_vrf.collect_q[6]
   stages 0 and 10, VRF broadcast     0      +0.379  0      +0.172  100%  0%    20     u_vrf.collect_q[17]             u_vrf.bcast_q[17]
   VRF control                        0      +0.398  0      +0.288  99%   1%    13     u_seq.axis_q[0]                 u_vrf.p_elem_q[13]
   SRAM read, lane banks              801    -0.086  826    -0.106  100%  0%    1      lane 12 bank A_DOUT[13]         lane 12 g_bank[0].read_q[13]
   SRAM read, parameter and solution  66     -0.178  66     -0.190  100%  0%    2      u_solution A_DOUT[10]           u_solution.read_q[10]
   SRAM pins (A_ADDR, A_DIN setup)    0      none    0      none
   bank address, data and enables     2      +0.021  6      -0.037  93%   7%    6      u_coef.wdata_q[19]              lane 0 g_bank[0].din_q[19]
   update resid and row select        0      +0.242  2      +0.122  99%   1%    21     u_seq.tol_q[0]                  lane 1 u_update.resid_q
   row state                          0      +0.909  0      +0.739  98%   2%    13     u_seq.ld_vec_row_q[2]           lane 2 g_row[1].z_q[21]
   lane pass control                  0      +0.883  0      +0.754  97%   3%    9      u_seq.pass_kind_q[0]            lane 5 step_q[13]
   clock gate enables                 0      +0.607  0      +0.472  99%   1%    10     u_seq.ld_vec_row_q[3]           lane 12 g_row[0].u_gate_z
   sequencer u_seq                    0      +0.517  0      +0.300  99%   1%    17     u_seq.out_we_q                  u_seq.solves_q[15]
   coefficient loader u_coef          0      none    0      +0.987
   parameter input u_param_in         0      none    0      none
   solution output                    0      none    0      none
   register file u_regs, u_apb        3      -0.016  6      -0.144  98%   2%    14     u_regs.ack_q                    u_regs.rdata_q[11]
   ports s_coef_*                     59     -0.256  120    -0.377  97%   3%    15     s_coef_tvalid                   u_coef.tready_q
   ports s_param_*                    44     -0.123  79     -0.285  96%   4%    19     s_param_tvalid                  u_param_in.bound_wdata_q[46]
   ports m_sol_*                      0      none    0      none
   ports scan_* (func)                1      +0.091  2      +0.087  79%   21%   4      lane 15 u_update.s5_value_q[7]  scan_out[17]
   pclk and clk crossings             1      -0.243  3      -0.302  99%   1%    11     u_apb.addr_q[2]                 u_regs.rdata_q[2]
   resets (recovery and port bound)   8      +0.106  16     +0.044  99%   1%    26     u_reset_clk.sync_q              u_sol_out.data_q[31]
   =================================  =====  ======  =====  ======  ====  ====  =====  ==============================  ========================================

Endpoints reached from a port are counted with the port, so the beat queue
of u_coef and most of u_param_in appear under s_coef_* and s_param_*. Wire
delay is below 5% of every path that fails.

SRAM Read
---------

The read registers take A_DOUT after the bank's access time, which is the one
cell of the path. The bank clock pin is scheduled ahead of its read register,
and the worst lane bank (lane 12, bank 0) is timed with a lead of 0.396 ns.
That is the capture latency of 1.867 ns less the launch latency of 1.551 ns,
plus 0.079 ns of reconvergence credit. The lines below are from a path report
of one further session on the same inputs, which ``make speed-paths`` does
not repeat.

.. code-block:: text

   0.0900    1.5505 ^ g_lane[12].u_lane.g_bank[0].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   5.5217    7.0722 ^ g_lane[12].u_lane.g_bank[0].u_bank.u_macro/A_DOUT[13] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.0004    7.4173 ^ g_lane[12].u_lane.g_bank[0].read_q[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.0793    7.3066   clock reconvergence pessimism
  -0.3203    6.9863   library setup time
            -0.0861   slack (VIOLATED)

The slack rises one for one with an earlier bank clock, so 5.55 ns needs a
lead of 0.396 + 0.086 = 0.482 ns and the guard 0.396 + 0.236 = 0.632 ns. With
0.1.4 the path misses by 0.106 ns, which asks for 0.02 ns more. The solution
bank read misses by 0.178 ns at a lead of 0.521 ns (0.392 ns of latency and
0.130 ns of credit), so it needs 0.699 ns, or 0.849 ns for the guard. The
larger lead costs nothing measured here, because setup at the bank address
and data pins keeps more than 3 ns (+3.263 ns at A_ADDR and +4.079 ns at
A_DIN of the same bank) and hold into the read registers from A_DOUT keeps
more than 1.0 ns at the fast corner.

Stream Inputs, Scan Ports and Crossings
---------------------------------------

At 6.25 ns this timing gives the coefficient and parameter ports +0.444 and
+0.577 ns. The parameter figure of +0.580 ns stated for 160 MHz was not
reproduced, and the 3 ps are left unexplained. At 5.55 ns the ports fall to
-0.256 and -0.123 ns, from s_coef_tvalid to u_coef.tready_q through 15 cells
and from s_param_tvalid to u_param_in.bound_wdata_q through 19. These paths
take 2.0 and 2.4 ns inside the block after input delays of 3.1 and 2.5 ns.

In mode func the scan ports keep +0.091 ns (scan_out[17]) and +0.183 ns
(scan_in[1] into lane 8 x_q), against 2.5 ns port budgets.

The crossing bound of 5.55 ns is missed by 0.243 ns from u_apb.addr_q[2] to
u_regs.rdata_q[2], the register read multiplexer, through 11 cells with
0.1.3. The reset synchronizer u_reset_clk reaches the asynchronous reset of
u_sol_out.data_q with +0.106 ns for recovery, and the reset port bound from
rst_n and presetn keeps more than 1.0 ns.

Update Unit and VRF
-------------------

Stage 5 to stage 6 (s5_value_q to the s6 registers) fails by up to 0.370 ns
with 0.1.3 (0.577 ns with 0.1.4), through 26 cells, and 62 of the s6
endpoints below the guard start at s5_value_q. The worst of stage 5 itself
starts at in_row_q of lane 6, the row select found in r10.

C's rounding at the narrowing stage, from u_vrf.collect_q to u_vrf.bcast_q,
keeps +0.379 ns with 0.1.3 and +0.172 ns with 0.1.4 through 20 cells, so it is
above the guard under both revisions. The collection into u_vrf.collect_q
(stage 9) misses by 0.088 ns, through 9 cells from the row select_q of lane 2.

Mode Shift and Hold
-------------------

In mode shift (clocks at 40 ns, constraints unchanged) the only setup
endpoints below +1.0 ns are crossing paths into u_regs.rdata_q, bounded at
6.25 ns there. The worst keeps +0.457 ns with 0.1.3 and +0.398 ns with 0.1.4,
the same path that misses the 5.55 ns bound in mode func.

Hold at the fast corner does not depend on the period. It is met in every
group, worst +0.083 ns with 0.1.3 (s_coef_tdata[32] into the coefficient
queue) and +0.045 ns with 0.1.4. At the read registers the worst hold is
+0.111 ns, on the scan input of read_q, and hold from A_DOUT keeps more than
1.0 ns.

Cuts and Repairs
----------------

Stages 2, 4, 5, 6 and 7 miss by 0.30 to 0.42 ns with 0.1.3 and by 0.56 to
0.65 ns with 0.1.4, on paths of 25 to 30 cells that are almost all cell
delay. With the guard that is 0.45 ns or more to recover on each, more than
sizing and cloning can be expected to give, so these groups need a loop stage
or a register moved into a neighbour with room. The stream input ports need
an input register that takes the decision off s_coef_tvalid and
s_param_tvalid. Stage 3 (-0.157 ns, but -0.407 ns with 0.1.4) is a loop stage
too if 0.1.4 binds.

Stage 9 (-0.088 ns through 9 cells), stage 8, the bank write data, the
register file, the scan output and the reset recovery are within reach of
sizing, cloning and placement. The SRAM reads need a larger bank clock lead,
and the register read multiplexer behind the crossing bound needs its 11
levels restructured.

Not Checked
-----------

The typical RC corner was not timed, and mode shift only at the slow corner.
No extraction or crosstalk analysis was run, and the parasitics are
sign-off's corner files. The crossing bounds of the shift constraints stay at 6.25 ns,
and whether F needs them at 5.55 ns there was not decided. The failure of
``flow/speed_paths.py`` was seen on a report with a damaged line, one with an
endpoint of no group and one cut short. The error exits of
``flow/speed_paths.tcl`` were not provoked.
