.. ===========================================================================
.. design_review.rst - design review findings and their fixes
.. ===========================================================================

=========================
Darbuka-MPC Design Review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below names the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named as in the testbench's run table.

.. table:: Findings of the first review

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   DR-1  With one working vector, the fold after prediction           serious   The sequencer selects the collected vector: lambda in PRED,     bench runs workload and active: outputs
         broadcast q, the first inner pass broadcast f, and the                 z in FOLD, z+ in the last INNER before a GPASS, lambda+ in a    and the whole stored z and lambda of
         G pass formed G y - h from the momentum point.                         GPASS. Warm start loads z0 and lambda0 into row state.          every axis checked against the model
   DR-2  With G' = G^T a scalar problem (H = 1, a = 0.5, c = -2,      serious   G' = -aG^T and P carries -a, in the specification and the       model test of the scalar case; bench run
         z <= 1, rho = 0.5) ran z = 2, 3, 4, 4 and ended exhausted.             model.                                                          active with constraints active at the
                                                                                                                                                optimum
   DR-3  Truncation leaves the 6 low bits of the lane results         serious   The 6 bits stay live to the VRF input register and synthesis    netlist query of the floorplan and scan
         unread, so synthesis removes them and a rounding ECO                   keeps them.                                                     target script, in CI
         cannot rebuild them within 400 cells.
   DR-4  Round-half-even on 0x7FFFFF gives 0x20000, which wraps to    serious   Rounding saturates at the positive limit. The narrowing stage   model test of the rounding vectors;
         the negative limit.                                                    keeps 2.0 ns of routed slow-corner slack at freeze.             routed slack of the narrowing stage
                                                                                                                                                (make narrowing: 4.691 ns in r05)
   DR-5  A flop added by an ECO finds no free clock leaf under the    serious   Leaves serving the narrowing stage, u_regs and u_seq carry      clock-leaf query of the target script
         fanout limit of 8.                                                     at most 6 sinks.                                                (r05: 0 leaves over 6 sinks, 106 free
                                                                                                                                                slots near u_regs)
   DR-6  Columns 30 and 31 come from one word and are selected in     minor     The loop budget counts both selects. The pass is 41 cycles      assertion on the read-to-read distance in
         consecutive cycles, which moves every later stage.                     at 16 lanes, and the read-to-read distance is 11 cycles.        the sequencer; bench figure
                                                                                                                                                iteration_cycles
   DR-7  A coefficient load paused by a solve left half the banks     minor     Loads go one axis set at a time into read-free bank cycles,     bench run coef
         new and half old.                                                      with a valid flag per axis; the sequencer skips an axis
                                                                                whose flag is clear.
   DR-8  An APB access waited for as long as the clk domain was in    minor     The clk reset state crosses to pclk and the access ends with    bench run resets
         reset.                                                                 PSLVERR.
   DR-9  Parameter intake takes 160 cycles, not 128.                  minor     The budget counts 160 intake cycles and the specification       bench figure period_cycles
                                                                                states the stall.
   ====  ===========================================================  ========  ==============================================================  ============================================

2. Second Review
================

A second reading of the plan found the cases below. Each is now a rule of the
specification, and a bench run covers it.

.. table:: Findings of the second review

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   R2-1  A frame sent during a solve overwrote p of all four axes,    serious   After a whole frame s_param_tready stays low until axis 3 of    bench run streams (frame during a
         so axes 1 to 3 combined new p with old bounds.                         that frame has finished PRED or been skipped.                   solve, second frame held off)
   R2-2  After rst_n in mid-frame the receiver counted on into the    serious   Counts restart at every TLAST. A frame or set counts only with  bench runs resets and streams
         next frame, and the coefficient loader set a valid flag                TLAST on exactly its last beat; others are dropped through
         over two half sets.                                                    their TLAST.
   R2-3  The clk reset state, used as data in the APB response        serious   The reset synchronizer's output passes two more pclk flops      bench run apb_resets (rst_n swept over every
         logic, changed asynchronously inside a wait state, so                  before the APB logic reads it, and rst_n's minimum length       cycle of one transfer)
         PREADY and PSLVERR could disagree.                                     covers the delay.
   R2-4  presetn alone, asserted while a write crossed into clk,      serious   Address, data and write flag are pclk registers without         bench run resets (presetn in mid-write)
         cleared address and data bits at different times, so a                 reset, loaded only by a new request. No request is raised
         partial value could be written.                                        until the old acknowledge has fallen.
   ====  ===========================================================  ========  ==============================================================  ============================================

