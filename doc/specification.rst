.. ===========================================================================
.. specification.rst - Darbuka-MPC block specification
.. ===========================================================================

===============================
Darbuka-MPC Block Specification
===============================

1. Design
=========

Darbuka-MPC solves, every 100 us control period, one condensed quadratic
program for each of the four axes of a drive controller. Each program has 32
decision variables (16 horizon steps of two inputs) and 32 state constraints.
An inner loop of Nesterov-accelerated projected gradient runs on a prescaled
Hessian, and an outer loop takes projected dual steps on the 32 constraint
multipliers. The block is one level, ``darbuka``, in IHP SG13G2 at 160 MHz.

The host loads the coefficient sets once and then sends one parameter frame
per control period. The block returns one output beat per axis with the first
step's two inputs. Firmware controls the block over APB. The ports, frames,
beats and registers are given in the interface document (*Darbuka-MPC
Interface*).

2. Algorithm
============

2.1 Matrices
------------

For one axis with step size a, the host prescales the problem as the table
below shows. P carries the same factor -a, so q = P p is -a times the cost's
linear term, and G' = -aG\ :sup:`T` is stored apart from G.

.. table:: Prescaled matrices of one axis

   ====  ==========  =======  ====================================
   code  matrix      size     use
   ====  ==========  =======  ====================================
   0     M = I - aH  32 x 32  inner iteration
   1     G           32 x 32  dual update, residual G z - h
   2     G' = -aG^T  32 x 32  fold of the multipliers into f
   3     P           32 x 32  prediction from state and references
   ====  ==========  =======  ====================================

2.2 Passes
----------

The solver works in passes. In a pass every row r forms the dot product
acc_r of its matrix row with a broadcast vector x of 32 elements, and then
updates its row state. The table lists the passes of one axis.

.. table:: Passes

   =======  ======  =============  ===============================================  ================
   pass     matrix  broadcast x    row update                                       collected vector
   =======  ======  =============  ===============================================  ================
   PRED     P       p of the axis  q := N(acc)                                      lambda
   FOLD     G'      lambda         f := S24(q + N(acc))                             z
   INNER    M       y              z+ := clamp(S24(N(acc) + f), lb, ub),            y+, or z+ in the
                                   y+ := S24(z+ + (beta x D) >> 8), z := z+         last inner pass
   GPASS    G       z              r := S18((N(acc) >> 6) - h),                     lambda+
                                   lambda+ := max(0, S24(lambda + (rho x r) >> 8))
   STORE_Z  none    none           none                                             z
   STORE_L  none    none           none                                             lambda
   =======  ======  =============  ===============================================  ================

Each pass broadcasts the vector that the pass before it collected, so the
collected vector is chosen by the pass that follows (design review DR-1). In
the INNER row update D = S18((z+ - z) >> 6), and y is never stored.

For each axis the sequencer runs:

#. LOAD: bounds, offsets and the warm start into the row state (64 cycles).
#. PRED, then FOLD.
#. Up to four outer iterations, each of ten INNER passes and one GPASS.
   After a GPASS that is not the fourth, a FOLD follows.
#. STORE_Z and STORE_L into the solution bank, then one output beat.

After each GPASS the residual flag is the OR over all rows of r > TOL. With
early exit enabled and the flag clear, the axis ends its outer loop. The FOLD
that follows a GPASS starts before that decision, and on an early exit it runs
to its end without changing any row state. An axis that runs all four outer
iterations with the flag still set after the fourth GPASS is *exhausted with a
violated constraint*.

The requirement of 40 inner iterations and four dual updates is read as 40
inner iterations in total for each axis, because 160 for each axis cannot fit
the period at any lane count.

2.3 Warm start
--------------

LOAD reads the axis's stored solution shifted by one horizon step:
z0[j] = z[j+2] for j < 30 and z0[j] = z[j] for j = 30 and 31, and the same for
lambda. An axis with no valid stored solution starts from zero. The solution
valid flag of an axis is cleared by reset and by the first beat of a
coefficient set for that axis, and set when STORE_L of that axis ends.

3. Number Formats
=================

All values are two's complement. The formats below are exact, and the
reference model follows them bit for bit.

.. table:: Formats

   =================================  ====  =============  ===================
   quantity                           bits  fraction bits  note
   =================================  ====  =============  ===================
   matrix coefficient                 16    14             range [-2, 2)
   p element                          16    12             sign-extended to 18
   lb, ub, h, TOL                     16    12
   beta, rho                          16    14
   broadcast and stored vector        18    12
   product                            34    26
   accumulator                        40    26
   row state z, lambda, q, f; result  24    18
   =================================  ====  =============  ===================

The operators used in section 2.2 are defined as follows.

.. table:: Operators

   ==============  ===============================================================
   operator        definition
   ==============  ===============================================================
   N(acc)          S24(acc >> 8)
   S24(v), S18(v)  saturate v to the signed 24-bit or 18-bit range
   v >> k          arithmetic shift right (floor)
   clamp(v,lb,ub)  lb and ub shifted left by 6; ub is applied first, then lb
   narrowing       result >> 6 in the vector register file (truncation, bits 23:6);
                   round-half-even with saturation from revision C
   ==============  ===============================================================

The sum S24(N(acc) + f) is formed in 25 bits and then saturated. The products
beta x D and rho x r are 34 bits wide, and their shifted value is added to the
24-bit term in 35 bits before saturation. The warm start and the LOAD of z0 and
lambda0 shift the stored 18-bit values left by 6.

The six fraction bits that narrowing drops stay live from the update unit's
sum through the lane result register and the collection bus to the vector
register file's input register. Synthesis keeps them, because the rounding of
revision C reads them and could not rebuild them within its cell budget
(DR-3).

From revision C the vector register file narrows each 24-bit result by
round-half-even with saturation. Bits 23:6 are kept, and one is added when
bit 5 is set and any of bits 4:0 or bit 6 is set. A kept value of 0x1FFFF is
never incremented, so results from 0x7FFFE0 to 0x7FFFFF narrow to 0x1FFFF
instead of wrapping to 0x20000 (DR-4), and a negative result cannot overflow
when it is rounded up. The rounding applies to every collected vector, and so
to the broadcast of the next pass and to the stored z and lambda. The p
elements, the LOAD data and the zero source of the broadcast register are not
rounded. The rounding is formed within stage 10 (section 6.1), so a pass stays
at 41 cycles at 16 lanes.

4. Units
========

Each unit is one module in one file. Instance names are fixed, because the
floorplan, scan and ECO scripts find cells by them.

.. table:: Units

   =====================  =============================  ==========================================================================
   module                 instance                       contents
   =====================  =============================  ==========================================================================
   ``darbuka``            top                            units, lane array, spine wiring
   ``mpc_lane``           ``g_lane[i].u_lane``           coefficient banks, read register, two multiply-accumulate units, row state
   ``mpc_update``         ``g_lane[i].u_lane.u_update``  narrowing of the accumulators, linear term, clamp, momentum, dual step
   ``mpc_vrf``            ``u_vrf``                      p store (4 x 32 x 16), collection, narrowing, broadcast
   ``mpc_seq``            ``u_seq``                      axes, passes, iterations, warm start, early exit, solution store
   ``mpc_param_bank``     ``u_param``                    256x48 bank of {lb, ub, h}, double buffered
   ``mpc_solution_bank``  ``u_solution``                 256x32 bank of z and lambda for four axes
   ``mpc_coef_load``      ``u_coef``                     coefficient stream into the 16 banks
   ``mpc_param_in``       ``u_param_in``                 parameter stream into the p store and parameter bank
   ``mpc_sol_out``        ``u_sol_out``                  output beat register
   ``mpc_apb``            ``u_apb``                      APB slave, pclk domain
   ``mpc_regs``           ``u_regs``                     registers, clk domain
   ``mpc_sram_256x64``    in each lane                   RM_IHPSG13_1P_256x64_c2_bm_bist
   ``mpc_sram_256x48``    in ``u_param``                 RM_IHPSG13_1P_256x48_c2_bm_bist
   ``mpc_sram_256x32``    in ``u_solution``              RM_IHPSG13_1P_256x32_c2_bm_bist
   ``mpc_clock_gate``     where registers load rarely    sg13g2_slgcp_1
   ``mpc_sync``           at each crossing               two-flop synchronizer
   ``mpc_reset_sync``     one per reset and clock        asynchronous assert, synchronous release
   =====================  =============================  ==========================================================================

4.1 Unit Connections
--------------------

The table lists the signals between the interface units and the solver core.
All are in the clk domain unless stated, active high, and driven from a
register unless the note says otherwise.

