.. ===========================================================================
.. r10_margins.rst - setup and hold margins of the routed layout
.. ===========================================================================

==================
r10 Timing Margins
==================

The routed layout that r09 and r10 signed off closes func setup at the slow
corner with +0.276 ns, 4.4% of the 6.25 ns period, and func hold at the fast
corner with +0.083 ns. For this record static timing was run again with
OpenROAD's timer on the final DEF of that layout (the database has a newer
schema than the timer reads), the sign-off command's own SPEF of each corner,
the func constraints, propagated clocks and OCV with the 5% derates. No
change to the design was made or tried, as it is about to be frozen.

Two revisions of the cell library were timed: 0.1.4, the kit's own, and
0.1.3, the platform's copy, which the flow and sign-off read. With 0.1.3 the
worst figures equal the r09 reports to the printed 0.1 ps (setup +0.2758 ns
slow and +1.9158 ns fast, hold +0.0826 ns fast and +0.1319 ns slow). With 0.1.4
they fall to +0.0465, +1.8418, +0.0438 and +0.1082 ns. Its delay tables are
the same, but it gives input pin capacitances a range of about 10% either way,
and the timer takes the top on late paths and the bottom on early ones. Which
revision binds is not decided here.

Setup at the Slow Corner
------------------------

The table lists the ten worst setup endpoints by 0.1.4, with their stage of
the lane loop (section 6.1 of the Darbuka-MPC Block Specification). Skew is
capture less launch clock latency as timed. Cell delay, clock to Q included,
is summed over the cells counted in the last column.

.. table:: Worst setup endpoints, func, slow_1p08V_125C (ns)

   ========================================  ==========  =====  =======  =======  ======  =====  =====  =====
   endpoint                                  startpoint  stage  0.1.4    0.1.3    skew    cell   wire   cells
   ========================================  ==========  =====  =======  =======  ======  =====  =====  =====
   g_lane[12].u_lane.high_q[48]              coef_q[17]  2      +0.0465  +0.3213  -0.313  5.419  0.037  26
   g_lane[5].u_lane.high_q[48]               coef_q[21]  2      +0.0471  +0.3264  -0.349  5.397  0.030  25
   g_lane[6].u_lane.u_update.s5_value_q[6]   in_row_q    5      +0.0588  +0.2758  -0.283  5.425  0.040  29
   g_lane[12].u_lane.high_q[49]              coef_q[17]  2      +0.0858  +0.3607  -0.313  5.371  0.037  26
   g_lane[6].u_lane.u_update.s5_value_q[8]   in_row_q    5      +0.0861  +0.3076  -0.269  5.444  0.035  29
   g_lane[6].u_lane.u_update.s5_value_q[11]  in_row_q    5      +0.0874  +0.3090  -0.269  5.443  0.036  29
   g_lane[6].u_lane.u_update.s5_value_q[9]   in_row_q    5      +0.0881  +0.3096  -0.269  5.443  0.036  29
   g_lane[6].u_lane.u_update.s5_value_q[5]   in_row_q    5      +0.0888  +0.3104  -0.269  5.442  0.035  29
   g_lane[6].u_lane.u_update.s5_value_q[10]  in_row_q    5      +0.0903  +0.3119  -0.269  5.442  0.036  29
   g_lane[5].u_lane.low_q[23]                coef_q[1]   2      +0.0919  +0.3520  -0.355  5.328  0.044  26
   ========================================  ==========  =====  =======  =======  ======  =====  =====  =====

With 0.1.3, s5_value_q[12] and [2] of lane 6 (+0.318, +0.329) replace the
last two. At the worst endpoint the period less uncertainty, setup time and
skew, plus 0.095 ns of reconvergence credit, leaves 5.50 ns for a 5.46 ns data
path. Wire delay is below 1% of each path, and about 0.2 ns of each skew is
the derate on the 2.1 ns tree.

Stage 5 in the update unit of lane 6 narrows the accumulator of the row that
in_row_q selects and adds the row's linear term, saturating twice. The row
select and the saturation tests each steer a whole word, and four buffers and
inverters on the path cost 0.96 to 1.0 ns, one a buf_1 on a 418 um wire:

.. code-block:: text

   5   25.7358    0.1083    0.4444    2.6127 v g_lane[6].u_lane.u_update.in_row_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   2   67.5904    0.3532    0.4049    4.6187 v rebuffer40697/X (sg13g2_buf_1)

Stage 2 in lanes 5 and 12 forms the partial products of the coefficient in the
operand register coef_q. The operand bits of the two worst paths reach 49 and
41 endpoints through three or four levels of mostly buf_1 and inv_1 at fanout
4 to 8, worth 0.95 to 1.19 ns and spanning up to 200 um (590 um for low_q of
lane 5). Before derates the launch registers sit 0.11 to 0.15 ns later than
their capture registers.