3. Review of the Implementation Plan
====================================

The specification, with the changes of section 4, was reviewed against the
requirements in the same way. The findings and their fixes are below.

.. table:: Findings of the third review

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   R3-1  The first beat of a new set, taken in the cycle the          serious   The sequencer marks the axis as being solved first and          bench run coef
         sequencer sampled the axis's valid flag, changed one word              samples its valid flag two cycles later.
         of a set under the solve.
   R3-2  After presetn in mid SOLUTION read, the late read data       serious   The clk side drops a request that falls before it is            bench run resets (presetn in mid-read)
         answered the next access, and that access's write was lost.            acknowledged.
   R3-3  rst_n while pclk sampled an acknowledge cleared the read     serious   The read data register has no reset. The outcome table          bench run apb_resets (rst_n swept over a
         data, so a read completed OKAY with zero data.                         allows PSLVERR or a normal completion with the data read.       transfer)
   R3-4  At 8 lanes two result registers per lane cannot hold four    serious   One result register for each row a lane owns.                   lint and synthesis at 8 lanes only; the
         rows until collection.                                                                                                                 bench runs at 16
   R3-5  The point at which a register write takes effect was         minor     It takes effect at the clk register update; a start in the      bench run registers
         given as the end of the transfer, several cycles late.                 window may use either value.
   R3-6  The period budget's per-axis overhead was too small,         minor     The overhead is measured, and the bench holds period_cycles     bench figure period_cycles
         leaving less margin at 8 lanes than stated.                            to the specification's limit.
   R3-7  No outcome was given for an error and an ERROR clear in one  minor     The set wins; a COEF_AXIS write as a first beat is taken        bench run registers
         cycle, nor for a COEF_AXIS write as a set starts.                      leaves the set on the old axis.
   R3-8  SKIPPED beats left bits 42:39 open, EARLY after a fourth     minor     SKIPPED beats are zero but for axis and SKIPPED; EARLY only     bench runs skip and active
         GPASS was ambiguous, and SOLVES had no counting point.                 before the fourth GPASS; SOLVES counts at the axis 3 beat.
   ====  ===========================================================  ========  ==============================================================  ============================================

4. Changes to the Plan
======================

The implementation departs from the plan in the points below. Each was worked
through the same cases as the plan.

.. table:: Changes

   ========================================  ===================================================================
   change                                    reason
   ========================================  ===================================================================
   no 32 x 18 working-vector store           Every pass is chained to the one before it, and row j collected in
                                             one pass is element j of the next, so the vector is held in flight.
   pass of 41 cycles at 16 lanes             The coefficient read is issued two cycles early, so its select
                                             meets the broadcast element without waiting.
   FOLD after a GPASS started speculatively  The residual decision is known only after the FOLD's first read;
                                             on an early exit the FOLD changes no row state.
   SOLUTION window on APB                    Firmware and the testbench can read every stored z and lambda.
   ========================================  ===================================================================

5. ECO Reviews
==============

Each ECO's design was reviewed by working cases through its RTL change and
its register or number format, in the same way as the plan. The findings and
their answers are below.

.. table:: Findings of the ECO 2 review (revision B)

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   RB-1  The RTL patch alone left the registers run expecting the     serious   Revision B's bench patch expects the flags from the beats'      revision B bench runs registers and flags
         reserved zero at AXIS_FLAGS, and no bench check covered a              VIOLATED bits and adds a flags run: set by an exhausted axis
         set, a W1C clear, a set and clear in one cycle or presetn              only, W1C, set and clear in one cycle, rst_n, presetn alone,
         alone. Taking the axis from the axis port instead of the               accesses after each reset.
         beat still passed the active run.
   RB-2  The unit signal table did not list the beat signals that     minor     Row added in section 4.1 of the specification.                  document
         reach u_regs from revision B on.
   RB-3  Firmware cannot tell revision A from revision B, since ID    minor     None in the block: ID names the block, and the chip's own       document (interface, AXIS_FLAGS)
         is unchanged and a revision A reads AXIS_FLAGS as zero.                identification names the revision, as the interface document
                                                                                states.
   ====  ===========================================================  ========  ==============================================================  ============================================

The cases below showed no fault: a beat held back by output back-pressure
during a W1C write, RUN cleared in a solve, a last dual update within
tolerance at the fourth outer iteration, early exit on and off, a skipped
axis, the APB read racing a set, the W1C write crossing from pclk, presetn
alone during a W1C write, rst_n in the cycle that a beat is written, a read
during the clk domain's reset, and the read of every other address.