.. table:: Signals between units

   ==============================================================  ================  ==========  ==========  =========================================================================================================
   signal                                                          width             from        to          meaning
   ==============================================================  ================  ==========  ==========  =========================================================================================================
   write_slot                                                      1                 u_seq       u_coef      a write issued now reaches the banks in a cycle without a read
   solve_axis_valid, solve_axis                                    1, 2              u_seq       u_coef      an axis is being solved, from its start to its output beat
   coef_we, coef_bank, coef_addr, coef_wdata                       1, 4, 8, 64       u_coef      lanes       bank write, issued only with write_slot; each lane registers it once and writes its bank on the next edge
   coef_valid                                                      4                 u_coef      u_seq       coefficient valid flags
   coef_set_start                                                  4                 u_coef      u_seq       one-cycle pulse: first beat of a set for that axis
   p_we, p_axis, p_word, p_wdata                                   1, 2, 3, 64       u_param_in  u_vrf       p store write of four elements
   bound_we, bound_addr, bound_wdata                               1, 8, 48          u_param_in  u_param     parameter bank write, {buffer, axis, index}
   frame_valid, frame_buffer                                       1, 1              u_param_in  u_seq       a whole frame is pending, and its bound buffer
   frame_take                                                      1                 u_seq       u_param_in  one-cycle pulse: the solve of the pending frame starts
   p_release                                                       1                 u_seq       u_param_in  one-cycle pulse: axis 3 finished PRED or was skipped
   out_we, out_data, out_last                                      1, 48, 1          u_seq       u_sol_out   write of an output beat, only while out_full is low
   out_we, out_data[39], out_data[37:36]                           1, 1, 2           u_seq       u_regs      revision B on: beat write, its VIOLATED bit and axis, which set AXIS_FLAGS
   out_full                                                        1                 u_sol_out   u_seq       the output register holds a beat not yet taken
   ctrl_run, ctrl_early_exit, tol, beta, rho                       1, 1, 16, 64, 64  u_regs      u_seq       register fields; beta and rho hold axis n in bits 16n+15:16n
   ctrl_coef_en, ctrl_coef_axis                                    1, 2              u_regs      u_coef
   busy, axis, sol_valid, solves                                   1, 2, 4, 16       u_seq       u_regs      status
   frame_pending, coef_loading                                     1, 1              interface   u_regs      status
   err_frame_short, err_frame_long, err_coef_short, err_coef_long  1 each            interface   u_regs      one-cycle pulses that set ERROR bits
   sol_rd_req, sol_rd_addr                                         1, 8              u_regs      u_seq       SOLUTION read request, held until acknowledged
   sol_rd_ack, sol_rd_data                                         1, 18             u_seq       u_regs      one-cycle pulse with the word read
   apb_req                                                         1                 u_apb       u_regs      pclk register, synchronized in u_regs
   apb_addr, apb_write, apb_wdata                                  12, 1, 32         u_apb       u_regs      pclk registers without reset, stable while apb_req is high
   apb_ack                                                         1                 u_regs      u_apb       clk register, synchronized in u_apb
   apb_rdata                                                       32                u_regs      u_apb       clk register, stable while apb_ack is high
   ==============================================================  ================  ==========  ==========  =========================================================================================================


The lane count is the parameter ``LANES`` of ``darbuka``: 16, or 8 as the only
other legal value. It is 16. At the first synthesis the block had 127,143
logic cells at 16 lanes and 82,664 at 8 (buffers and tie cells aside, 130,949
and 85,309 in all), so 16 lanes lie 22,143 cells above the planned 105,000 and
8 lanes 22,336 below it. There are always 16 coefficient banks. With 8 lanes a
lane owns four rows and two banks, and its two multiply-accumulate units serve
the two banks in alternate cycles. Throughput follows ``LANES``.

The requirements plan about 105,000 cells. The block synthesizes to 134,718
cells at RTL freeze, and the limits cap it at 210,000, twice the planned size,
because synthesis settings alone move the count by half.

Lane i owns rows 2i and 2i+1 at 16 lanes, and rows 4i to 4i+3 at 8 lanes.
Bank b always holds rows 2b and 2b+1.

5. Memories
===========

The block holds 18 single-port IHP SRAM macros. Sizes are from the kit's LEF.

.. table:: Memories

   ===========  ===============================  =====  ===============  ==========  =========================================================
   bank         macro                            count  size (um)        area (mm2)  word map
   ===========  ===============================  =====  ===============  ==========  =========================================================
   coefficient  RM_IHPSG13_1P_256x64_c2_bm_bist  16     784.48 x 118.78  0.0932      address {axis[1:0], matrix[1:0], pair[3:0]}
   parameter    RM_IHPSG13_1P_256x48_c2_bm_bist  1      596.48 x 118.78  0.0709      address {buffer, axis[1:0], index[4:0]}, word {h, ub, lb}
   solution     RM_IHPSG13_1P_256x32_c2_bm_bist  1      416.64 x 118.78  0.0495      address {axis[1:0], kind, index[4:0]}, bits 17:0
   ===========  ===============================  =====  ===============  ==========  =========================================================

The macros total 1.611 mm2. A coefficient word holds columns 2k and 2k+1 of
the bank's two rows: bits 15:0 row 0 column 2k, 31:16 row 0 column 2k+1,
47:32 row 1 column 2k, 63:48 row 1 column 2k+1. Each bank is exactly full.
In the solution bank, kind 0 is z and kind 1 is lambda. In the parameter bank
lb is bits 15:0, ub 31:16 and h 47:32.

The BIST ports are tied inactive, the bit masks tied to write every bit, and
A_DLY tied to 1 as the macro datasheet requires. The macro's output holds the
last word read until the next read.

The macro read is the binding path. Clock to A_DOUT is 5.15 to 5.45 ns at the
slow corner. Each bank's read register sits at its A_DOUT pins, with no logic
between them, and each bank's clock pin is scheduled at least 0.3 ns ahead of
its read register by useful skew. The address and data into a bank have
nanoseconds to spare, so the early clock costs nothing there.

6. Pipeline
===========

6.1 Lane loop
-------------

All lanes run in lockstep on one broadcast element a cycle (at 8 lanes, one
element every two cycles). The loop runs from the broadcast of the last
element of one pass to the broadcast of the first element of the next. Each
stage is one clock.

.. table:: Loop stages at 16 lanes

   =====  ==================================================  ===========
   stage  operation                                           where
   =====  ==================================================  ===========
   0      element 31 in the broadcast register                spine hub
   1      element in the lane broadcast register,             lane
          coefficient in the operand register
   2, 3   multiply, two stages                                lane
   4      accumulate (40 bits)                                lane
   5      narrow to 24 bits, add linear term (row 0)          update unit
   6      clamp and difference (row 0); row 1 enters stage 5  update unit
   7, 8   beta or rho multiply, add, lane result register     update unit
   9      collection into the VRF input register              spine
   10     narrowing, broadcast register (element 0)           VRF
   =====  ==================================================  ===========

A pass is therefore 32 + 9 = 41 cycles at 16 lanes. The coefficient read is
not data-dependent, so it is issued early: the word of columns 2k and 2k+1 is
read two cycles before element 2k reaches the lane, and the read register and
column select meet the broadcast element at stage 1. The distance from the
last coefficient read of one pass to the first read of the next is 11 cycles,
within the 13 allowed. An assertion in the sequencer holds it.

Collection runs in row order, one result a cycle, and element j of a pass is
collected at stage 9 of row j. Row j is the broadcast element j of the next
pass, so no working-vector store is needed while passes run back to back.
A lane's results wait in its lane result registers, one for each row it owns,
until their turn.

At 8 lanes every element is broadcast for two cycles, each bank is read every
fourth cycle, the second bank one cycle after the first, and collection takes
one result every two cycles. A pass is 64 + 10 = 74 cycles.

6.2 Control period
------------------

One axis takes a fixed overhead plus one pass length for each pass. With all
four outer iterations an axis runs 51 passes: PRED, FOLD, 40 INNER, 4 GPASS, 3
FOLD and the two store passes. With an early exit after the first GPASS it
runs 16: PRED, FOLD, 10 INNER, GPASS, the abandoned FOLD and the two store
passes. The testbench measures the pass length as the difference of the axis
times of those two cases divided by 35.

.. table:: Control period budget

   =====  ===========  ===========  =============  =============  ===========  ==========
   lanes  pass cycles  axis cycles  axis overhead  period cycles  period (us)  limit (us)
   =====  ===========  ===========  =============  =============  ===========  ==========
   16     41           2,197        42             8,786          54.9         100
   8      74           3,912        74             15,646         97.8         100
   =====  ===========  ===========  =============  =============  ===========  ==========

The axis cycles are those of a full axis of 51 passes. They count the clk
edges from T (*Darbuka-MPC Interface*, section 2) to the edge of the axis's
output beat, both included, and the overhead is what remains after LOAD and
the 51 passes. The period is that of frames queued back to back, and it
includes 160 cycles of parameter intake (section 7.2). The figures come from
simulation of the RTL at each lane count. At 8 lanes the period leaves only
about 350 cycles (2%) of margin.

7. Data Flow
============

7.1 Coefficient load
--------------------

Coefficient sets arrive one axis at a time, 1,024 beats bank-major
(*Darbuka-MPC Interface*, section 2). The loader writes the beats into their
banks in order through a two-entry write queue, in cycles in which the lanes
do not read the banks. Beats for the axis being solved are held off at the
port. A write of that axis already waiting in the queue moves into one of two
held entries, so that the beats of other axes behind it go on at the same
rate. Held writes stay out of the banks until the solve of their axis has
ended, at the edge at which m_sol_tvalid rises with that axis's beat, and are
then written ahead of the queue. A queued beat never passes a held write of
its own axis.

A first beat drops every write of its axis that is still waiting, queued or
held, because the new set replaces those words and the cancelled valid mark
keeps the axis from being solved on them. A dropped write leaves the queue
or the held entries in the next cycle without a write slot. The queue holds
two writes, and s_coef_tready falls for the axis being solved at T + 1, so
at most two writes of that axis are waiting when its solve starts. After
that the port takes only first beats of that axis, each after COEF_AXIS has
been written to it (the last two rows of the first-beat table), and each
drops the writes before it. The two held entries therefore always have room
for a waiting write of the axis being solved, however often COEF_AXIS
returns to it, and sets of other axes go on at the same rate.

Each axis has a coefficient valid flag, cleared by the first beat of its set
and set when the write of its last beat reaches the bank, if TLAST arrived on
exactly beat 1,024 (*Darbuka-MPC Interface*, section 2). The sequencer skips
an axis whose flag is clear at the axis start and reports it in the output
status, so no solve mixes two sets (DR-7).

7.2 Parameter intake
--------------------

A parameter frame is 128 beats. The p beats are written into the p store of
the vector register file, and the bound beats into the parameter bank. The
parameter bank takes one 48-bit entry a cycle and three beats carry four
entries, so s_param_tready is low one cycle in four during bound beats.

