.. ===========================================================================
.. interface.rst - ports, streams and registers of Darbuka-MPC
.. ===========================================================================

=====================
Darbuka-MPC Interface
=====================

1. Ports
========

The block has the ports below. The streams run on ``clk`` and the APB on
``pclk``. All ports are synchronous to their clock except the two resets,
which assert asynchronously.

.. table:: Ports

   ==============  ===  =====  =====  =======================================
   port            dir  width  clock  function
   ==============  ===  =====  =====  =======================================
   clk             in   1      n/a    core clock, 160 MHz
   rst_n           in   1      n/a    core reset, active low
   s_coef_tdata    in   64     clk    coefficient stream data
   s_coef_tvalid   in   1      clk
   s_coef_tready   out  1      clk
   s_coef_tlast    in   1      clk    last beat of an axis set
   s_param_tdata   in   64     clk    parameter stream data
   s_param_tvalid  in   1      clk
   s_param_tready  out  1      clk
   s_param_tlast   in   1      clk    last beat of a frame
   m_sol_tdata     out  48     clk    output beat
   m_sol_tvalid    out  1      clk
   m_sol_tready    in   1      clk
   m_sol_tlast     out  1      clk    beat of axis 3
   pclk            in   1      n/a    APB clock, 50 MHz, asynchronous to clk
   presetn         in   1      n/a    APB reset, active low
   paddr           in   12     pclk
   psel            in   1      pclk
   penable         in   1      pclk
   pwrite          in   1      pclk
   pwdata          in   32     pclk
   prdata          out  32     pclk
   pready          out  1      pclk
   pslverr         out  1      pclk
   scan_en         in   1      n/a    scan shift enable, 0 in functional mode
   scan_in         in   20     n/a    scan chain inputs
   scan_out        out  20     n/a    scan chain outputs
   ==============  ===  =====  =====  =======================================

The streams follow AXI4-Stream: a beat passes on a rising clk edge with TVALID
and TREADY both high. TKEEP, TSTRB, TID, TDEST and TUSER are not used. A
transfer is never accepted while the logic behind the port is in reset.

2. Coefficient Stream
=====================