.. table:: Findings of the ECO 1 review (revision C)

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   RC-1  Synthesis maps the increment as a ripple chain, since the    minor     The reserve's reasoning in section 11 is corrected. Revision    routed slack of the narrowing stage on
         path has slack, and a trial graft cost the narrowing stage             C's narrowing stage is held to positive slack and its figure    revision C's final database
         4.0 ns: 0.817 ns left, where the 2.0 ns reserve assumed                is recorded before and after the ECO.
         about 1.7 ns of gates.
   RC-2  The 400-cell budget did not say whether fill cells count,    minor     The budget counts the frozen check's cells added and moved.     frozen check of revision C, goal
         and a trial graft replaced 631 fill cells with 760.                    Fill stays in place except where a new cell needs its room.     eco_cells
   RC-3  The cases README undercounted the words that change          minor     Sentence corrected.                                             model test of the vectors case
         without the saturation guard.
   RC-4  The committed bench read only the truncation cases and had   minor     Revision C's bench patch adds a case folder plusarg and the     revision C bench runs, all with
         no vectors run, so nothing checked the rounding at the                 vectors run; every revision C run reads tests/cases/round.      +cases=tests/cases/round
         ports.
   ====  ===========================================================  ========  ==============================================================  ============================================

The cases below showed no fault: all 2^24 inputs of the patched narrowing
against the model, each broadcast source (only the collection is rounded),
every collected vector and the stored z and lambda, the warm start of a
rounded value, ties on both sides of zero, the saturation guard against the
sign, a rounded z against its bounds, the residual test and the ECO 2 flag on
a rounded z, the 8-lane timing of the narrowing, and the cell estimate of the
new cone.

A review of release 1.0 read its ECO scripts, sign-off configurations,
hand-off views and bench against the requirements. Its findings and the
answers of release 1.1 are below.

.. table:: Findings of the release 1.0 review

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   G1    Revisions B and C kept +0.032 and +0.031 ns of setup slack   serious   Each ECO round is timed at four corners on each RC corner's     run r17 (ECO against sign-off readings);
         at the slow corner against revision A's +0.276 ns: the                 own parasitics, extracted as sign-off extracts them, and new    release run r18, sign-off of B and C,
         ECO's new loads slowed the APB read path, and its nominal              and touched paths are mended to A's worst slack plus a          ``make eco-b-readings``, ``eco-c-readings``
         extraction read the path 0.4 ns better than sign-off.                  measured guard. Start nets with new loads on a short path are
                                                                                split by a buffer at their driver (section 11.3).
   G2    Neither frozen table kept an item that covers the grid,      serious   The frozen tables keep the grid-only layers TopMetal1 and       sign-off frozen check of B and C, r18;
         though the README cited the frozen check for it.                       TopVia1. The Metal1 rails, Metal5 straps and their vias are     ``make eco-b-grid``, ``eco-c-grid`` (seen
                                                                                compared by the project's own supply wiring check (section      to fail on a moved rail)
                                                                                11.2).
   G3    Sign-off and the layout time with cell library 0.1.3; with   minor     The integration notes name 0.1.3 for sign-off and the views,    ``make kit-timing-a``, ``-b``, ``-c``;
         the kit's 0.1.4 revision A fell to +0.047 / +0.044 ns, and             the hand-off models now read 0.1.3 as sign-off does, and the    the ECO's kit corners
         B and C were not timed with it.                                        README gives each revision's figures under 0.1.4. The ECO
                                                                                keeps new and touched paths non-negative under 0.1.4.
   G4    The hand-off SPEF files scaled nominal values by their unit  minor     Each file holds its corner's values under a plain unit and is   ``make spef-compare-a``, ``-b``, ``-c``,
         line, so a reader that ignores the unit reads nominal                  compared net by net with sign-off's extraction.                 r18
         parasitics at every corner.
   G5    The timing models covered mode func only, so the chip's      minor     Models of mode shift at each corner, each written by a run of   ``make handoff``, r18
         scan timing had no view of the block.                                  its own with one corner loaded.
   G6    One coefficient bench check failed in the event-driven       minor     The bench's cycle count moves by a non-blocking update in a     ``make bench-event`` in ``make test``;
         simulator: the bench's cycle counter raced the stream                  process of its own.                                             sign-off bench and mutants
         source on the clk edge.
   ====  ===========================================================  ========  ==============================================================  ============================================