A frame counts only when TLAST arrives on exactly beat 128. After such a
frame, s_param_tready stays low until axis 3 of that frame has finished its
PRED pass or has been skipped, so a new frame can never overwrite p or bounds
that a solve still needs. A frame with TLAST early is dropped at its TLAST, and
one without TLAST on beat 128 is dropped through its TLAST. Both set an error
flag. A dropped frame may have written p and bound entries, and these are
rewritten by the next whole frame before any solve reads them.

7.3 Solve
---------

At an axis start the sequencer first marks the axis as being solved, which
holds off its coefficient beats, and samples the axis's coefficient valid flag
two cycles later, after any beat already taken has cleared it. A set can
therefore never change under a solve (third review, R3-1).

A solve starts when a whole frame is pending and RUN is set. It runs axes 0 to
3 in order, each with the beta, rho, TOL and early exit setting latched at its
start. After STORE_L the output beat is written into the output register; if
the previous beat has not been taken, the sequencer waits.

8. Clocks and Resets
====================

8.1 Clocks
----------

The table gives the clocks in each mode.

.. table:: Clocks

   =====  ====  ===================================  ==============
   clock  port  func                                 shift
   =====  ====  ===================================  ==============
   clk    clk   6.25 ns (160 MHz)                    40 ns (25 MHz)
   pclk   pclk  20 ns (50 MHz), asynchronous to clk  40 ns (25 MHz)
   =====  ====  ===================================  ==============

pclk may stop between APB transfers.

Uncertainty is 190 ps for setup and 50 ps for hold in both modes, with 5% OCV.
Setup is closed at slow_1p08V_125C, hold at the slow and fast corners. The
block is one level with no hardened partition, so it is timed flat, and no
timing across a hierarchy applies.

The clock trees are held to the targets below at the slow corner. Insertion
delay and skew count the late arrival at the clock pins of the registers, with
the SRAMs left out. The chip's tree balances against the insertion delay.
Each SRAM's clock pin is scheduled early, and must arrive ahead of the earliest
of its read registers by at least the lead given (section 5).

.. table:: Clock tree targets

   =====  ====================  ============  ==============
   clock  insertion delay (ns)  skew (ns)     SRAM lead (ns)
   =====  ====================  ============  ==============
   clk    at most 2.60          at most 0.35  at least 0.30
   pclk   at most 1.20          at most 0.15  none
   =====  ====================  ============  ==============

8.2 Crossings
-------------

Registers live in the clk domain. The pclk domain holds only the APB slave.
An access crosses as a four-phase request and acknowledge, each through a
two-flop synchronizer. Address, write data and the write flag are held in
pclk registers without reset, loaded only when a new request is raised, so
they are stable while the request is high. Read data is held in a clk register
while the acknowledge is high. A new request is raised only after the previous
acknowledge has been seen low.

The clk side remembers a request that falls before it is acknowledged (presetn
in mid-access) and drops it, so late read data never answers a later access.
The read data register has no reset, so rst_n cannot change it under an
acknowledge that pclk is already sampling.

The clk domain's reset state reaches pclk through its own reset synchronizer
(asserted at once, released after two pclk edges) and then through a two-flop
synchronizer, so the APB logic sees it as a clean pclk signal. While that
signal is set, an access completes with PSLVERR high and PRDATA zero, and a
request already raised is dropped.

8.3 Resets
----------

Each reset is asserted asynchronously and released synchronously to its
clock. The table states what each reset alone does and its minimum length.

.. table:: Resets

   =======  =============================================================  ========================
   reset    alone                                                          minimum low time
   =======  =============================================================  ========================
   rst_n    clears every clk register: the registers to their reset        4 pclk periods and 4 clk
            values, the sequencer, the stream interfaces, the coefficient  periods (80 ns in func)
            and solution valid flags, a pending frame and the output
            register. SRAM contents are kept. s_coef_tready,
            s_param_tready and m_sol_tvalid are low from assertion until
            2 clk edges after release. The APB returns PSLVERR for clk
            registers from at most 3 pclk edges after assertion until
            4 to 5 pclk edges after release.
   presetn  clears the APB slave. pready is low while presetn is low. A    4 pclk periods and 4 clk
            write already seen by the clk domain completes whole. No new   periods (80 ns in func)
            request is raised until the old acknowledge has fallen.
   =======  =============================================================  ========================

A transfer on a stream during reset is not accepted. After rst_n, the first
beat on either input stream is taken as beat 1 of a frame or set, and a frame
cut by the reset is dropped at its TLAST (section 7.2).

8.4 Modes
---------

In shift mode scan_en is 1 and both clocks run at 25 MHz. Scan replaces every
flop but those of the synchronizers with a scan flop. The 19 clk-domain chains
are balanced and stitched by location, and chain 19 holds the pclk domain.
Clock gates take scan_en on their test enable.

9. Floorplan
============

The core is a rectangle of about 1.6:1 with its long edge north, sized at 56%
utilization of standard cells and macros. The outline is fixed at RTL freeze
from the measured cell area.

The coefficient banks stand in two columns, lanes 0 to 7 flush with the west
core edge and lanes 8 to 15 flush with the east edge. In each column the
banks are in facing pairs: the lower bank is flipped (MX, or R180 in the east
column) so that its pins face up, the upper one is R0 (MY in the east) with its
pins facing down, and the two lanes' logic fills the channel between them and
extends toward the spine. Between the columns lies the spine, with the
broadcast and collection hub and the sequencer at its centre, the stream
interfaces under the north pins, and the parameter and solution banks at its
south end, flipped so their pins face north. The register file sits near the
west channel that carries the APB pins.

9.1 RTL Freeze
--------------

The RTL is frozen at the commit that states this section. At freeze the
synthesized cells cover 2,014,081 um2 (134,718 cells, 18,506 flops) and the
18 macros 1,611,227 um2. At 56% utilization and 1.6:1 the outline is fixed as
below, and the die stays under 7 mm2. The outline is committed as
``flow/outline.mk``, written by ``flow/floorplan.py``, and the flow reads it
as it stands, so that no later synthesis moves it. The specification's limits
hold the die area to this outline. From freeze on, an RTL change needs a
reason from a report, a review or a failing test.

.. table:: Frozen outline

   ====  ==========  ===========  ==========
   item  width (um)  height (um)  area (mm2)
   ====  ==========  ===========  ==========
   die   3,233.76    2,029.86     6.564
   core  3,218.40    2,014.74     6.484
   ====  ==========  ===========  ==========

9.2 Netlist Freeze
------------------

The netlist is frozen at commit 9b1fd7c, whose ``make`` rebuilds the frozen
database, revision A of section 11.1. Its whole sign-off (run r12) passed in
modes func and shift at the slow, typical and fast corners, at the frozen
outline. From then on the frozen RTL, constraints and flow scripts stay as
they are, and each ECO is a script on that database. The table gives the
frozen database's figures.

.. table:: Netlist freeze, run r12

   =====================  ==============================================
   figure                 value
   =====================  ==============================================
   synthesized cells      134,718, of which 18,506 flops
   cell area              2.471 mm2 (placed, fill left out)
   die                    3,233.76 x 2,029.86 um, 6.564 mm2
   func, setup / hold     slow +0.276 / +0.132 ns, typical +1.382 /
                          +0.107 ns, fast +1.916 / +0.083 ns
   shift, setup / hold    slow +0.714 / +0.132 ns, typical +3.039 /
                          +0.107 ns, fast +4.289 / +0.083 ns
   static IR drop         0.10% VDD, 0.13% VSS
   narrowing stage slack  4.823 ns (slow corner, routed)
   =====================  ==============================================

9.3 Pins
--------

All three streams stand on the north edge, west to east in the order
coefficient, parameter, solution, each bus least significant bit first. APB,
clocks, resets and scan stand on the west edge where a channel reaches it.

10. Power Grid and Routing
==========================

Signals and clocks route on Metal2 to Metal5 (Metal1 carries only the cells'
own shapes and the rails). The grid uses Metal5 and TopMetal1 besides the
Metal1 rails of the rows, and TopMetal2 is left to the chip.

TopMetal1 stripes 2.2 um wide run north to south in VDD and VSS pairs at a
pitch of 75.6 um (20 rows), and are the block's supply pins. Each Metal1 rail
is joined to every TopMetal1 stripe of its net that crosses it by one stacked
via, Via1 to TopVia1. Over the SRAMs, Metal5 straps 1.6 um wide, every
10.08 um of each net, cross the macros' Metal4 supply pins (VDD!, VDDARRAY!
and VSS!, which run upright only along part of each macro) and join the
TopMetal1 stripes above them. Static IR drop is within 3% on VDD and on VSS
at the workload's power.

The core has no Metal5 stripes. The figures below, from the r10 layout and
the trial r11, decided it. Metal5 stripes beside the rails' stacks could not
be built (the grid generator left 59 bands of VDD rails without a path to
TopMetal1), and the rails cannot join Metal5 stripes, which run the same way,
without a via row that cuts every vertical track below them.

.. table:: Grid figures

   ===============================  ==================================
   figure                           value
   ===============================  ==================================
   static IR drop                   0.10% VDD, 0.13% VSS
   global-route usage Metal4        31.95%, no overflow
   global-route usage Metal5        24.17%, no overflow
   rail to TopMetal1 stacks         16,849
   stack blockage on Metal2-Metal4  0.25% of the core a layer
   stack blockage on Metal5         0.35% of the core
   Metal2 and Metal4 tracks cut     5.8% of the vertical tracks
   ===============================  ==================================

11. ECO Provisions
==================

Both planned ECOs touch only the spine. The 24-bit collection path is kept
whole (section 3). Placement near the narrowing stage and the register file
keeps at least 30% free area. It is measured on the final layout as the free
share of the rows within 20 um of the registers of each (``u_vrf.collect_q``,
``u_vrf.src_q`` and ``u_vrf.bcast_q`` for the narrowing stage, and every
register of ``u_regs``), fill cells counted as free. The clock tree leaves that serve the narrowing
stage, ``u_regs`` and ``u_seq`` carry at most 6 sinks each, and their free slots
are recorded at netlist freeze. An ECO's flops take these slots, so the same
leaves of revisions B to E may carry up to the fanout limit of 8. The register map reserves the address of the
per-axis flag register.