Coefficient loads are enabled by CTRL.COEF_EN. A set carries one axis, chosen
by CTRL.COEF_AXIS when its first beat is taken, and has 1,024 beats,
bank-major: beats 64b to 64b+63 go to bank b. Within a bank, beat 16m + k is
the word of matrix m (0 M, 1 G, 2 G', 3 P) for pair k, and holds columns 2k
and 2k+1 of the bank's rows 2b and 2b+1.

.. table:: Coefficient beat

   =====  =====================
   bits   content
   =====  =====================
   15:0   row 2b, column 2k
   31:16  row 2b, column 2k+1
   47:32  row 2b+1, column 2k
   63:48  row 2b+1, column 2k+1
   =====  =====================

The first beat of a set clears the axis's coefficient valid flag and its
solution valid flag. The coefficient valid flag is set when the write of beat
1,024, taken with TLAST, reaches its bank. A first beat clears the flag also
while the last beat of an earlier set of the axis is still waiting to be
written, so the flag stays clear until the new set is whole. A set whose TLAST
comes early leaves the flag clear and sets ERROR.COEF_SHORT. Beats after 1,024
without TLAST are dropped through the TLAST that ends them, the flag stays
clear and ERROR.COEF_LONG is set. The next beat after any TLAST starts a new
set.

Beats pass through a two-entry write queue and are written into the banks in
order, in cycles in which the lanes do not read the banks. The stream
therefore runs during passes at most at one beat every two cycles, and at one
beat a cycle in LOAD and between passes. Beats of the axis being solved, from
its start to its output beat, are held off with s_coef_tready low. A write of
that axis already in the queue is held out of the banks until m_sol_tvalid
rises with the beat of that axis, while beats of other axes go on at the same
rate (*Darbuka-MPC Block Specification*, section 7.1). A first beat drops
every earlier write of its axis that is still waiting, because the new set
replaces those words, so writes of the axis being solved never hold up other
axes however often COEF_AXIS returns to it. Because that beat waits until the
output beat before it has been taken (section 4), the host must take output
beats while a coefficient set is under way.

With COEF_EN clear, s_coef_tready is low. It follows COEF_EN one clk edge
after the register is updated, and clearing COEF_EN within a set pauses the
set.

A solve starts at the clk edge that sets BUSY. An axis is solved only if its
coefficient valid flag is set as it starts. Its start is counted from edge T,
the clk edge at which m_sol_tvalid rises with the beat of the axis before it.
T of axis 0 is the edge after the start of the solve: the fourth edge after
the frame's last beat, the second after m_sol_tvalid rises with the beat of
axis 3 of the solve before, or the second after RUN is updated, whichever is
latest.

A set for axis n is used from this start if its last beat is taken at edge
T - 1 or earlier. A set whose first beat is taken at T + 1 or earlier and
whose last beat comes later leaves axis n skipped. A set whose last beat is
taken at T or T + 1 is either used or leaves axis n skipped, and no solve
reads words of two sets. From edge T + 1 until the edge at which m_sol_tvalid
rises with the beat of axis n, s_coef_tready is low whenever the next beat
would belong to axis n. With COEF_AXIS at n, a first beat is therefore taken
at T + 1 at the latest, and one offered later waits for the beat of axis n. It
can be taken from T + 2 on only if the COEF_AXIS register changes to n at the
edge before, while s_coef_tready is still high for a set of another axis.

The table gives the outcome by the edge at which the first beat of a set for
axis n is taken.

.. table:: First beat of a set at the start of its axis

   =========================  ===================================  ===========================================================
   first beat taken at        axis n                               new set
   =========================  ===================================  ===========================================================
   T + 1 or earlier           skipped, with a SKIPPED beat         later beats held off until m_sol_tvalid rises with the
                                                                   SKIPPED beat, next solve of axis n from a cold start
   T + 2, COEF_AXIS updated   solved with the set before it, from  first beat kept out of the banks and later beats held off
   to n at T + 1              the start state it would have had    until m_sol_tvalid rises with the beat of axis n. COEF_VALID
                              without the new set                  of axis n reads clear from the first beat until the set is
                                                                   whole, SOL_VALID until STORE_L of axis n ends. Earlier
                                                                   writes of axis n still waiting are dropped
   T + 3, COEF_AXIS updated   as for T + 2                         as for T + 2
   to n at T + 2
   =========================  ===================================  ===========================================================

STORE_L of axis n sets its solution valid flag when it ends, also after a
first beat taken during the solve has cleared it. In the last two rows the
next solve of axis n therefore starts warm from the solution of the set
before. A first beat that waits for s_coef_tready is taken after the beat of
axis n and clears the flag, so that the next solve starts cold.

3. Parameter Stream
===================

A frame has 128 beats, with TLAST on beat 128. For each axis in order, it
carries 8 beats of p and then 24 beats of bound entries.

.. table:: Parameter frame, axis n (beats 32n+1 to 32n+32)

   =======  ============================================================
   beats    content
   =======  ============================================================
   1 to 8   beat k holds p[4k-4] in bits 15:0, p[4k-3], p[4k-2], p[4k-1]
   9 to 32  entries 0 to 31 of {h, ub, lb}, 48 bits each, packed
            least significant first: entry e is bits 48e+47:48e of the
            concatenated 24 beats, beat 9 in bits 63:0
   =======  ============================================================

Within an entry lb is bits 15:0, ub 31:16 and h 47:32. Entry e belongs to
row e. During bound beats s_param_tready is low one cycle in four.

After a whole frame, s_param_tready stays low until axis 3 of that frame has
finished its PRED pass or has been skipped. With CTRL.RUN clear the frame stays
pending and s_param_tready stays low. A frame whose TLAST comes before beat 128
is dropped and sets ERROR.FRAME_SHORT. A frame without TLAST on beat 128 is
dropped through its TLAST and sets ERROR.FRAME_LONG. The next beat after any
TLAST is beat 1 of a new frame.

4. Solution Stream
==================

After each axis the block sends one beat. TLAST marks the beat of axis 3.

.. table:: Output beat

   =====  ====================================================================
   bits   content
   =====  ====================================================================
   17:0   z[0], 18 bits, 12 fraction bits
   35:18  z[1]
   37:36  axis
   38     SKIPPED: coefficient valid flag was clear; bits 35:0 and 42:39 are 0
   39     VIOLATED: residual flag set after the last GPASS of the axis
   40     EARLY: the axis left its outer loop before its fourth GPASS
   42:41  outer iterations run, minus 1
   47:43  0
   =====  ====================================================================

A beat stays valid and unchanged until it is taken. While a beat is waiting,
the sequencer finishes the next axis and then waits before writing its beat.

5. Registers
============

Registers are 32 bits wide, at word addresses, in the clk domain. Unlisted
addresses read zero and ignore writes. Bits outside the listed fields read
zero and ignore writes. Writes to read-only fields are ignored. No access
returns PSLVERR except during a clk-domain reset (section 6).

.. table:: Register map

   =======  ==========  ======  ==========  ==========================================================
   address  name        access  reset       fields
   =======  ==========  ======  ==========  ==========================================================
   0x000    ID          RO      0x4D504301  block identifier
   0x004    CTRL        RW      0           0 RUN, 1 EARLY_EXIT, 2 COEF_EN, 5:4 COEF_AXIS
   0x008    STATUS      RO      0           0 BUSY, 1 FRAME_PENDING, 2 COEF_LOADING, 7:4 COEF_VALID,
                                            11:8 SOL_VALID, 13:12 AXIS
   0x00C    ERROR       W1C     0           0 FRAME_SHORT, 1 FRAME_LONG, 2 COEF_SHORT, 3 COEF_LONG
   0x010    TOL         RW      0           15:0 residual tolerance, 12 fraction bits
   0x014    SOLVES      RO      0           15:0 solves completed, wraps
   0x018    AXIS_FLAGS  W1C     0           3:0 VIOLATED, bit n for axis n (revision B on)
   0x020    BETA0..3    RW      0           15:0 momentum of axis n at 0x020 + 4n, 14 fraction bits
   0x030    RHO0..3     RW      0           15:0 dual step of axis n at 0x030 + 4n, 14 fraction bits
   0x800    SOLUTION    RO      n/a         0x800 + 4 {axis[1:0], kind, index[4:0]}: stored z (kind 0)
                                            or lambda (kind 1), 18 bits sign-extended to 32
   =======  ==========  ======  ==========  ==========================================================

BUSY is set from the start of a solve until its last output beat is written.
FRAME_PENDING is set from a whole frame until its solve starts. COEF_LOADING
is set from the first beat of a coefficient set until every beat taken has
been written into the banks or dropped by a later first beat of its axis,
held writes included. AXIS is the axis being
solved. While BUSY is clear, AXIS keeps the last axis started (0 after
reset). SOLVES counts up when the beat of axis 3 is written into the output
register, also for a solve in which every axis was skipped.

An error sets its ERROR bit at the clk edge after the edge that takes the
TLAST that ends the frame or set. An ERROR bit that is set by an error in the
same cycle as a write of 1 clears it stays set.

A register write takes effect when the clk-domain register is updated, about
three clk cycles after the access phase begins and several cycles before the
transfer completes, so an axis or solve that starts in that window may use
either value. A SOLUTION read is served in a cycle in which the sequencer does
not use the solution bank, and it waits at most 64 clk cycles for the bank
before it completes.

AXIS_FLAGS holds one sticky flag per axis. Bit n is set at the clk edge that
writes an output beat of axis n with VIOLATED set into the output register,
the edge at which m_sol_tvalid rises for that beat. Such a beat ends an axis
that is exhausted with a violated constraint (*Darbuka-MPC Block
Specification*, section 2.2), because an early exit needs the residual flag
clear. A skipped axis, an early exit and an axis that ends within tolerance
leave the flag unchanged. Writing 1 to a bit clears it and writing 0 leaves it
unchanged. If a beat sets a bit in the same clk cycle as a write of 1 clears
it, the bit stays set, so no event is lost. The flags are cleared by rst_n and
kept through presetn alone. In revision A, the netlist-freeze revision,
AXIS_FLAGS reads zero and ignores writes. The flags are present from revision
B on. ID reads the same value in every revision, so firmware must take the
revision from the chip's own identification.

6. Concurrent Requests
======================

Where two requests meet on one address or resource, the outcome is as the
table states.

.. table:: Outcomes

   ====================================================  =================================================================
   case                                                  outcome
   ====================================================  =================================================================
   coefficient set for an axis during a solve            the axis being solved holds off its beats; another axis's
                                                         set loads, and that axis is skipped (SKIPPED) if its
                                                         flag is still clear when its turn comes
   APB write to BETA, RHO, TOL or EARLY_EXIT in a solve  used from the first axis start after the register is updated
   APB write clearing RUN in a solve                     the solve finishes; no solve starts after the register is updated
   COEF_AXIS written as a set's first beat is taken      the set takes the value from before the write
   first beat of a set as its axis starts                skipped or solved with the set before, by the edge of the
                                                         first beat (section 2)
   error and ERROR write of 1 to the same bit together   the bit stays set
   AXIS_FLAGS set and write of 1 to the same bit         the bit stays set (revision B on)
   parameter frame during a solve                        accepted once axis 3 has finished PRED or been skipped;
                                                         it is solved after the current solve
   second frame before the first is taken                held off with s_param_tready low
   output back-pressure                                  the beat is held; the next axis waits before its beat
   SOLUTION read during LOAD or a store                  waits until the bank is free, then completes
   SOLUTION read of an axis being stored                 returns the old or the new value, word by word
   rst_n alone during a stream transfer                  the frame or set is lost; the flags of a cut set stay clear
   rst_n alone during an APB access                      PSLVERR with PRDATA zero, or, if the acknowledge was already
                                                         in the pclk synchronizer, a normal completion with the data read
   presetn alone during an APB write                     the write completes whole or not at all
   presetn alone during an APB read                      the read is dropped; its data never answers a later access
   access in the first pclk cycle after presetn          completes normally
   access within 5 pclk cycles after rst_n ends          PSLVERR or a normal completion; from the 6th edge, normal
   ====================================================  =================================================================