A review of release 1.1 read its revisions, bench, hand-off views and
documents. Its findings and the answers of release 1.2 are below.

.. table:: Findings of the release 1.1 review

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   H1    The coefficient loader's write hold-off was never            serious   The interface document states the outcome by the edge of a      bench run ``coef_start``, seen to fail
         exercised: with it tied low all seven bench runs passed,               set's first and last beat against the start of its axis. A      with the hold-off tied low in both
         since no run took a set's first beat as the sequencer                  bench run places those beats from T - 1 to T + 3 on axes 0      simulators; ``make bench``,
         samples that axis's valid flag. Source and checker shared              and 2. Sources, sink and APB master have generators of their    ``bench-event``, ``eco-b-bench`` and
         one random generator.                                                  own.                                                            ``eco-c-bench`` in ``make test``
   H2    The README had 389 lines and three tables of about 40 rows.  minor     The README opens with the design, the picture and one table     README; integration notes, section 6
                                                                                of targets with a column for each revision. The detail of
                                                                                each revision moved to the integration notes.
   H3    Continuous integration with 15 checks was not timed after    minor     ``.ci/run`` was timed from a clean clone with an empty home     run r19 (CI time)
         release 1.1.                                                           folder. Revisions D and E add no bench: their RTL is B's and
                                                                                C's, whose benches run.
   H4    No timing model was read back.                               minor     ``make model-check-R`` reads the mode func models of the slow   integration notes, section 1.1; seen to
                                                                                and fast corners as one cell with the block's constraints and   fail on a changed model
                                                                                compares each interface with sign-off's flat slack. The resets
                                                                                are shown and not judged.
   H5    The ECO guard stayed at 0.045 ns though the readings agreed  minor     Revisions D and E take guards of 3 ps for setup and 1 ps for    specification, section 11.3;
         with sign-off's within 3 ps.                                           hold, from the agreement measured in run r18.                   ``make eco-d-readings``, ``eco-e-readings``
   ====  ===========================================================  ========  ==============================================================  ============================================

Revisions D and E were built in trials before their release run. The spare
plan changed after each trial that failed a rule, as the table below shows.
The mapping of revision E met its targets at the first trial and did not
change.

.. table:: Changes of the spare plan after a failed trial

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   S1    First trial of D: 2,024 spare cells (1.3% of the block), a   minor     Standard islands on a 430 um grid, free sites taken only        run r19, trials 2 and 3
         spare flop placed up to hundreds of um from its island,                within 48 um of the island's centre, spare flops only on
         and one on a leaf behind a clock gate.                                 leaves of the core clock ahead of any clock gate.
   S2    First trial of D: at the narrowing stage six types were      serious   Narrowing islands carry more OAI, AOI and NAND4 gates, and      patch step of revision E (twice-over
         found fewer than twice over within reach of ECO 1's                    the reach is set at 40 um from the stage's registers, from      count), ``make spare-reach``
         mapped need (AOI, OAI, NAND4, OR4, NAND2B, NOR2).                      the slack that ECO 1's 19-level path may spend on wire.
   S3    Second trial of D: removing A's eight clock buffers without  serious   The buffers stay in revision D (specification, section          run r19, trial 3, sign-off of D
         sinks made the launch clocks of two banks' address                     11.4).
         registers earlier: hold at those SRAM pins fell to +0.0811
         ns against A's +0.0826.
   S4    Second trial of D: at the register file four types were      minor     Register file islands carry more NOR2, AND2 and NAND3 gates     ``make spare-reach``
         found fewer than twice over within 80 um of ECO 2's mapped             and one OR4 in four.
         need (NOR2, AND2, NAND3, OR4).
   ====  ===========================================================  ========  ==============================================================  ============================================

6. Review of the Speed Grade
============================

The plan for revision F (specification, section 12), with its limits, was
reviewed against the block's specification, interface, runs and bench runs,
for faults in ordinary operation, at limits and mode changes, and against the
budgets. Its arithmetic was found right. The table gives the five faults and
their fixes.