The narrowing stage must keep at least 2.0 ns of setup slack on the routed
database at the slow corner with OCV at netlist freeze, so that a rounding
stage (round bit, saturation guard and 18-bit increment) fits without moving
the loop. At freeze it keeps 4.823 ns. Synthesis of revision C maps the
increment as a ripple chain, because the path has slack, so the grafted
rounding costs about 3.8 ns rather than the 1.7 ns of a lookahead increment.
The reserve absorbs it: revision C's narrowing stage keeps 1.024 ns (run
r28), and its own check holds that stage to positive slack, while revision B
keeps the 2.0 ns bound.

11.1 Revisions
--------------

Two ECOs follow netlist freeze. ECO 2 (the per-axis flags) is needed by the
next stepping's firmware in any case, while ECO 1 (rounding of the narrowing)
waits for the customer's approval. ECO 2 is therefore applied first, on the
frozen database, and ECO 1 on ECO 2's routed database, so that either answer
has a signed-off revision: revision C if the rounding is approved, revision B
if it is not.

The approval has no date. If it comes after the chip's base layers are
committed, the rounding can only follow as a change of metal and via layers,
and a block without spare cells would need new base masks. Revision D is
therefore revision B with islands of spare cells (section 11.4), and revision
E is ECO 1 made on D's spare cells in metal and via layers alone (section
11.5). D and E share their base layers, so the chip can commit D's base
layers and still take either function. The table lists the revisions.

.. table:: Revisions

   ========  ==========================================  ====================  ==========================
   revision  contents                                    start database        sign-off configuration
   ========  ==========================================  ====================  ==========================
   A         netlist freeze                              built by make         ``signoff/darbuka.toml``
   B         A with ECO 2, AXIS_FLAGS                    A's final database    ``signoff/darbuka_b.toml``
   C         B with ECO 1, round-half-even narrowing     B's final database    ``signoff/darbuka_c.toml``
   D         B with spare cells (base layers change)     B's final database    ``signoff/darbuka_d.toml``
   E         D with ECO 1 on spare cells (metal only)    D's final database    ``signoff/darbuka_e.toml``
   ========  ==========================================  ====================  ==========================

The frozen RTL, constraints and scripts stay as they are, so that make
rebuilds revision A. Each ECO keeps its RTL and test changes as patches in
``eco/``, which make applies to a copy of the sources. The copy is
synthesized with the frozen settings, the fan-in cones of the changed and new
registers are copied from that netlist into the start database, and cells
that no longer drive anything are removed. The new cells are legalized with
every other cell locked, and only the changed nets are routed again.
Placement, macros, pins, grid and clock tree stay frozen, and each ECO adds or
moves at most 400 cells. New flops are scan flops on a clock leaf with a free
slot and in the scan chain of their neighbourhood.

11.2 Frozen Items
-----------------

Sign-off compares the final layout of each revision with its start database.
Its frozen check fails on any change to the kept items and to any wire, via or
fill on the grid-only layers, apart from the cells that the revision's
configuration lists with a reason (new flops and the cells that the ECO
removed, and in revision D the spare cells). Revision E also keeps the base
layers: the same cells in the same places, fill included, against revision
D. The Metal1 rails, the Metal5 straps and fill and the Via1 to Via4
cuts of the grid share their layers with signal wiring that an ECO reroutes,
so no sign-off item covers them. The project's own comparison of the VDD and
VSS special wiring with the start database stands in for them. It fails on
any added, removed or changed wire, via or via definition, and on a file,
section, net or line that it cannot read. The table lists the frozen items.

.. table:: Frozen items

   ==================================  ==============================================  ================================
   item                                unchanged                                       compared by
   ==================================  ==============================================  ================================
   ports                               top-level ports                                 sign-off, frozen ``ports``
   clock tree                          cells, places and sinks                         sign-off, frozen ``clock_tree``
   placement                           no start cell moved or removed                  sign-off, frozen ``placement``
   pins, pin order                     pin shapes, edge and order                      sign-off, frozen ``pins``,
                                                                                       ``pin_order``
   outline                             die and core                                    sign-off, frozen ``outline``
   base layers (revision E)            every cell and fill cell, master and place      sign-off, frozen ``base_layers``
   TopMetal1, TopVia1                  every wire, via and fill (stripes, supply       sign-off, frozen ``layers``
                                       pins, Metal5 to TopMetal1 vias)
   Metal1 rails, Metal5 straps and     every special wire and via of VDD and VSS       ``make eco-b-grid`` to
   fill, Via1 to Via4                                                                  ``eco-e-grid``
   ==================================  ==============================================  ================================

The netlist and the logic are not kept, because a functional ECO changes
both. Instead, each revision's layout netlist is proved equal to its patched
RTL, by the sign-off equivalence checks and with scan held off by
``make eco-b-equiv`` to ``eco-e-equiv``. Revision D is proved equal to
revision B's RTL and revision E to revision C's.

11.3 ECO Timing
---------------

An ECO times its new paths, and the paths through start nets that gain or
lose a pin, at four corners: the sign-off corners slow_1p08V_125C and
fast_1p32V_m40C with the platform's cell library (revision 0.1.3), which
sign-off reads, and the same corners with the kit's own revision 0.1.4. After
detailed routing each corner reads the parasitics of its own RC corner (max RC
at slow, min RC at fast), extracted as the hand-off SPEF files are, which
equal sign-off's extraction net for net. Every path must meet the target in
the table below.

.. table:: ECO slack targets (ns)

   ===========================  =====================  ======  ======
   check                        base                   guard   target
   ===========================  =====================  ======  ======
   setup, slow, 0.1.3           revision A's worst     0.045   0.321
                                setup, +0.276
   hold, fast, 0.1.3            revision A's worst     0.005   0.088
                                hold, +0.083
   setup and hold, every other  0                      0.045,  0.045,
   check, both libraries                               0.005   0.005
   ===========================  =====================  ======  ======

Revision A's figures are the worst of mode func in release run r16, so that
an ECO that meets its targets leaves each revision at least revision A's func
figures in both modes. For revisions B and C the
guard is the largest amount by which the ECO read one of its ten worst paths
better than sign-off read the same layout in the first trial of revision B
(run r17), rounded up to 5 ps. Since each round is extracted as sign-off
extracts the final layout, the ECO's readings of revisions B and C in release
run r18 agreed with sign-off's within 2.8 ps for setup and 0.2 ps for hold.
Revisions D and E therefore take guards of 0.003 ns for setup and 0.001 ns
for hold, and run r22 measured D's own agreement on sign-off's worst path of
each endpoint of its readings at 0.9 ps setup and 0.04 ps hold, and their setup target at the slow corner is 0.279 ns and their hold
target at the fast corner 0.084 ns. Revision E cannot add a cell, so a path
short of its target fails its run instead of being mended.

A path short of its target is mended in this order. A start net on the path
that carries new loads as well is split by a buffer placed at its driver,
which then drives the new loads alone, so that the start path sees one small
input again. New cells on the path get the next larger drive, and a new end
driver without one gets a buffer beside it. A hold miss gets a delay cell
ahead of its end pin. Start cells are never changed or moved. The ECO mends
once on global routes and up to three times after detailed routing, and it
stops with an error if any new or touched path is left with negative slack.

11.4 Spare Cells
----------------

Spare cells let a change of function follow after the base layers of the
chip are committed: a gate that is already placed, powered and tied off can
be given a function by a change of metal and via layers alone. Revision D
places islands of spare cells in the free sites of revision B's routed
database. The script (``flow/spares.tcl``) finds the free sites as the runs of
fill cells in each row, takes the fill off the sites that it uses and moves
no start cell. The cell types are those that ECO 1 and ECO 2 used, with
inverters, NAND, NOR, AOI, OAI, XOR and XNOR gates, two-input multiplexers, an
eight-drive buffer for a long wire, and scan flops with reset.

Three kinds of island are placed. Standard islands stand on a square grid of
430 um over the core, where a free site lies within 48 um of the grid point.
Dense islands stand at the two regions where the known changes lie: the
narrowing stage of ``u_vrf`` (registers ``collect_q``, ``bcast_q`` and
``src_q``) and the register file ``u_regs`` with the APB read path. They take
the points of a finer grid (40 um at the narrowing stage, 80 um at the
register file) that lie within 20 um and 40 um of one of the region's
registers. An island's cells take the free sites nearest its centre, within
24 um in each direction. The table gives the contents of one island. A count
a/b puts a cells into every b-th island of the kind.

.. table:: Island contents (cells per island)

   ================  ========  =========  =============
   cell type         standard  narrowing  register file
   ================  ========  =========  =============
   sdfrbpq_1         1                    1
   buf_8             1
   buf_4             1         1/4        1/2
   buf_2             1         2          1
   inv_1, inv_2      1, 1      1/4, -     2, 1/4
   nand2_1, nand2_2  1, 1      2, -       2, 1/4
   nor2_1, nor2_2    1, 1      1/3, -     3, 1/4
   nand2b_1          -         1/2        1/2
   nor2b_1, nor2b_2  -         2, 1/4     1, 1/4
   nand3_1           1         1/2        1
   nand3b_1          -         1/4        1/3
   nand4_1           -         1          1/2
   nor3_1            -         1/2        1/2
   nor4_2            -         -          1/4
   and2_1, and2_2    -, 1      1/4, -     2, 1/4
   and3_2            -         1/4        1/4
   and4_2            -         -          1/4
   or4_1             -         1/2        1/4
   a21oi_1, a21oi_2  1, -      1/2, -     1, 1/4
   o21ai_1           1         5          1
   a22oi_1           1         4          5
   a221oi_1          -         1/4        1
   xor2_1            1         3
   xnor2_1           1         2
   mux2_1            1
   ================  ========  =========  =============