Hold at the Fast Corner
-----------------------

The table lists the five worst hold endpoints by 0.1.4 and the four SRAM pins
that lead by 0.1.3. Data is arrival less launch latency, hold the library's.

.. table:: Worst hold endpoints, func, fast_1p32V_m40C (ns)

   ====================================================  ================  =======  =======  ======  =====  ======
   endpoint                                              startpoint        0.1.4    0.1.3    skew    data   hold
   ====================================================  ================  =======  =======  ======  =====  ======
   u_coef.queue_data_q[0][32]                            s_coef_tdata[32]  +0.0438  +0.0827  +0.146  0.145  -0.095
   u_coef.queue_data_q[0][29]                            s_coef_tdata[29]  +0.0523  +0.0896  +0.146  0.153  -0.095
   u_coef.queue_data_q[0][38]                            s_coef_tdata[38]  +0.0553  +0.0930  +0.124  0.135  -0.094
   u_coef.queue_data_q[0][28]                            s_coef_tdata[28]  +0.0558  +0.0939  +0.130  0.143  -0.093
   u_coef.queue_data_q[1][43]                            s_coef_tdata[43]  +0.0576  +0.0942  +0.138  0.153  -0.093
   g_lane[5].u_lane.g_bank[0].u_bank.u_macro/A_ADDR[1]   addr_q[1]         +0.0618  +0.0826  -0.153  0.233  +0.324
   g_lane[13].u_lane.g_bank[0].u_bank.u_macro/A_DIN[29]  din_q[29]         +0.0638  +0.0839  -0.150  0.306  +0.392
   g_lane[13].u_lane.g_bank[0].u_bank.u_macro/A_DIN[17]  din_q[17]         +0.0651  +0.0849  -0.148  0.309  +0.392
   g_lane[10].u_lane.g_bank[0].u_bank.u_macro/A_ADDR[7]  addr_q[7]         +0.0731  +0.0837  -0.075  0.273  +0.311
   ====================================================  ================  =======  =======  ======  =====  ======

The beat queue of the coefficient stream in u_coef (section 7.1) is reached
from s_coef_tdata through three cells. Its clock arrives 0.12 to 0.15 ns after
that of the register the port budget refers to, with no reconvergence credit,
so skew takes the whole data delay. The bank address register (the early
coefficient read of section 6.1, and the writes) and the write data register
feed their SRAM through one or two hold buffers against a hold time of 0.31 to
0.39 ns, which the bank's early clock eases.

Next Steps
----------

- Stage 5. Size up the buf_1 on the 418 um wire, and clone in_row_q, whose
  input keeps 4.50 ns, for its multiplexers. The paths from s5_value_q keep
  0.43 ns, which leaves room for a later clock there.
- Stage 2. Duplicate the coef_q bits for the two partial products and size the
  buffer levels (the input keeps 2.02 ns or more), or delay the clock of
  high_q and low_q, whose paths onward keep 0.43 ns or more.
- Coefficient queue. Add a delay cell on each s_coef_tdata bit, as setup at
  these five endpoints keeps 0.82 ns or more.
- SRAM pins. Repair hold on the routed layout with the 0.1 ns margin that the
  flow applies after the clock tree, as setup at these pins keeps 5.29 ns.

The summary counts each group among the ten or five worst, by 0.1.4 / 0.1.3.

.. table:: Summary

   =============================================  =====  ================  ==============================
   endpoint group                                 count  worst slack (ns)  main limiter
   =============================================  =====  ================  ==============================
   setup, lane 6 stage 5 (s5_value_q)             6 / 8  +0.059 / +0.276   29 cells, word-wide selects
   setup, lanes 5 and 12 stage 2 (high_q, low_q)  4 / 2  +0.047 / +0.321   operand fanout, skew
   hold, coefficient queue (u_coef)               5 / 1  +0.044 / +0.083   late capture clock, short path
   hold, SRAM address and data (lanes)            0 / 4  +0.062 / +0.083   SRAM hold time
   =============================================  =====  ================  ==============================

Not Checked
-----------

Mode shift and the typical corner were not timed. The parasitics are the
sign-off command's nominal extraction scaled by corner, and no extraction or
crosstalk analysis was run. The 41 drivers without parasitics drive no load,
8 of them clock buffers that the tree kept without sinks. Skew before derates
is estimated by dividing the derates out. The final DEF was rewritten from the
same inputs during this work, with equal figures before and after.