.. table:: Findings of the speed-grade review

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   SG-1  Axis 2's first beat one edge after its solve starts. A       serious   F adds no register at a port. The loaders form each next        bench runs coef_start, coef and streams on
         register under each s_coef pin clears the valid flag one               state for both values of the handshake, and TVALID and TLAST    F's RTL (``make f-bench``, Verilator, and
         edge later, after the sequencer sampled it, so axis 2 is               select between them (section 12.4).                             ``make f-bench-event``, four states)
         solved on the old set where SKIPPED is due; frame intake
         moves by one edge as well.
   SG-2  Loop stages added at stages 2 and 5 leave stage 5 to 6 at    serious   The cuts come from a table of every endpoint of revision C's    run r21 (the table); F's routed slack of
         about -0.27 ns at 5.55 ns with the loop already at 13                  routed layout under +0.15 ns at 5.55 ns. One stage splits       stage 5 to stage 6 at sign-off
         cycles, and C's rounding path at about +0.28 ns.                       stage 5, the bound differences move into it, and the operand
                                                                                copies take the lane's fanout (section 12.2).
   SG-3  A set loaded for another axis during a solve, with one more  serious   No register is added between the write slot and a bank. One     bench run coef on F; ``make f-write-slot``
         register on the write path: the write lands on a read, the             that is added must be matched by an earlier slot, and the       (the assertion fires on a write delayed by
         lane drops it, and the valid flag is still set.                        lane's assertion holds that a write never meets a read.         one cycle)
   SG-4  F's first synthesis in the frozen outline: A's cells and     serious   F takes its own outline at its RTL freeze, 56% of its own       ``make f-checks``: utilization and north
         macros fill 55.9% of the core, and the added scan flops and            cells and macros, with the block's north edge and pins,         edge against A's final DEF; the die area
         upsizing put F near 58% before spare cells.                            growing south, under 7 mm2 (section 12.7).                      goal of F's limits
   SG-5  The rounding is refused after F's base layers are            minor     F carries C's function. A truncating F is a later job with      the plan's statement; no test in this job
         committed: F's locked bench expects rounded results, so a              revision B's bench and cases, made on F's spare cells.
         truncating F fails every solve and has no RTL to prove
         against.
   ====  ===========================================================  ========  ==============================================================  ============================================

The review also noted, as no fault, that the bank clock lead at 5.55 ns
holds only with a low clock slew at the macro, so F's clock tree check takes
its own lead and slew, and that the scan ports in mode func and the bounds
between pclk and clk are derived again for 5.55 ns.

7. Review of Revision F at its Freeze
=====================================

Revision F's first full pass (run r23) was reviewed against its own runs and
limits. The table gives the findings, each fixed at its cause in runs r24 to
r26 or left open with its reason.

.. table:: Findings of the review of revision F at its freeze

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   K1    F's global route left 43 tracks of overflow, 34 of them in   minor     The edge strips keep their whole Metal2 and Metal4 capacity     runs r25 and r26: no overflow in any
         the west edge strip, where the west lanes' bank write data             ahead of every global route (``flow/edge_strips.tcl``), and     global route of F
         pass each pair of banks; detailed routing cleared them.                partial blockages hold placement back at the corners of the
                                                                                channel mouths (``flow/channel_mouths.tcl``).
   K2    F's islands went in on the routed database, so 12 of its     serious   The islands go in after global placement and ahead of scan      run r26: 38 of 38 spare flops clocked and
         spare flops found a clock leaf.                                        stitching and the clock tree (specification, section 12.8).     in chains (spare report); ``f-spare-reach``
                                                                                                                                                fails for a truncating F, listed
   K3    The parameter bank's reads kept +0.057 ns, and the tree      serious   Its lead is derived from its own macro (check 0.78 ns, aim      run r26: +0.163 ns func setup at slow;
         check judged only the coefficient banks.                               0.83 ns); the check takes all 18 banks; repair works to a       ``make f-checks`` (clock tree 40/40)
                                                                                setup margin of 0.10 ns (section 12.6).
   K4    F's functional SDC repeated the block's with three figures   minor     One SDC per mode with the core period as a variable; F's set    F's sign-off (both modes); A to E rebuilt
         changed, and F's mode shift bounded resets and crossings at            it to 5.55 ns.                                                  byte for byte in runs r24 and r26
         6.25 ns.
   K5    Mutants 3 and 90 survive the locked bench, and run coef      minor     An extra bench of revision F with tests written from the        ``make f-extra-mutants`` (3 caught); F's
         passes with every bank write delayed onto a read.                      specification (``tb/pending`` keeps the locked bench's rows).   sign-off mutants 29/30 and 18/20
   K6    Cell library 0.1.4 was not timed on F.                       minor     ``make kit-timing-f``: -0.121 ns of setup at the slow corner    runs r24 and r26; integration notes,
                                                                                and -0.056 ns of hold at the fast corner under 0.1.4, left as   section 6.5
                                                                                an analysis.
   ====  ===========================================================  ========  ==============================================================  ============================================

8. Review of the Power Recovery Plan
====================================

The plan for revision F's power recovery (specification, section 13), with
F's energy goal, was reviewed against F's specification, RTL, patch, clock
tree and spare scripts and run r26. Its arithmetic was found right (10,408
nJ against 8,951 nJ a control period; about 179 mW at 8,990 cycles). The
table gives the five faults and their fixes.

.. table:: Findings of the power recovery review

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   PR-1  The stream input registers of the loaders load on enables    serious   No gate's enable cone reaches an input port; the stream input   ``make f-gate-enables`` (fails on a
         that TVALID reaches: a registered enable stores the next               registers keep their hold multiplexers (section 13.2).          hand-written netlist with a port-driven
         beat, and an enable from the port exceeds the +0.24 ns that                                                                            enable); bench runs coef, coef_start and
         the port budget leaves.                                                                                                                streams on F
   PR-2  Gated groups of 50 to 130 flops a lane with no latency       serious   A latency budget per gate group: its place in the tree, the     F's clock tree check (skew, leads);
         budget: the gate's delay lands on its flops and skew passes            arrival of its registers against the mean, and the enable's     sign-off's gating checks at slow and fast;
         0.35 ns, or the enable from afar cannot lead its gate.                 slack (section 13.3).                                           ``make f-gate-slack`` in run r27
   PR-3  Gating u_regs leaves the ECO provisions no free-running      serious   u_regs, u_apb, u_seq and the pclk domain stay ungated; F's      ``make f-checks`` (leaf check), sign-off's
         leaf beside the register file, and a crossing would end in             leaf report marks gated leaves and the targets check counts     crossings check
         a gate's latch.                                                        only free-running ones.
   PR-4  A mutant that opens a gate more often changes no output      serious   One assertion per gated group on the stage valids, that the     ``make f-gate-faults``: 7 of 10 gates tied
         and survives where the proof does not finish.                          group holds after its stage was not valid.                      open end in their assertion; 3 reload only
                                                                                                                                                what they hold (listed)
   PR-5  Keeping every register that is read outside its stage on     moderate  A register stays free-running only where it must load while     the power table by group (section 13.1),
         the running clock gives away acc_q, read_q and the results             its stage is not valid, and the RTL says why.                   run r27
         (about 11 mW).
   ====  ===========================================================  ========  ==============================================================  ============================================