Every spare input is tied low, and a spare flop's reset high so that the flop
shifts, through tie cells that the island shares, each driving at most eight
inputs. Spare outputs are left open. A spare flop joins a leaf of the core
clock ahead of any clock gate, within 80 um, that keeps at most eight sinks
with the spare flop (the fanout limit), serves no register of ``u_regs``
(whose free slots are kept for a change that adds flops) and whose sinks' paths keep at least 0.5 ns of setup and 0.15 ns
of hold slack, so that the added load does not move a critical path. It is
spliced into the scan chain ahead of the nearest scan flop on the same leaf
whose scan-in net is driven with 0.5 ns of setup slack, because that net,
often a functional output, takes the spare flop's scan input as a further
load. It takes that flop's scan enable or the nearest one with a free slot. A flop
with no such leaf is left out. The scan shift simulation takes the chain
lengths from the layout, so it covers the spare flops.

The dense islands are sized from the two changes mapped onto the spare types
as plain ECOs (``make spare-reach``): on the layout of run r31 ECO 1 needs
90 gates at the narrowing stage and ECO 2 120 at the register file. Each type must be found at least
twice over within a distance that a wire's delay at the slow corner allows. At
the slow corner the spares drive with 4.5 to 9.4 kohm (the slope of their
Liberty delay tables) into 0.173 fF of wire per um, so each um of added wire
costs 0.8 to 1.6 ps. Revision C's longest rounding path has 19 levels and the
sign-off slack that section 11 gives. To keep revision A's setup margin of
release 1.2, +0.276 ns, with room for the ECO's guard, each level may take
about 36 ps of added wire, or 40 um at 0.9 ps per um. The reach at the
narrowing stage is therefore 40 um from one of its registers. ECO 2's deepest
new path has about six levels and kept +0.45 ns in revision B, so each level
may take about 75 ps, and the reach at the register file is 80 um. The table
below gives the count of each needed type within reach, in revision D as
built in run r31. At the register file two types are not found twice
over: ``inv_1`` (29 for 17) and ``inv_2`` (3 for 3). ECO 2 would still fit
on D's spares in metal alone, with less choice of place for those types.

.. table:: Spare cells within reach of each change, revision D (run r31)

   ==========  ===========  ============  ===========  ============
   cell type   ECO 1 needs  within 40 um  ECO 2 needs  within 80 um
   ==========  ===========  ============  ===========  ============
   a21oi_1     -            -             5            16
   a221oi_1    -            -             5            15
   a22oi_1     18           43            26           93
   and2_1      1            5             9            30
   and3_2      -            -             1            6
   and4_2      -            -             1            3
   buf_2       6            19            1            24
   buf_4       1            5             -            -
   inv_1       1            6             17           29
   inv_2       -            -             3            3
   nand2_1     7            21            15           40
   nand2b_1    2            4             1            10
   nand3_1     -            -             4            17
   nand3b_1    1            2             2            5
   nand4_1     4            10            3            12
   nor2_1      1            7             9            44
   nor2b_1     9            18            9            24
   nor3_1      1            4             1            9
   o21ai_1     21           47            4            40
   or4_1       2            5             -            -
   sdfrbpq_1   -            -             4            11
   xnor2_1     5            18            -            -
   xor2_1      10           27            -            -
   total       90                         120
   ==========  ===========  ============  ===========  ============

In run r31 revision D holds 1,046 spare gates and flops and 371 tie cells,
15,179 um2 in 49 islands (26 standard, 9 at the narrowing stage and 14 at
the register file). Of the spare gates and flops 27 are scan flops, since 13
spare flops found no leaf that the rules allow: around the register file
nearly every leaf within 80 um serves ``u_regs``.

The tree builder left 15 clock buffers that drive no sink in revision A.
They stay in revision D. Each loads its parent as the tree was balanced, and
a trial that removed them (run r19, second trial of revision D) made the
launch clocks of the address registers of lanes 2 and 5's banks earlier: hold
at those SRAM address pins fell from revision A's +0.0826 ns to +0.0811 ns at
the fast corner, which takes margin from revision A.

11.5 Metal-Only ECO
-------------------

Revision E makes ECO 1 on revision D's spare cells. The patched sources of
revision C are synthesized with the frozen settings onto the spare types
alone, and the fan-in cones of the changed registers are taken from that
netlist as for revisions B and C. Each new gate is then bound to a free spare
of its type, in two steps. In the order in which the cones are built, from
the registers towards the changed register, each gate takes the nearest free
spare to the mean place of its drivers and loads, counting gates already
bound at their spares. Then, for each type, two gates swap their spares, or a
gate moves to a free spare, wherever that shortens the sum of the distances
from the gate to the other pins of its nets, until no swap gains 0.1 um.

The inputs of the spares taken leave their tie nets. The logic that the
change replaces is disconnected: its own nets are removed and every input is
tied low to the nearest tie net with a free slot. A pin of the new logic that
is constant takes such a tie net too. The nets that the change touches are
routed again (``flow/eco_metal.tcl``), and every other wire stays. No cell is
added, moved, resized or removed, and no fill changes, so the script fails on
any such change, on a routing or antenna violation, and on a new or touched
path short of its target, since no cell can be added to mend it.

The patch step counts, for each type, the free spares within the 40 um reach
of the narrowing stage's registers and fails where fewer than twice the
needed number are found.

12. Speed Grade: Revision F
===========================

Revision F is the block's 180 MHz speed grade for a later stepping. Its core
clock runs at 5.55 ns (180.2 MHz) at slow_1p08V_125C, and every other target
is the 160 MHz block's: pclk, mode shift, uncertainty, OCV, port budgets, IR
drop, layers and the cell ceiling. Its sign-off configuration is
``signoff/darbuka_f.toml`` with its own limits, and it keeps the level, clock,
mode and port names of the block.

12.1 Function and Sources
-------------------------

Revision F carries revision C's function, that is the frozen RTL with ECO 2
(the per-axis flags) and ECO 1 (round-half-even narrowing) as RTL, synthesized
and placed whole, at 16 lanes. Its sources are revision C's with the patch
``rtl/f/rtl.patch`` on top. The block's constraints take the core clock's
period from one variable (6.25 ns unless set), which bounds the resets and
the crossings between clk and pclk in both modes as well.
``constraints/darbuka_f_func.sdc`` and ``darbuka_f_shift.sdc`` set it to
5.55 ns and read the block's files, so F's resets and crossings are bounded
at 5.55 ns in mode shift as in mode func.
``make f-src`` builds the patched copy in ``build/f/src``, and each stage of
revision F runs there by the block's own flow, so revisions A to E build from
their frozen sources unchanged.

F keeps every edge that section 8 of this document and the interface
document state at the ports: stream handshakes, the first and last beat rules
of a coefficient set, frame intake, output beats, APB and CTRL timing, and the
resets. It keeps the pin order and the grid plan.

12.2 Cuts
---------

The cuts were chosen from revision C's routed layout timed at 5.55 ns with
both cell library revisions (run r21). With 0.1.3, loop stages 2 to 7 fell
short by 0.16 to 0.42 ns on paths of 25 to 30 cells, almost all cell delay,
that synthesis and repair had shaped for 6.25 ns. Outside the loop the SRAM
reads, the stream inputs, the collection and the bound between pclk and clk
fell short. The deepest paths, update stage 5 with its row selects and stage
5 to stage 6, take one added loop stage and a restructured stage 6, and the
lane's operand fanout takes copies of its registers. The other stages were
left to synthesis and repair at 5.55 ns. The table gives each cut.

.. table:: Cuts of revision F

   =====================  ====================================================  ===============
   path                   change                                                flops added
   =====================  ====================================================  ===============
   update stage 5         split into 5a (row select, narrowing, linear-term     896 (16 lanes)
                          select) and 5b (sum and saturation), with a copy
                          of the row counter for each of its three selects
   stage 5 to stage 6     the differences to the bounds are formed and          592
                          saturated in 5b, so stage 6 only forms the value's
                          own difference and selects
   lane stage 2           a copy of the element for each MAC and of the         1,088
                          coefficient for each partial product
   update stage 7         one operand register for each partial product (the    0
                          unused halves are removed)
   p store read           the word is read a cycle ahead of the element         66
                          select, and the sequencer issues the index a cycle
                          earlier
   stream inputs          next state formed from registers for a beat taken     0
                          and for none, selected by TVALID and TLAST
   SRAM reads             bank clock lead of at least 0.60 ns (section 12.6)    0
   =====================  ====================================================  ===============

Of the two loop stages that the bound of 13 cycles allows, one is left in
reserve. Synthesized and repaired at 5.55 ns with these cuts, the loop stages
of revision F keep +0.057 ns (stage 3) to +0.476 ns (stage 4) at sign-off,
and stage 5 to stage 6 keeps +0.353 ns (run r23).

12.3 Loop and Period
--------------------

The table gives the loop stages of revision F at 16 lanes. Stages 0 to 4 and
6 to 10 are those of section 6.1.

.. table:: Loop stages of revision F at 16 lanes

   =====  ==================================================  ===========
   stage  operation                                           where
   =====  ==================================================  ===========
   0      element 31 in the broadcast register                spine hub
   1      element in the lane broadcast registers,            lane
          coefficient in the operand registers
   2, 3   multiply, two stages                                lane
   4      accumulate (40 bits)                                lane
   5a     narrow to 24 bits, select the linear term (row 0)   update unit
   5b     add and saturate, bound differences (row 0);        update unit
          row 1 enters stage 5a
   6      clamp and difference (row 0)                        update unit
   7, 8   beta or rho multiply, add, lane result register     update unit
   9      collection into the VRF input register              spine
   10     rounding, broadcast register (element 0)            VRF
   =====  ==================================================  ===========