9. Review of Release 1.3
========================

A review of release 1.3 read its revisions, hand-off views and documents.
The table gives its findings and the answers in revision F.

.. table:: Findings of the release 1.3 review

   ====  ===========================================================  ========  ==============================================================  ============================================
   id    failing case                                                 severity  fix                                                             covered by
   ====  ===========================================================  ========  ==============================================================  ============================================
   L1    The first cell behind a pin, or a pin's driver, stands far   serious   In F each signal port's buffer stands within 50 um of its pin   ``make f-port-distance`` (fails on release
         from it (F: parameter data 913 um median, scan inputs up to            and is kept through repair (specification, section 13.5); A     1.3's layout); F's model read-back
         2.0 mm), so the chip's driver drives the block's wire and              to E keep their wires, given in the integration notes.
         F's model reads hold too easy at two interfaces.
   L2    The tree step climbs at most six levels; after three of      serious   F's own tree step feeds each bank from a chain tapped up to     run r27 and the placements of section 13.3
         five placements of run r25 the parameter bank reached only             the clock port and stops the flow on a lead under its check.
         0.62 to 0.81 ns of lead.
   L3    A truncating F needs 28 NAND2 and 4 inverters at the         minor     F's narrowing islands hold twice the larger need of both        ``make f-spare-reach`` (passes in r27)
         narrowing stage, where 22 and 3 stand in reach.                        later changes (section 12.8).
   L4    F's clock skew rose from 0.246 to 0.328 ns with no cause     minor     The cause is stated with the registers and branches at both     ``make f-skew``, run r27
         given.                                                                 ends (section 13.3).
   L5    ``runs/signoff.csv`` kept F's r24 figures.                   minor     The record takes the figures of the layout that is released.    sign-off's record check
   L6    The README had 240 lines.                                    minor     The detail moved to the integration notes.                      README
   ====  ===========================================================  ========  ==============================================================  ============================================