A pass is 32 + 10 = 42 cycles, and the distance from the last coefficient
read of one pass to the first read of the next is 12 cycles, within the 13
allowed. The sequencer's assertion holds that distance at exactly 12. The
stages after the added one keep their place against the next pass's element
0, so the collection, the residual decision and the row-state writes keep
their windows of section 6.

.. table:: Control period of revision F

   ===========  ==============  =============  ============  ===========
   pass cycles  axis overhead   period cycles  period (us)   limit (us)
   ===========  ==============  =============  ============  ===========
   42           105             8,990          49.9          52.0
   ===========  ==============  =============  ============  ===========

The figures are the bench's (bench_iteration_cycles, bench_axis_overhead_cycles
and bench_period_cycles), from the RTL of revision F. The bench's axis
overhead includes LOAD and counts the edges from T to the output beat's edge
once, so the block reads 105 there against the 42 of section 6.2. The period
is 204 cycles longer than the block's 8,786, and 5.0 us shorter at 5.55 ns.

12.4 Stream Inputs
------------------

The port budgets are absolute, so at 5.55 ns the coefficient and parameter
inputs keep 0.70 ns less of the cycle than at 160 MHz. No register is added at
a port, because a register under the pins would move the edges that section 7
states (a first beat taken one edge later clears its axis's valid flag after
the sequencer has sampled it). Instead the loaders form each next state from
their registers alone, once for a beat taken and once for none, and TVALID and
TLAST only select between the two. The ready flag, the set and frame counts,
the write queue's slot and fill, the loading flag and the error flags follow
this rule, so a stream input reaches its first register through an AND gate
and a multiplexer. The held entries of the coefficient loader take their
writes from the queue alone, and TVALID reaches their last-beat and drop
marks, like those of the queue, only through the gate that cancels a mark. Hold at these
registers is met by the clock tree's schedule and by the layout's hold repair,
as in the block. The placer keeps the coefficient loader under its pins and
the parameter input beside the parameter bank and the VRF that it writes.
Strips that held the stream registers under their pins cost the coefficient
queue 0.2 ns of setup and were left out (run r23, trial 4).

12.5 Coefficient Write Slot
---------------------------

The sequencer offers a bank write slot in cycle t when no read is issued in
t + 1, and the loader's write reaches the bank at the edge that such a read
would take. Revision F adds no register between the slot and a bank. Any
register there must be matched by issuing the slot as many cycles earlier,
because the lane drops a write that meets a read, and the set's valid flag
would still be set. The lane's assertion ``a_read_write_apart`` holds that a
bank write never meets a read. ``make f-write-slot`` runs bench run coef on a
copy whose loader delays every bank write by one cycle
(``tests/faults/late_bank_write.patch``) and passes only when that assertion
fires. It fires, while the bench's own checks of run coef pass the delayed
writes.

12.6 SRAM Read and Bank Clock Lead
----------------------------------

The SRAM read cannot be pipelined, because each read register sits at its
A_DOUT pins with no logic between them (section 5). Its clock to A_DOUT at
the slow corner depends on the clock's slew at the macro and on the A_DOUT
load. The table gives the macro's figures at the 10 fF that a read register
and its wire present.

.. table:: Clock to A_DOUT of the coefficient bank, slow_1p08V_125C, 10 fF

   ========================  =======  =======  =======  =======
   clock slew at macro (ns)  0.03     0.11     0.19     0.35
   ========================  =======  =======  =======  =======
   clock to A_DOUT (ns)      5.194    5.217    5.240    5.285
   ========================  =======  =======  =======  =======

At 5.55 ns, less 0.19 ns of uncertainty and the read register's setup time,
and with the 5% late derate on the macro's delay, the read cannot finish
within the cycle of a common clock, so each bank's clock must lead its read
registers. In revision C's layout timed at 5.55 ns (run r21) the worst lane
bank reached zero slack at a lead of 0.48 ns with its slew. From 0.11 to
0.35 ns of clock slew the table adds 0.07 ns of derated delay, and 0.05 ns
covers the difference between the clock tree's estimate and the routed
clock. Revision F's clock tree check therefore takes a lead of at least
0.60 ns with a clock slew of at most 0.35 ns at every coefficient bank
(0.30 ns at 160 MHz), and the tree builder's SRAM step aims at 0.65 ns.
The parameter bank's 256x48 macro is 0.108 ns slower from clock to A_DOUT
than the coefficient bank's at every slew and load of its table, and the
solution bank's 256x32 macro is 0.025 ns faster. In run r23 the parameter
bank led its read registers by 0.715 ns at a clock slew of 0.134 ns and its
worst read register kept +0.057 ns, so it reaches zero slack at a lead of
0.66 ns. Raising the slew to 0.35 ns adds 0.07 ns of derated delay, and
0.05 ns covers routing, so F's clock tree check takes a lead of at least
0.78 ns at the parameter bank, and the tree aims at 0.83 ns. The solution
bank is held to the coefficient banks' 0.60 ns, and every bank to a clock
slew of at most 0.35 ns. The tree aims 0.10 ns over each check (0.70 and
0.88 ns, against 0.65 and 0.83 ns until release 1.3), because routing took
up to 0.065 ns of a bank's lead after the tree stage (section 13.3).

.. table:: Bank clock leads of revision F at the slow corner

   ===========  =========  ==========  ==========  ===================  ===================
   bank         macro      check (ns)  aim (ns)    run r26 (ns)         run r27, trial 3
   ===========  =========  ==========  ==========  ===================  ===================
   coefficient  256x64     0.60        0.70        0.652 to 0.874       0.753 to 1.157
   parameter    256x48     0.78        0.88        0.840                0.891
   solution     256x32     0.60        0.70        0.799                0.705
   ===========  =========  ==========  ==========  ===================  ===================

Until release 1.3 the tree step took each bank's clock from the net, at most
six levels above its leaf, that led its read registers by the aim, and only
warned when it found none. After three of the five placements of run r25
the parameter bank reached 0.62 to 0.81 ns, and one of them then missed
setup. F's own tree step (section 13.3) reaches every lead on every
placement or stops the flow.

The address, write data and enable paths into a bank keep several ns of
setup slack, which pays for the early clock. At the fast corner clock to
A_DOUT is at least 1.85 ns, so hold at the read registers holds, and hold
into the bank pins is checked at the fast corner by sign-off.

12.7 Outline and Budget
-----------------------

Revision F takes its own outline at its RTL freeze, at 56% of its own
synthesized cells and macros, as the block did (section 9.1). The north edge
keeps the block's length and every pin on it, because the abutting drive
subsystem cannot change, and the west edge keeps its pin order. The outline
therefore keeps the block's core width of 3,218.40 um and grows to the south
only. ``make f-outline`` writes ``flow/f/outline.mk`` with
``flow/floorplan.py --keep-width``, and the flow of revision F reads it as
it stands.

F's layout adds two measures to the block's floorplan, both found in its
global routes. Nets from channel to channel pass each pair of banks beside
its edges. The strips between the die edge and the bank columns hold no
cells, so they keep their whole Metal2 and Metal4 capacity ahead of each
global route (``flow/edge_strips.tcl``). At the inner edge, partial
blockages hold placement to 25% within 30 um of each corner of the eight
channel mouths, out from the bank edge and along it both ways
(``flow/channel_mouths.tcl``), because the lane logic packed into those
corners left overflow there (runs r24 and r25).

The die stays under 7 mm2 while the core is at most 2,149.5 um high, which at
56% holds F's synthesized cells to 2.263 mm2 with the 1.611 mm2 of macros.
The table gives F's budget against that cap, from its synthesis at the freeze
(section 12.9).

.. table:: Cell budget of revision F

   ===========================================  =========  ======  ==========
   synthesis                                    cells      flops   area (mm2)
   ===========================================  =========  ======  ==========
   revision C's RTL at 5.55 ns                  136,273    18,510  2.023
   revision F at its freeze                     140,131    21,152  2.160
   cap at 56% utilization and 7 mm2                                2.263
   ===========================================  =========  ======  ==========

The cuts of section 12.2 add 2,642 flops, and the rest of F's 0.137 mm2 is
their logic and the sizing of synthesis at 5.55 ns. The placed layout adds
the scan flops' growth, the clock tree and the repair buffers, as the
block's does.

The spare cells take about 0.015 mm2 of the free 44%, as in revision D, and
the outline does not count them.

12.8 Spare Cells
----------------

Revision F goes to masks, so it carries spare cells by the plan of section
11.4: the same island contents, the 430 um grid of standard islands, the
denser islands at the narrowing stage and the register file, and shared tie
cells. F's layout is new, so its islands go in after global placement and
ahead of scan stitching and the clock tree (``flow/spare_islands.tcl``, with
the plan in ``flow/spare_plan.tcl``). Each spare flop joins the core clock
ahead of any clock gate, so that the tree builder gives it a leaf, and scan
stitching puts it in a chain with the other flops. An island stands at the
nearest place within its 24 um span where its cells clear the macros and the
bank regions, which hold only the registers wired to a bank. Detailed
placement legalizes the cells.

The spare report (``flow/spare_report.tcl``) reads the final database. It
fails when a planned spare is gone or changed, an input of a spare is not
tied, or a spare flop is off the clock tree or off the scan chains. A spare
flop's chain is followed through the buffers and delay cells that hold
repair puts on shift paths. The table gives F's spare cells from run r26.

.. table:: Spare cells of revision F

   ================================  ======================================
   item                              revision F (run r26)
   ================================  ======================================
   islands                           49: 26 standard, 11 at the narrowing
                                     stage, 12 at the register file
   spare gates and flops             1,021, of which 38 scan flops
   spare flops clocked, in chains    38, 38
   tie cells                         360
   area                              15,357 um2
   ================================  ======================================

Three grid points of the first pass fall on bank regions or macros with no
clear place in reach, so F has 49 islands against 52 when they were placed
in the routed database's fill.

The narrowing islands hold twice the larger need of the two later changes
at the narrowing stage: a truncating F (review item SG-5), 59 cells with 28
``sg13g2_nand2_1``, 18 ``sg13g2_a22oi_1`` and 4 ``sg13g2_inv_1``, and a
change of the rounding itself, sized on ECO 1's mapped need of 88 gates (25
``sg13g2_o21ai_1``, 18 ``sg13g2_a22oi_1``, 10 ``sg13g2_xor2_1`` and
others). Since release 1.3 each narrowing island carries six
``sg13g2_nand2_1`` and one ``sg13g2_inv_1`` more (``flow/f/spare_plan.tcl``,
F's copy of the plan, which revision D does not read). The spare reach check
maps F's RTL without the rounding patch onto the spare types and binds it to
F's spares (``make f-spare-reach``). The count of narrowing islands follows
where placement puts the narrowing registers: the gated layout of run r27
(trial 3) has 9 (46 islands in all, 995 spare gates and flops, 37 spare
flops, 345 tie cells, 14,809 um2), and the check passed on it, with 54
cells needed and no type short of twice over within 40 um (``sg13g2_nand2_1``
26 needed, 54 in reach; ``sg13g2_a22oi_1`` 17, 36; ``sg13g2_inv_1`` 4, 9).
The rounding change's need is not bound to the spares by a check of its
own. The spare report also gives each spare flop's clock leaf and fails when
one hangs below a clock gate: all 37 stand on free-running leaves.

12.9 RTL Freeze of Revision F
-----------------------------

The RTL of revision F (``rtl/f/rtl.patch`` on revision C's sources) is
frozen at the commit that states this section, after its first full pass
(run r23). Its synthesis at freeze covers 2,159,984 um2 (140,131 cells,
21,152 flops), and its outline, fixed at 56% of those cells and the
1,611,227 um2 of macros, is committed as ``flow/f/outline.mk``. The flow of
revision F reads that file as it stands, so that no later synthesis moves
it. From freeze on, a change of F's RTL needs a reason from a report, a
review or a failing test. The clock gates of section 13 are such a change,
with the power table of section 13.1 as its reason. The gated RTL
synthesizes to 2,111,679 um2 (134,508 cells, 21,168 flops, 384 clock
gates), and the outline stays.

.. table:: Outline of revision F

   ====  ==========  ===========  ==========  ======  ===========
   item  width (um)  height (um)  area (mm2)  aspect  utilization
   ====  ==========  ===========  ==========  ======  ===========
   die   3,233.76    2,109.24     6.821       1.533   
   core  3,218.40    2,094.12     6.740               56.0%
   ====  ==========  ===========  ==========  ======  ===========

The die is the block's, 79.38 um taller at its south edge, and under the
7 mm2 that F's limits allow. Its aspect of 1.53:1 is lower than the block's
1.59:1, because the north edge keeps its length.

13. Power Recovery of Revision F
================================

Revision F spent 208.6 mW on the workload at 5.55 ns in release 1.3 (run
r26), so one control period of 8,990 cycles took 10,408 nJ against the 160
MHz block's 8,951 nJ. F's limits hold the energy of a control period,
power_mw x bench_period_cycles x 5.55 / 1000, to at most 8,950 nJ, that is
about 179 mW at 8,990 cycles. Every other limit of F stands, and the
outline, the north edge and the pins do not change.

13.1 Power by Unit and Class
----------------------------

``make f-power-table`` splits sign-off's instance power of F's layout
(``power/instances.tsv``) by unit and by class (``checks/power_table.py``).
The flat netlist keeps hierarchical names on registers and macros only, so
every other cell is counted with the nearest named cell that it feeds. A
register is gated when a clock gate stands between it and the clock port.
The table gives release 1.3's layout, rebuilt unchanged on this machine
(run r27, global route usage 1,114,897 as in r26, sign-off power 208.6 mW).

.. table:: Power of revision F by class, release 1.3 (run r27, baseline)

   ====================  ========  =========  =======
   class                 cells     mW         share
   ====================  ========  =========  =======
   free-running flops    13,510    115.0      55.1%
   gated flops           7,680     4.1        2.0%
   clock gates           208       0.6        0.3%
   clock tree            6,225     45.5       21.8%
   logic                 138,757   33.3       16.0%
   macros                18        10.1       4.8%
   ====================  ========  =========  =======

The lanes and update units hold nearly all of it. The table gives the
largest register groups, all clocked in every cycle. A flop whose clock
runs spends 6 to 11 uW whatever its data does, against about 1.3 uW behind
a closed gate (the row state's ``z_q``, ``f_q`` and ``q_q``).

.. table:: Largest register groups of revision F, release 1.3 (run r27)

   ================================================  ======  =====  =======
   group (all lanes)                                 flops   mW     uW/flop
   ================================================  ======  =====  =======
   ``product_q``                                     1,088   11.38  10.5
   ``acc_q``                                         1,280   10.69  8.4
   ``high_q``, ``low_q``                             1,600   15.81  9.9
   bank ``read_q``                                   1,024   7.86   7.7
   ``x_mac_q``, ``coef_high_q``, ``coef_low_q``      1,600   17.03  10.6
   update stages 5a to 7                             3,504   26.99  7.7
   update ``result_q``                               768     4.87   6.3
   ``x_q``                                           288     2.97   10.3
   ``step_q``                                        256     1.67   6.5
   ================================================  ======  =====  =======

The update stages hold valid data in 2 cycles of each 42-cycle pass, the
multiply-accumulate stages in 32 and a bank's read register in 16, yet all
of them loaded in every cycle, and the stage 7 multipliers computed on whatever their operand
registers held.

13.2 Clock Gating
-----------------

Each register group of the lane and the update unit that holds valid data
only when its stage is valid loads through a clock gate (``mpc_clock_gate``,
one ``sg13g2_slgcp_1``), opened by that stage's valid. The enable comes from
a register one stage ahead, never from logic that an input port reaches, and
each gate takes scan_en on its test enable, so that every gated flop shifts.
No cycle is added: the loop keeps 12 cycles read to read, a pass 42 cycles
and a control period 8,990 cycles, and every port-visible edge stays. The
table gives the groups of one lane, 11 gates and about 850 flops.

.. table:: Gated register groups of one lane of revision F

   ====================  ==================================================  ================================  =====
   gate                  registers                                           enable                            flops
   ====================  ==================================================  ================================  =====
   ``u_gate_read``       bank ``read_q``                                     ``dout_valid_q`` (``ren_q``       64
                                                                             a cycle later)
   ``u_gate_operand``    ``x_mac_q``, ``coef_high_q``, ``coef_low_q``        ``elem_valid`` (sequencer)        100
   ``u_gate_partial``    ``high_q``, ``low_q``                               ``s1_valid_q``                    100
   ``u_gate_product``    ``product_q``                                       ``s2_valid_q``                    68
   ``u_gate_acc``        ``acc_q``                                           ``s3_valid_q``                    80
   ``u_gate_addend``     ``s5a_addend_a_q``, ``s5a_addend_b_q``              ``in_valid_q``                    50
   ``u_gate_value``      stage 5 value, bound differences, crossed flag      ``s5a_valid_q``                   61
   ``u_gate_clamp``      stage 6 base and operands                           ``s5_valid_q``                    42
   ``u_gate_multiply``   stage 7 base and partial products                   ``s6_valid_q``                    66
   ``u_gate_result``     ``result_q`` of one row (one gate a row)            ``s7_valid_q`` and its row        24
   ====================  ==================================================  ================================  =====

The flop counts are those of the synthesized netlist, which keeps 9 bits of
each stage 6 operand copy. The bank read register loads three edges after
its read request (request, bank control registers, macro), which the added
``dout_valid_q`` marks, and then holds the word for both of its column
selects. The accumulator and the result registers lost their hold
multiplexers to the gates.

A register of the lane's datapath stays on the running clock only where it
must load while its stage is not valid, and the RTL says why at each:

- ``x_q`` loads the broadcast in every cycle, because a warm or cold start
  loads the row state from it outside ``elem_valid``.
- The bank address ``addr_q`` loads on every read and write slot, about
  every second cycle of a solve, and keeps its hold multiplexer.
- ``step_q`` holds beta or rho for a whole pass, not for a stage, and keeps
  its hold multiplexer.
- Control registers with a reset (valids, rows, selects, the residual flag
  and the bank control registers) load in every cycle.

Outside the lanes nothing is gated. The stream input registers of
``u_coef`` and ``u_param_in`` keep their hold multiplexers, because TVALID
reaches their enables and the port budgets leave no room for a gate (review
item PR-1). ``u_regs``, ``u_apb``, ``u_seq`` and the pclk domain stay
ungated, so that the ECO provisions keep free-running clock leaves with free
slots beside the register file and the crossings keep their structure
(PR-3). The spare flops hang on free-running leaves (section 12.8).

Each gated group has an assertion written on the stage valids, not on the
gate's enable, that the group holds its value in a cycle after its stage
was not valid (``a_read_held`` to ``a_result_held``). ``make
f-gate-faults`` ties each gate's enable high in its own copy of F's RTL and
runs the workload in the event simulator. Seven gates end in their own
assertion. The bank read register and stages 2 and 3 load only at the edge
that sets their own valid, so a gate tied open there reloads the value that
the group already holds. No test can tell those three apart from the
design, and their runs must pass (review item PR-4).

``make f-gate-enables`` traces the combinational cone of every gate's enable
in F's synthesized and final netlists and fails when it reaches an input
port. A hand-written netlist whose gate is enabled from a port through an
AND gate must fail it, and does.

13.3 Clock Tree with Gates
--------------------------

The tree builder balances the gated branches with the free ones. In run
r27 (trial 3) each gate stands 7 to 11 tree stages below the clock port, 2
to 6 stages of its own subtree drive its registers, and the registers of
every gate group see the clock within -0.095 to +0.116 ns of the mean
arrival of all 21,133 registers of clk. The latency budget of a gate is the period
less the gate's delay, its subtree and its setup time, and the enable, which
comes from a register of the same lane or the sequencer, keeps that much
slack: at least +1.075 ns of setup at the slow corner and +0.219 ns of
hold at the fast one over all 384 gates in run r27 (trial 3). ``make
f-gate-slack`` lists from sign-off's timing, for each gate, the
enable's setup slack at the slow corner and its hold slack at the fast one,
and for each group the stages above and below the gate and the clock
arrival at its registers against the mean of all registers of clk. Paths
from gated groups into free-running registers, such as ``result_q`` into
the VRF's collection register, are timed by sign-off as every other path.

Each bank's clock must lead its read registers (section 12.6). F's own tree
step (``flow/f/post_cts.tcl``) feeds each bank's clock pin from a chain of
its own, tapped from any tree net with a free slot up to the clock port,
through an inverter where the tap has the opposite phase. For every tap it
tries chains of one to several stages and keeps the tap whose chain reaches
the aim with the least delay to the latest register, with the slew within
0.05 ns of its limit and the tapped net delayed by at most 0.02 ns. After
repair and legalization it measures every lead again as the clock tree
check does, and a lead under its check, or a clock slew over 0.35 ns, stops
the flow at the clock tree stage. The aims are 0.70 ns for the coefficient
and solution banks and 0.88 ns for the parameter bank, 0.10 ns over the
checks, since routing took up to 0.065 ns of a chain's lead. Revisions A to
E keep the block's tree step.

The block's step stopped climbing at the first inverter, and F's trees have
inverters near the root, so the parameter bank fell short on some
placements. The table gives the lowest coefficient, the parameter and the
solution bank's lead (ns) after the tree stage with the block's step and
with F's, on five placements of ungated F made in run r27 and on the gated
layout, and the routed leads of F's step. A placement with a density of
0.65 shows the old step at its worst.

.. table:: Bank clock leads by placement, block's step against F's (run r27)

   ====================================  =====================  =====================  =====================
   placement                             block's step, tree     F's step, tree         F's step, routed
   ====================================  =====================  =====================  =====================
   release 1.3 (r26 rebuilt)             0.633 / 0.837 / 0.651  0.740 / 1.014 / 1.043  0.693 / 0.950 / 0.941
   without channel mouth blockages       0.664 / 0.847 / 0.789  0.715 / 0.928 / 0.844  0.694 / 0.960 / 0.905
   placement density 0.65                0.649 / 0.742 / 0.477  0.713 / 1.165 / 1.142  0.684 / 1.146 / 1.135
   gated F with port buffers (trial 1)   0.661 / 0.742 / 0.654  0.717 / 1.309 / 0.744  0.726 / 1.196 / 0.802
   gated F, trial 3                      n/a                    0.653 / 0.924 / 0.711  0.753 / 0.891 / 0.705
   ====================================  =====================  =====================  =====================

F's step reached every check on every placement, and every routed layout
passed the clock tree check. A parameter bank's limit raised to 1.55 ns
stopped the flow at the tree stage (``FLW-0993``), as it must. On the
placement of density 0.65 the flow's own hold at the slow corner read
-0.014 ns at a bank's data pin with the block's hold margin of 0.10 ns.

Clock skew. F's skew rose from 0.246 ns (run r24) to 0.328 ns (run r26)
against the check's 0.35 ns. In r26 the earliest registers are the p word
``u_vrf.g_axis[0].g_word[7].p_q`` (1.874 ns, behind its gate, under
``clkbuf_leaf_5_clk``) and the latest the write data of lane 1's bank
(``din_q[42..48]``, 2.202 ns, behind ``u_gate_din``, under
``clkbuf_9_1__f_clk``, whose parents also feed four bank clock buffers).
The two branches part 0.807 ns from the port. The tree is balanced on the
placement's wire estimate, which takes the platform's wire resistance and
capacitance rather than the extraction rules and prices long clock nets too
slow, so after routing a branch of long nets arrives early: routing took
0.208 ns more from the earliest branch (nets of 1,431 and 1,115 um) than
from the latest. With the channel mouth blockages of run r25 the tree
builder chose a deeper tree of inverters and buffers (13 to 17 stages, r24
11 to 14 of buffers), and the skew grew from 0.196 ns at the tree stage to
0.328 ns routed (r24: 0.198 to 0.246). The bank clock buffers add 0.04 to
0.06 ns of it, and no spare flop stands at either end. Balancing the tree on
the extraction rules brought the routed skew to 0.244 ns in a copy of the
release placement, but was not taken into F's flow. The gated layout of run
r27 (trial 3) has 0.317 ns: earliest a bank's control registers of lane 9
(1.650 ns), latest lane 6's bank write data behind its gate (1.968 ns).
``make f-skew`` prints both ends with their branches.

13.4 Repair and Power Recovery
------------------------------

F's repair keeps the setup margin of 0.10 ns and works hold to 0.15 ns,
0.05 ns over the block's, because scan paths from free-running registers
into gated ones lost up to 0.06 ns of hold between the tree stage and
sign-off's fast corner in the first gated layout (run r27, trial 1: +0.042
ns at sign-off). After the repair behind the tree, a power recovery step
may downsize cells on half of the paths with slack, above the setup margin
(``TREE_RECOVER_POWER``). On F's layouts it changed no cell, because the
worst path at the tree stage stays under the 0.10 ns margin until routing,
and the step then gives no slack away. The flow's own recovery step after
global routing (``RECOVER_POWER``) stops with two corners loaded and stays
off.

13.5 Port Buffers
-----------------

Each signal port of F meets its first cell (an input) or its driver (an
output) within 50 um of its pin, so that the chip's driver sees only the
pin and a buffer of the block drives the long wire inside it
(``flow/f/pin_buffers.tcl``, switched on by ``PORT_BUFFER_REACH``). After
global placement every signal port gets a buffer, which is moved to its pin
outside the bank regions, and the port net is kept from repair. Placement
repair sizes the buffer for its wire. After the tree a buffer beyond the
reach is moved back and legalized, and all are fixed ahead of timing
repair. The clock ports are left to the tree. rst_n, presetn and scan_en
count as signal ports, and repair builds their fanout trees behind the
buffer. ``make f-port-distance`` measures every cell on each port net from
the pin's centre to the cell's centre, Manhattan, on a final DEF, and fails
beyond 50 um. The table gives the distances of the first cell behind each
interface's pins.

.. table:: Pin to first cell of revision F, um (median / largest)

   ===================  ===================  ===================
   interface            run r27, baseline    run r27, trial 3
   ===================  ===================  ===================
   coefficient stream   77 / 323             20 / 30
   parameter stream     836 / 1,242          29 / 32
   solution stream      11 / 276             10 / 31
   APB                  135 / 844            15 / 40
   scan                 1,184 / 2,328        26 / 43
   rst_n                155                  21
   ===================  ===================  ===================

Revisions A to E keep their port wires. The integration notes give their
lengths for the chip.

13.6 Results
------------

The table gives F's power by class from sign-off's power check, before the
change (release 1.3's layout rebuilt, run r27 baseline) and after it (run
r27, trial 3, F's flow at the commit that states this section).

.. table:: Power of revision F by class, before and after (mW)

   ====================  ===================  ===================
   class                 release 1.3          run r27, trial 3
   ====================  ===================  ===================
   gated flops           4.1 (7,680)          44.6 (18,544)
   free-running flops    115.0 (13,510)       20.5 (2,661)
   clock gates           0.6 (208)            1.3 (384)
   clock tree            45.5                 28.9
   logic                 33.3                 25.8
   macros                10.1                 10.1
   total                 208.6                131.3
   ====================  ===================  ===================

The gates act on the flop, clock tree and logic rows. Behind a closed gate
the update stages spend 0.3 to 1.6 uW a flop against 6 to 9 uW before; the
multiply-accumulate stages, valid in 32 cycles of 42, fall from about 10 to
7 uW a flop; the tree below the gates idles with them; and the stage 7 and
stage 2 multipliers no longer switch on stale operands. A control period of
8,990 cycles now takes 131.25 mW x 8,990 x 5.55 ns = 6,549 nJ against the
limit of 8,950 nJ (release 1.3: 10,408 nJ; the 160 MHz block: 8,951 nJ).

The table gives F's worst slack at sign-off against release 1.3 (ns).

.. table:: Worst slack of revision F, release 1.3 against run r27 (trial 3)

   =====  ======  ==================  ==================
   mode   corner  release 1.3 (r26)   run r27, trial 3
   =====  ======  ==================  ==================
   func   slow    +0.163 / +0.160     +0.192 / +0.233
   func   typ     +1.022 / +0.119     +1.058 / +0.181
   func   fast    +1.457 / +0.072     +1.457 / +0.106
   shift  slow    +1.025 / +0.160     +1.049 / +0.233
   shift  typ     +2.816 / +0.119     +2.917 / +0.181
   shift  fast    +3.818 / +0.072     +3.921 / +0.106
   =====  ======  ==================  ==================

Func setup at slow and hold at fast keep the margins of F's release bars
(+0.10 ns and +0.05 ns). Under the kit's cell library 0.1.4 (``make
kit-timing-f``, an analysis, not a sign-off item) the same layout reads
-0.099 ns of func setup at slow (lane 4's stage 3 adder, ``high_q[25]`` to
``product_q[65]``) and +0.048 ns of hold at fast (``scan_in[11]`` into lane
4's first scan flop), against -0.121 and -0.056 ns for release 1.3.
