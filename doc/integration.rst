.. ===========================================================================
.. integration.rst - notes for chip integration
.. ===========================================================================

=========================
Darbuka-MPC Integration
=========================

1. Views
========

The block has five revisions. Revision A is the frozen netlist, revision B
adds the sticky per-axis flags of ECO 2 to it, and revision C adds the
round-half-even narrowing of ECO 1 to revision B. ECO 2 went first because
the next stepping's firmware needs it in any case, while the rounding waits
for the customer's approval. Revision D is revision B with islands of spare
cells, and revision E makes ECO 1 on D's spare cells in metal and via layers
alone (specification, sections 11.4 and 11.5). Revision A serves only as the
start of the others.

Revisions D and E have the same base layers: every cell and fill cell of E
stands where it stands in D, and E differs from D only in metal and via
layers. Revisions B and C differ in their base layers from each other and
from D. The table gives what the chip takes in each case.

.. table:: Revision taken by the chip

   ========================================  ============================================
   case                                      chip takes
   ========================================  ============================================
   rounding approved before the base layers  revision C (or E on D's base layers)
   are committed
   rounding refused before the base layers   revision B (or D)
   are committed
   base layers committed before the answer   D's base layers, then D's metal if the
                                             rounding is refused and E's if approved
   ========================================  ============================================

``make handoff`` writes the views below into ``build/handoff/a`` to ``e``
from the final database of each revision. Each is rebuilt when that database
or the scripts change. No revision moves a pin or a macro, so the pin order
is the same in all five. The abstract LEF of A, B and C is the same, and so
is that of D and E. D's differs from B's only in the antenna metal areas of
``s_param_tdata[11]`` and ``s_param_tdata[14]`` (at most 0.19 um2 more on
Metal2), whose port nets the router rewired beside a spare island (run r19).

Release 1.3 is commit 6a98087: its release run r26, ``make signoff`` with
the sign-off command's release bars from a clean checkout, signed off all
six revisions, and ``make handoff`` of that commit built the released views
(``runs/r26_release.rst``). The views of A to E equal those of release 1.2.
Release 1.1 is commit d6934be (run r18). Release 1.1 replaces release 1.0 (commit
46fef66), whose revisions B and C kept less setup margin and whose views had
scaled SPEF units, no mode shift models and models timed with cell library
0.1.4.

.. table:: Hand-off views

   ==========================  ==================================================================
   file                        contents
   ==========================  ==================================================================
   ``darbuka.gds``             layout, with the kit's SRAM and cell layouts merged
   ``darbuka.lef``             abstract: outline, pins, and obstructions on Metal1 to TopMetal1
   ``darbuka.v``               routed netlist without fill cells, scan inserted
   ``darbuka_slow.spef``       parasitics at max RC (slow corner)
   ``darbuka_typ.spef``        parasitics at nominal RC (typical corner)
   ``darbuka_fast.spef``       parasitics at min RC (fast corner)
   ``darbuka_func.sdc``        constraints of mode func with every port delay written out
   ``darbuka_shift.sdc``       constraints of mode shift with every port delay written out
   ``darbuka_func_slow.lib``   timing model, mode func, slow_1p08V_125C
   ``darbuka_func_typ.lib``    timing model, mode func, typ_1p20V_25C
   ``darbuka_func_fast.lib``   timing model, mode func, fast_1p32V_m40C (SRAMs at m55C)
   ``darbuka_shift_slow.lib``  timing model, mode shift, slow_1p08V_125C
   ``darbuka_shift_typ.lib``   timing model, mode shift, typ_1p20V_25C
   ``darbuka_shift_fast.lib``  timing model, mode shift, fast_1p32V_m40C (SRAMs at m55C)
   ``darbuka_pins.txt``        pin order: edge, name, layer and centre of every signal pin
   ==========================  ==================================================================

The chip's functional timing reads the mode func models, and its scan timing
the mode shift models. Each library is named after its file (for example
``darbuka_shift_fast``), so that models of both modes can be loaded together.
Each timing model is written in a session of its own with one corner loaded,
because with several corners loaded the fast model takes the slow corner's
clock-to-output delays and hides hold misses at the chip. The models are
written with ideal input drive, so that the chip's own drivers are not
counted twice.

The models and constraints are timed with the Liberty files that sign-off
uses: the platform's copy of the standard cell library, revision 0.1.3, and
the same SRAM views as sign-off at each corner. The kit's own standard cell
library, revision 0.1.4, gives lower margins. ``make kit-timing-a`` (and
``-b``, ``-c``) times the same layout with 0.1.4, and the targets tables of
section 6 give each revision's worst setup and hold under both revisions.

Each SPEF goes with the timing models and Liberty corner of the same name, for
example ``darbuka_func_slow.lib`` and ``darbuka_shift_slow.lib`` with
``darbuka_slow.spef``. The constraints of both modes are written with the
slow SPEF. The kit's extraction rules hold one nominal model, so max and min
RC multiply every capacitance by 1.12 and 0.88 and keep the resistance, as
sign-off's extraction does. Each file holds its own corner's values under the
plain unit line ``*C_UNIT 1 PF``, so a reader needs no scale of its own.
``make spef-compare-a`` (and ``-b``, ``-c``) compares the three files net by
net with sign-off's extraction of the same layout, applying each file's own
unit line, and fails on any net or value that differs by more than a relative
1e-5. In release run r18 all nine files of the three revisions passed, with a
largest relative difference of 4.4e-16.

The models leave out the crossing exceptions between clk and pclk, which use
``-from`` and ``-to`` between registers inside the block. The bounds of the
clk and pclk crossings and of the two resets' synchronizers lie inside the
block and are closed there. No crossing reaches a port, so the chip times
each port against its own clock only.

1.1 Model Read-Back
-------------------

``make model-check-a`` (and ``-b`` to ``-e``) reads the mode func models of the
slow and fast corners back, each in an ``sta`` session of its own, as the
one cell of a top. The top takes the constraints of mode func with their
driving cells and loads. Its worst setup slack at the slow corner and worst
hold slack at the fast corner at each interface's ports are compared with
sign-off's timing of the same layout, read from the sign-off output that
``SIGNOFF_OUT_a`` names. The interfaces are the coefficient stream
(``s_coef_*``), the parameter stream (``s_param_*``), the solution stream
(``m_sol_*``), APB (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,
``prdata``, ``pready``, ``pslverr``), scan (``scan_*``) and the resets
(``rst_n``, ``presetn``).

The port budgets count from the clock arrival at a reference register
inside the block, which a model cannot carry, and the hand-off views give
no such arrival by corner. Each port delay of the top is therefore moved by the arrival at
sign-off's reference register of the same corner, the late one for setup and
the early one for hold, so that the chip's registers are clocked with the
block's. Sign-off records the midway arrival, and the early and late ones
follow from the 5% derates. Note that the models' delay arcs are nominal and
take the chip's derates, while their setup and hold arcs already hold the
block's derated paths, so the top keeps the constraints' derates.

The check passes where the model's slack minus sign-off's lies from -50 to
+10 ps at setup and from -10 to +10 ps at hold. A model that reads more
slack than sign-off could hide a miss at the chip, so only 10 ps is allowed
that way, about three times the largest such difference measured. On a long
port net the model, characterized from an ideal edge at its pin, reads the
wire slower than the flat timing, which costs APB 40 ps of setup slack at
``psel`` (0.19 pF). A missing model, report, port arc or interface figure
fails the check.

The model read-back of run r19 (development), on revision A's layout with
the slack check of ``signoff run signoff/darbuka.toml --only slack``, gave
the figures below (ns). Setup is at the slow corner and hold at the fast
corner.

.. table:: Model read-back, run r19 (development), revision A

   ===========  ===========  ==========  ==========  ==========  =========  ==========
   interface    model setup  flat setup  difference  model hold  flat hold  difference
   ===========  ===========  ==========  ==========  ==========  =========  ==========
   coefficient  +0.4465      +0.4445     +0.0020     +0.0814     +0.0827    -0.0013
   parameter    +0.5819      +0.5803     +0.0016     +0.2318     +0.2284    +0.0034
   solution     +2.1953      +2.1978     -0.0025     +0.1612     +0.1603    +0.0009
   APB          +7.8365      +7.8762     -0.0397     +0.1451     +0.1440    +0.0011
   scan         +0.7918      +0.7919     -0.0001     +0.0978     +0.0972    +0.0006
   resets       +4.4551      +3.7818     +0.6733     n/a         n/a        n/a
   ===========  ===========  ==========  ==========  ==========  =========  ==========

The resets are shown but not judged, and the check says so in a note line.
The constraints bound the wire from ``rst_n`` and ``presetn`` to the
synchronizers by ``set_max_delay -ignore_clock_latency``, while the models'
reset arcs count from the clock pin and so take off the clock arrival at the
synchronizer. Read through a model, the bound shows 0.67 ns more slack than
at sign-off at the pclk synchronizer ``u_apb.u_core_reset_sync``, whose early
clock arrival is 0.70 ns, and 1.91 ns more at the clk synchronizer
``u_reset_clk``. The chip therefore must not take the reset wire's timing from
the models. It takes the bound from the hand-off constraints of mode func,
which hold the same ``set_max_delay`` lines. The resets have no hold figure,
since their hold is a false path.

Sign-off keeps only the worst path of each endpoint, so an input port shows
in its figures only where such a path starts at it. Such a figure is one
of the port's paths, so the port's own worst slack is at most that, and a
model that reads more slack than it is at least that much too easy. The
check therefore also judges each port that shows in sign-off's figures, on
that side alone: a port whose model slack exceeds sign-off's figure by more
than 10 ps fails, and the failure line gives the count of such ports of
each interface and the worst of them. The other side is judged by interface
only. On the long input nets of A to E the models read up to 34 ps more
hold slack at the fast corner than flat timing (run r31), the same wire
effect as at ``psel`` (section 6.7), and those models fail that way; F's
pass.

The check was seen to fail on a changed model, a copy of the slow model
whose setup arc of ``s_coef_tvalid`` had every value multiplied by 1.5:

.. code-block:: text

   python3 checks/model_readback.py build/model_check/changed build/signoff/slack_a \
       --output build/model_check/changed/check \
       --cell-library slow=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       --cell-library fast=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
   FAIL  setup slow coefficient: model +0.2386, flat +0.4445, difference -0.2059 ns outside -0.050 to +0.010

2. Placement at the Chip
========================

The block must be placed unrotated (R0), with its north edge against the drive
subsystem's abutting ports. The three streams stand on the north edge in the
order coefficient, parameter, solution, each least significant bit first, and
``darbuka_pins.txt`` lists them west to east. APB, clocks, resets and scan
stand on the west edge.

Signals and clocks route on Metal2 to Metal5 inside the block, and Metal1
carries only the cells' own shapes and the rails. The grid uses Metal5 and
TopMetal1, and the supply pins are the TopMetal1 stripes (VDD and VSS).
TopMetal2 is free for the chip. The layout carries no density fill. The
chip's fill run must cover the block.

3. Clocks and Timing
====================

Port budgets count from the mean clock arrival inside the block. The chip's
clock tree must therefore deliver clk and pclk to the block's clock pins so
that the block's mean insertion delay below lines up with the chip's own
registers on each interface. The clock tree
check of run r12 measured the late arrival at the registers, at the slow
corner, as shown below.

.. table:: Clock arrival, run r12

   =====  ==============  ===========  =========
   clock  earliest (ns)   latest (ns)  mean (ns)
   =====  ==============  ===========  =========
   clk    1.843           2.132        1.979
   pclk   0.710           0.723        0.719
   =====  ==============  ===========  =========

clk and pclk are asynchronous. In mode shift both run at 25 MHz with scan_en
held at 1. scan_en must be 0 in mode func.

4. Power
========

The block's static IR drop counts from its own TopMetal1 supply pins, fed all
along, and is the block's share of the 3% limit per rail. The drop of the
chip's grid down to those pins adds to it.

5. Resets
=========

rst_n resets the clk domain and presetn the pclk domain. Each is asserted
asynchronously and released through the block's own synchronizer. The minimum
lengths and what each reset alone does are given in the specification,
section 8.3.

6. Revisions
============

The netlist was frozen at commit 9b1fd7c as revision A. From then on the
frozen RTL, constraints and flow scripts stay as they are, and each ECO is a
script on a routed database (specification, section 11.1). Section 1 gives
the revisions and their order. Every figure of sections 6.3 and 6.4 comes
from the release run r20 of release 1.2 at commit 19406e8 unless its row
names another run (release 1.3's run r26 rebuilt A to E byte for byte and
gave the same figures), section 6.1 keeps release 1.1's run r18, and
section 6.5 gives revision F from run r26.

6.1 Release 1.1
---------------

Release 1.1 changed the ECO scripts, the hand-off, the bench and the
documents, not revision A, whose final DEF is that of r16 byte for byte. The
changes are listed below.

- The ECO times every round at the slow and fast corners on each RC corner's
  own parasitics, extracted as sign-off extracts them, with both revisions of
  the cell library. New and touched paths are mended to revision A's worst
  func slack plus a measured guard, and start nets that carry new loads on a
  short path are split by a buffer at their driver. Release 1.0's ECO read
  B's worst path 0.4 ns better than sign-off, and B and C kept only +0.03 ns
  (*r17 ECO Timing on Sign-off's Parasitics*).
- Sign-off's frozen check of B and C covers the grid-only layers, and the
  project's own check compares the supply wiring on the shared layers.
- The hand-off SPEF files hold each corner's values under a plain unit, the
  models cover mode shift as well, and models and constraints read the same
  cell library as sign-off (0.1.3).
- The bench's cycle counter no longer races the stream source, so the bench
  passes in the event-driven simulator too (``make bench-event``, in CI).

The findings behind these changes are rows G1 to G6 of the design review
(*Darbuka-MPC Design Review*). The table below sums up each revision of
release 1.1.

.. table:: Revisions, release 1.1 (run r18, commit d6934be)

   ========================  ========================  ========================  ========================
   figure                    A (freeze)                B (ECO 2)                 C (ECO 1)
   ========================  ========================  ========================  ========================
   sign-off, release bars    PASS, 30 passed           PASS, 31 passed           PASS, 31 passed
   start database            built by ``make``         A's final database        B's final database
   synthesized cells         134,718 (18,506           135,701 (18,510           134,964 (18,510
                             flops)                    flops)                    flops)
   cells added / removed /   n/a                       112 / 48 / 0              91 / 64 / 0
   moved (goal: added and
   moved at most 400)
   func setup / hold (ns)    slow +0.276 / +0.132      slow +0.276 / +0.132      slow +0.276 / +0.132
                             typ +1.382 / +0.107       typ +1.381 / +0.107       typ +1.382 / +0.107
                             fast +1.916 / +0.083      fast +1.916 / +0.083      fast +1.916 / +0.0825
   shift setup / hold (ns)   slow +0.714 / +0.132      slow +0.453 / +0.132      slow +0.457 / +0.132
                             typ +3.039 / +0.107       typ +2.910 / +0.107       typ +2.912 / +0.107
                             fast +4.289 / +0.083      fast +4.224 / +0.083      fast +4.225 / +0.0825
   margin taken from A:      none (reference)          none: +0.276 / +0.453     setup none: +0.276 /
   worst setup, slow,                                  (1.0: +0.032 / +0.032)    +0.457; hold 0.08 ps
   func / shift, against                                                         (+0.0825 against
   A's func +0.276 ns                                                            +0.0826)
   worst new or touched      n/a                       +0.4534 / +0.4533         +1.0791 / +1.0791
   path, setup slow (ECO /                             (within 3 ps on ten)      (within 0.1 ps on ten)
   sign-off reading)
   cell library 0.1.4:       func +0.047 / +0.044      func +0.047 / +0.044      func +0.047 / +0.045
   setup slow / hold fast,   shift +0.634 / +0.044     shift +0.395 / +0.044     shift +0.398 / +0.045
   func and shift (ns)       (kit-timing, r18)         (kit-timing, r18)         (kit-timing, r18)
   static IR drop            0.10% VDD, 0.13% VSS      0.10% VDD, 0.13% VSS      0.10% VDD, 0.13% VSS
   equivalence with its RTL  EQUIVALENT                EQUIVALENT                EQUIVALENT
   narrowing stage slack     4.823 ns                  4.824 ns                  0.978 ns
   hand-off views            ``build/handoff/a``       ``build/handoff/b``       ``build/handoff/c``
   ========================  ========================  ========================  ========================

6.2 Closed and Open
-------------------

At release 1.1 the three revisions are signed off and released, and each
final netlist is proved equal to its RTL with scan held off. Each layout
passes the project's own checks (targets 17 of 17, clock tree 20 of 20, route
check, scan shift through 20 chains of 18,494 flops in A and 18,498 in B and
C, the four-state reset check of its RTL, and for B and C the supply wiring
against the start database). The pin order and LEF abstract are the same for
all three. Revisions B and C keep revision A's worst func setup slack at the
slow corner in both modes, and the ECO's reading of its ten worst paths
agrees with sign-off's within 3 ps. ``tb/pending`` is empty.

The open items and known weaknesses below are not sign-off items.

- Revision C's worst hold at the fast corner is +0.0825 ns against revision
  A's +0.0826 ns, 0.08 ps less. The path, from ``s_coef_tdata[32]`` to
  ``u_coef.queue_data_q[0][32]``, is not touched by either ECO: the port's
  input delay counts from the clock arrival of a reference register near the
  tree's mean, and that arrival moved by 0.2 ps between the layouts
  (*r17 ECO Timing on Sign-off's Parasitics*).
- The ECO's guard stays at the 0.045 ns measured in its first trial, though
  its readings now agree with sign-off's within 3 ps; it costs margin only.
- Timing uses the platform's copy of the standard cell library (0.1.3), as
  the flow, sign-off and the hand-off models do. With the kit's 0.1.4, whose
  input pin capacitances have a range, every revision falls to +0.047 ns
  setup (revision A's lane paths) and +0.044 to +0.045 ns hold (the
  coefficient port); the ECOs' own paths keep +0.39 ns and more.
- The DRC deck ran without the kit's extra rules and density rules, as
  sign-off does above 10,000 cells, at a release too.
- Eight clock buffers in revision A drive no sink; the project's clock tree
  and narrowing checks use the flow's nominal parasitics, sign-off its own
  per-corner extraction.
- The bench leaves the coefficient loader's hold-off untested: with it tied
  off in a copy of the RTL all seven runs still pass, because no run takes a
  first beat in the cycle in which the sequencer samples that axis's flag.
  The stream source and checker also share one random generator, so the
  streams run draws a different pattern in each simulator
  (*Darbuka-MPC Testbench*, section 5).
- No timing model was read back into a chip-level session.

6.3 Targets and Results
-----------------------

The three tables give the specification's targets against each revision's
measured results in the release run r20, with the report or check that gave
each figure. The final databases of r18 were lost with its machine, and r20
rebuilt and signed off A, B and C again, with the figures that r18 recorded.
Revision A, rebuilt from the RTL, gave the results below.

.. table:: Targets and results, revision A (run r20, commit 19406e8)

   =========================  ======================  =======================  =============================
   target                     specification           measured                 source
   =========================  ======================  =======================  =============================
   core clock, setup at slow  6.25 ns, slack >= 0     +0.276 ns                sign-off r20
   hold at slow and fast      slack >= 0              +0.083 ns (fast)         sign-off r20
   modes and corners timed    func, shift; slow,      all passed               sign-off r20
                              typical, fast
   uncertainty                setup 190 ps, hold      in both modes' SDC,      sign-off r20 (sdc)
                              50 ps, 5% OCV           judged by sign-off
   scan shift                 25 MHz                  +0.714 ns setup,         sign-off r20, mode shift
                                                      +0.083 ns hold
   coefficient stream ports   3.1 ns in               +0.444 setup, +0.083     sign-off r20, func
                                                      hold (ns)
   parameter stream ports     2.5 ns in               +0.580 setup, +0.228     sign-off r20, func
                                                      hold (ns)
   solution stream ports      2.5 ns out              +2.198 setup, +0.160     sign-off r20, func
                                                      hold (ns)
   APB ports                  9 ns in and out         +7.876 setup, +0.144     sign-off r20, func
                                                      hold (ns)
   outline                    about 1.6:1, frozen     6.564 mm2, 1.593:1       sign-off r20 (goal)
   starting utilization       56%                     55.9%                    ``make targets-final``, r20
   pin edges and order        streams north in        kept, APB, clocks,       ``make targets-final``, r20
                              order, the rest west    resets, scan west
   layers                     signals Metal1 to       signals Metal2 to        sign-off r20 (routing);
                              Metal5; grid Metal5     Metal5; grid Metal1,     ``flow/pdn.tcl``
                              and TopMetal1; none     Metal5, TopMetal1;
                              on TopMetal2            none on TopMetal2
   control period (4 axes)    <= 16,000 cycles        8,786 cycles             sign-off r20 bench
   inner iteration            <= 77 cycles            41 cycles                sign-off r20 bench
   standard cells             about 105,000 planned,  134,718                  sign-off r20 size
                              at most 210,000
   narrowing stage slack      >= 2.0 ns at freeze     4.823 ns                 ``make narrowing``, r20
   free area, ECO regions     >= 30%                  56.3% narrowing stage,   ``make targets-final``, r20
                                                      45.3% u_regs
   clk skew, insertion delay  <= 0.35 ns, 2.60 ns     0.289 ns, 2.132 ns       ``make clock-tree``, r20
   SRAM clock lead            >= 0.30 ns              0.417 ns (lowest)        ``make clock-tree``, r20
   router DRC                 0                       0                        sign-off r20 routing
   static IR drop             <= 3% per rail          0.10% VDD, 0.13% VSS     sign-off r20
   DRC, LVS (kit decks)       clean                   both passed              sign-off r20
   coverage, mutants          90%; 26/30 and 14/20    passed                   sign-off r20
   cell library 0.1.4         analysis, no limit      +0.047 setup slow,       ``make kit-timing-a``, r20
                                                      +0.044 hold fast (ns)
   =========================  ======================  =======================  =============================

Revision B, made by ECO 2 on revision A's final database, gave the results
below.

.. table:: Targets and results, revision B (run r20, commit 19406e8)

   =========================  ======================  =======================  =============================
   target                     specification           measured                 source
   =========================  ======================  =======================  =============================
   core clock, setup at slow  6.25 ns, slack >= 0     +0.276 ns                sign-off r20
   hold at slow and fast      slack >= 0              +0.083 ns (fast)         sign-off r20
   modes and corners timed    func, shift; slow,      all passed               sign-off r20
                              typical, fast
   scan shift                 25 MHz                  +0.453 ns setup,         sign-off r20, mode shift
                                                      +0.083 ns hold
   coefficient stream ports   3.1 ns in               +0.444 setup, +0.083     sign-off r20, func
                                                      hold (ns)
   parameter stream ports     2.5 ns in               +0.578 setup, +0.231     sign-off r20, func
                                                      hold (ns)
   solution stream ports      2.5 ns out              +2.198 setup, +0.160     sign-off r20, func
                                                      hold (ns)
   APB ports                  9 ns in and out         +7.931 setup, +0.144     sign-off r20, func
                                                      hold (ns)
   ECO cells                  added and moved at      112 added, 0 moved,      sign-off r20 (frozen, goals)
                              most 400                48 removed
   frozen placement, macros,  unchanged               unchanged, new flops     sign-off r20 (frozen, with
   pins, grid, clock tree                             on free leaf slots       grid layers); ``make
                                                                               eco-b-grid``, r20
   pin order                  unchanged               unchanged                sign-off r20 (frozen)
   control period (4 axes)    <= 16,000 cycles        8,786 cycles             sign-off r20 bench
   inner iteration            <= 77 cycles            41 cycles                sign-off r20 bench
   standard cells             at most 210,000         135,701                  sign-off r20 size
   narrowing stage slack      >= 2.0 ns               4.824 ns                 ``make eco-b-checks``, r20
   free area, ECO regions     >= 30%                  56.3% narrowing stage,   ``make eco-b-checks``, r20
                                                      44.6% u_regs
   clk skew, insertion delay  <= 0.35 ns, 2.60 ns     0.289 ns, 2.132 ns       ``make eco-b-checks``, r20
   SRAM clock lead            >= 0.30 ns              0.417 ns (lowest)        ``make eco-b-checks``, r20
   router DRC                 0                       0                        sign-off r20 routing
   static IR drop             <= 3% per rail          0.10% VDD, 0.13% VSS     sign-off r20
   DRC, LVS (kit decks)       clean                   both passed              sign-off r20
   coverage, mutants          90%; 26/30 and 14/20    passed                   sign-off r20
   equivalence                netlist equal to RTL    EQUIVALENT               ``make eco-b-equiv``, r20
   margin taken from A        none: at least A's      none: func +0.276,       sign-off r20
   (worst setup, slow)        +0.276 ns in both       shift +0.453 ns
                              modes
   ECO reading against        a few tens of ps        -2.8 to +0.1 ps setup,   ``make eco-b-readings``, r20
   sign-off, ten worst                                -0.1 to +0.1 ps hold
   new or touched paths
   cell library 0.1.4         analysis, no limit      +0.047 setup slow,       ``make kit-timing-b``, r20
                                                      +0.044 hold fast (ns)
   =========================  ======================  =======================  =============================

Revision C, made by ECO 1 on revision B's final database, gave the results
below.

.. table:: Targets and results, revision C (run r20, commit 19406e8)

   =========================  ======================  =======================  =============================
   target                     specification           measured                 source
   =========================  ======================  =======================  =============================
   core clock, setup at slow  6.25 ns, slack >= 0     +0.276 ns                sign-off r20
   hold at slow and fast      slack >= 0              +0.0825 ns (fast)        sign-off r20
   modes and corners timed    func, shift; slow,      all passed               sign-off r20
                              typical, fast
   scan shift                 25 MHz                  +0.457 ns setup,         sign-off r20, mode shift
                                                      +0.0825 ns hold
   coefficient stream ports   3.1 ns in               +0.444 setup, +0.082     sign-off r20, func
                                                      hold (ns)
   parameter stream ports     2.5 ns in               +0.577 setup, +0.230     sign-off r20, func
                                                      hold (ns)
   solution stream ports      2.5 ns out              +2.198 setup, +0.161     sign-off r20, func
                                                      hold (ns)
   APB ports                  9 ns in and out         +7.931 setup, +0.144     sign-off r20, func
                                                      hold (ns)
   ECO cells                  added and moved at      91 added, 0 moved,       sign-off r20 (frozen, goals)
                              most 400                64 removed
   frozen placement, macros,  unchanged               unchanged, no new flop   sign-off r20 (frozen, with
   pins, grid, clock tree                                                      grid layers); ``make
                                                                               eco-c-grid``, r20
   pin order                  unchanged               unchanged                sign-off r20 (frozen)
   control period (4 axes)    <= 16,000 cycles        8,786 cycles             sign-off r20 bench
   inner iteration            41 cycles, as before    41 cycles                sign-off r20 bench
   standard cells             at most 210,000         134,964                  sign-off r20 size
   narrowing stage slack      >= 0 with the rounding  0.978 ns (4.824 ns       ``make eco-c-checks``, r20
                                                      before)
   free area, ECO regions     >= 30%                  55.2% narrowing stage,   ``make eco-c-checks``, r20
                                                      44.6% u_regs
   clk skew, insertion delay  <= 0.35 ns, 2.60 ns     0.289 ns, 2.132 ns       ``make eco-c-checks``, r20
   SRAM clock lead            >= 0.30 ns              0.417 ns (lowest)        ``make eco-c-checks``, r20
   router DRC                 0                       0                        sign-off r20 routing
   static IR drop             <= 3% per rail          0.10% VDD, 0.13% VSS     sign-off r20
   DRC, LVS (kit decks)       clean                   both passed              sign-off r20
   coverage, mutants          90%; 26/30 and 14/20    passed                   sign-off r20
   equivalence                netlist equal to RTL    EQUIVALENT               ``make eco-c-equiv``, r20
   margin taken from A        none: at least A's      setup none: func         sign-off r20
   (worst setup, slow)        +0.276 ns in both       +0.276, shift +0.457;
                              modes                   hold 0.08 ps (+0.0825
                                                      against +0.0826 ns)
   ECO reading against        a few tens of ps        -0.1 to +0.1 ps setup,   ``make eco-c-readings``, r20
   sign-off, ten worst                                -0.2 to 0 ps hold
   new or touched paths
   cell library 0.1.4         analysis, no limit      +0.047 setup slow,       ``make kit-timing-c``, r20
                                                      +0.045 hold fast (ns)
   =========================  ======================  =======================  =============================

Port slack is the worst setup slack at the slow corner and hold slack at the
fast corner of the paths from or to each interface's ports, taken from the
sign-off timing reports' worst path of each endpoint. The IR drop is the
block's own share, fed over all its TopMetal1 supply pins; the chip's drop
down to those pins comes on top of it. The DRC deck ran without the kit's
extra rules and without density, as sign-off does above 10,000 cells. The
block is one level, so no timing across a hierarchy applies. The flow repeats
exactly at a fixed thread count: r12 gave the figures of r08 to r10, the
clean rebuilds of r16 and r18 gave revision A's final DEF of r12 byte for
byte, and r20 gave the final DEFs of A to E of r19's builds byte for byte. The
0.1.4 rows are analyses of the same layouts by ``make kit-timing-R``, not
sign-off items.

6.4 Release 1.2: Revisions D and E
-----------------------------------

Release 1.2 adds revision D, revision B with 1,051 spare gates and flops and
379 spare tie cells in 51 islands, and revision E, ECO 1 made on D's spare cells in metal and via
layers alone (specification, sections 11.4 and 11.5). It also answers the
findings H1 to H5 of the design review: a bench run of a coefficient set that
starts as its axis starts, a short README, the time of continuous
integration, a read-back of the timing models (section 1.1) and guards of
the ECO set from the measured agreement. Release 1.2 is commit 19406e8, and
its release run r20 signed off all five revisions with the release bars
(*r20 Release 1.2*). The figures below come from the development run r19
(*r19 Spare Cells and the Metal-Only ECO*); r20 built the same final DEFs
and read the same slack.

.. table:: Revisions D and E (run r19, development)

   =======================================  ===========================  ===========================
   figure                                   D (spare cells)              E (ECO 1, metal only)
   =======================================  ===========================  ===========================
   sign-off (r19; r20 with release bars)    PASS, 30; PASS, 31           PASS, 30; PASS, 31
   start database                           B's final database           D's final database
   frozen against the start                 ports, clock tree,           ports, clock tree, base
                                            placement, pins, pin order,  layers, pins, pin order,
                                            outline, TopMetal1, TopVia1  outline, TopMetal1, TopVia1
   cells added / moved / removed / resized  1,430 (1,051 spare gates      0 / 0 / 0 / 0
                                            and flops, 379 ties) / 0 /
                                            0 / 0
   nets rerouted (sign-off)                 798                          282 (217 by the script)
   synthesized cells                        135,701 (B's netlist)        139,319 (on spare types)
   placed instances, fill left out          158,220: 150,587 function,   158,220, as D (88 spare
   (``make instance-counts``)               1,051 spare gates and        gates now in use)
                                            flops, 379 spare ties,
                                            6,137 other ties, 66 diodes
   func setup / hold, slow                  +0.275801 / +0.131885        +0.275802 / +0.131885
   func setup / hold, fast                  +1.915469 / +0.082581        +1.915455 / +0.082581
   shift setup / hold, slow                 +0.450430 / +0.131878        +0.451094 / +0.131878
   shift setup / hold, fast                 +4.223134 / +0.082604        +4.223282 / +0.082604
   0.1.4 setup slow / hold fast, func;      +0.0465 / +0.0445,           +0.0465 / +0.0444,
   shift                                    +0.3918 / +0.0445            +0.3924 / +0.0444
   narrowing stage, setup slow              4.823 (own check)            +0.4689 (sign-off), 0.371
                                                                         (own check)
   ECO reading against sign-off, ten worst  setup -0.9 to -0.8 ps on     -0.3 to 0 ps setup,
                                            sign-off's paths (r22),      -0.2 to +0.1 ps hold
                                            hold -0.04 to +0.01 ps
   equivalence with RTL                     EQUIVALENT to B's            EQUIVALENT to C's
   own checks                               targets 17/17, clock tree    targets 17/17, clock tree
                                            20/20, route, scan shift     20/20, route, scan shift
                                            20/20, reset X, supply       20/20, reset X, supply
                                            wiring 0 differ against B    wiring 0 differ against D
   model read-back                          passed                       passed
   =======================================  ===========================  ===========================

Against revision A (+0.275812 ns setup and +0.082581 ns hold, as sign-off
recorded them for A in ``runs/signoff.csv`` and read them again in r19) D and E keep the hold margin exactly and read the setup
margin 0.011 ps lower, on A's own lane path from ``in_row_q`` to
``s5_value_q`` of lane 6. They equal A's +0.276 ns at the precision of the
specification's figures, and the difference is listed in the README.

Revision E used 88 spare cells: 25 ``o21ai_1``, 18 ``a22oi_1``, 10
``xor2_1``, 7 each of ``nor2b_1``, ``nand2_1`` and ``buf_2``, 3 ``nand4_1``,
2 each of ``or4_1``, ``nor2_1``, ``nand3_1`` and ``nand2b_1``, and one each of
``xnor2_1``, ``nor3_1`` and ``nand3b_1``. It disconnected the 56 cells of
the truncating logic and tied their inputs low. Its worst new path, to
``u_vrf.bcast_q[17]``, reads +0.4686 ns in the ECO and +0.4689 ns at
sign-off, against revision C's +0.978 ns: the spares stand further from
each other than cells that placement puts beside their neighbours.

The ECO of revision D times the paths through the nets that it touched,
among them the scan links of the spare flops. For the ten worst setup
endpoints its paths start at other registers than sign-off's worst path
into the same endpoint, so ``make eco-d-readings`` shows 0.23 ns between two
different paths. Run r22 timed sign-off's own path of each of those
endpoints the way the ECO times (``make eco-d-paths``): the ECO reads them
0.8 to 0.9 ps below sign-off for setup and within 0.04 ps for hold, inside
D's guards of 3 ps and 1 ps, so the guards stand and D and E were not built
again. The endpoints keep +0.60 ns or more at sign-off.

6.5 Revision F: the 180 MHz Speed Grade
---------------------------------------

Revision F runs the core clock at 5.55 ns (180.2 MHz) with revision C's
function, the per-axis flags and the round-half-even narrowing, and every
other target of the block (specification, section 12). It is built by
``make f-layout`` and signed off by ``signoff/darbuka_f.toml``. ``make
handoff-f`` writes its views in ``build/handoff/f`` with the same files as
for A to E (section 1), its constraints read from ``darbuka_f_func.sdc`` and
``darbuka_f_shift.sdc``. F is part of release 1.3, whose release run r26
signed off all six revisions with the release bars.

A chip that takes F in place of the block must allow for the items below.

.. table:: Revision F against the block, run r26 (commit 6a98087)

   ==============================  ==============================================
   item                            revision F
   ==============================  ==============================================
   die                             3,233.76 x 2,109.24 um (6.821 mm2), the block's
                                   width and 79.38 um taller at the south
   north edge                      the block's length, every pin at the block's
                                   place (185 pins, y = 2,108.88 um)
   west edge                       the block's pin order, at places of F's own
   core clock                      5.55 ns in mode func, 40 ns in mode shift
   pclk                            20 ns, asynchronous; 40 ns in mode shift
   reset and crossing bounds       5.55 ns in both modes (block: 6.25 ns)
   bank clock leads                coefficient 0.652 to 0.874 ns, parameter
                                   0.840 ns, solution 0.799 ns, clock slew at the
                                   macros at most 0.216 ns
   clk insertion delay, skew       2.202 ns (mean 2.032 ns), 0.328 ns
   pclk insertion delay, skew      0.642 ns (mean 0.637 ns), 0.009 ns
   power, workload, typical        208.6 mW (block: 163 mW)
   static IR drop, VDD / VSS       0.11% / 0.15%
   pass, control period            42 cycles; 8,990 cycles, 49.9 us
   loop, read to read              12 cycles
   spare cells                     49 islands, 1,021 gates and flops (38 flops
                                   on the clock tree and in the chains), 360 ties
   ==============================  ==============================================

F's sign-off with the release bars gave SIGNOFF PASS with 30 checks passed.
The table gives its worst slack in ns.

.. table:: Worst slack of revision F, run r26

   ======  ==========================  ==========================  ==========================
   mode    slow_1p08V_125C             typ_1p20V_25C               fast_1p32V_m40C
           setup / hold                setup / hold                setup / hold
   ======  ==========================  ==========================  ==========================
   func    +0.163 / +0.160             +1.022 / +0.119             +1.457 / +0.072
   shift   +1.025 / +0.160             +2.816 / +0.119             +3.818 / +0.072
   ======  ==========================  ==========================  ==========================

The model read-back of F's interfaces, mode func, is given below (ns,
``make model-check-f``). At the fast corner the parameter and scan
interfaces' hold reads 0.0104 ns and 0.0153 ns more in the model than in
flat timing, outside the check's 0.010 ns. The model takes a port's wire as
a lumped load on the chip's driver and adds the wire's delay again from the
pin, so a chip must keep at least 0.02 ns of hold margin at F's parameter
and scan inputs, and 0.04 ns at any input whose wire inside the block
exceeds 0.2 pF.

.. table:: Model read-back of revision F, run r26

   ===========  ======================  ======================
   interface    setup, slow             hold, fast
                model / flat            model / flat
   ===========  ======================  ======================
   coefficient  +0.2641 / +0.2663       +0.1254 / +0.1269
   parameter    +0.2369 / +0.2402       +0.2735 / +0.2631
   solution     +1.7231 / +1.7267       +0.0778 / +0.0764
   APB          +7.0788 / +7.1057       +0.1377 / +0.1336
   scan         +0.7480 / +0.7592       +0.1184 / +0.1031
   ===========  ======================  ======================

Cell library 0.1.4 (the kit's own) was timed on F's final layout with
``make kit-timing-f``; it is an analysis, not a sign-off item. The table
gives the worst slack in ns beside 0.1.3, which sign-off reads.

.. table:: Revision F under cell library 0.1.4, run r26

   ======  ================  ===================  ===================
   mode    corner            setup 0.1.4 / 0.1.3  hold 0.1.4 / 0.1.3
   ======  ================  ===================  ===================
   func    slow_1p08V_125C   -0.121 / +0.163      +0.079 / +0.160
   func    fast_1p32V_m40C   +1.293 / +1.457      -0.056 / +0.072
   shift   slow_1p08V_125C   +0.933 / +1.025      +0.080 / +0.160
   shift   fast_1p32V_m40C   +3.773 / +3.818      -0.056 / +0.072
   ======  ================  ===================  ===================

A chip that moves to cell library 0.1.4 must know that F then misses setup
at the slow corner by 0.121 ns, at update stage 7 of lane 3 (the beta or rho
product from ``s6_high_operand_q`` to ``s7_high_q``) and at the stage 3
product adders of lanes 3 and 10, and misses hold at the fast corner by
0.056 ns from ``m_sol_tready`` into ``u_sol_out.valid_q`` and by up to
0.022 ns from scan inputs into the lanes' first scan flops. F must be closed
again under 0.1.4 before such a chip takes it; A to E keep +0.047 ns of
setup and +0.044 ns of hold under 0.1.4. F's r24 layout read -0.057 ns of
setup and +0.052 ns of hold under 0.1.4, so F's margin under 0.1.4 moves
with each placement.

6.6 Revision F after Power Recovery
-----------------------------------

From run r27 revision F gates the clocks of its lanes' and update units'
stage registers (specification, section 13), and each signal port meets a
buffer of the block within 50 um of its pin. These figures are those of run
r27 (trial 3); release 1.3 (run r26) keeps its figures in section 6.5 until
F is released again.

Clock gating at the chip. Every one of F's 384 clock gates
(``sg13g2_slgcp_1``) takes scan_en on its test enable, so in mode shift
every register shifts on every clock edge, and the chip's scan controller
need not know of the gates. In mode func each gate opens on its stage's
valid, from a register of the block, and no gate's enable comes from an
input port, so no chip timing reaches a gate. The gates' enables keep at
least +1.075 ns of setup at the slow corner and +0.219 ns of hold at the
fast one. The clock tree is balanced through the gates: clk insertion delay
1.968 ns and skew 0.317 ns at the slow corner (run r26: 2.202 and 0.328 ns).

Power by mode and corner. The table gives F's power on the locked workload
from sign-off's power check at its corner, and an estimate for mode shift.

.. table:: Power of revision F by mode (run r27, trial 3)

   ======  =================  ===============================================
   mode    corner             power
   ======  =================  ===============================================
   func    typ_1p20V_25C      131.3 mW on the workload at 5.55 ns (sign-off);
                              6,549 nJ a control period of 8,990 cycles
   shift   typ_1p20V_25C      about 34 mW at 25 MHz, estimated: every flop
                              and the whole tree clocked (gates open), scaled
                              from release 1.3's free-running figures at
                              5.55 ns by 25 / 180
   ======  =================  ===============================================

Sign-off judges power at the typical corner only, and no slow or fast corner
figure was measured. The flow's own estimate reads about 10% over sign-off's
total at typical.

Port buffers. Each signal input of F drives one buffer of the block within
50 um of its pin (the farthest 42.7 um), and each signal output is driven
by one, so the chip's driver sees the buffer's input pin and the short wire
to it, and the block drives its own long wires. The buffers are placed with
the pins and fixed. The timing model of F then reads each interface's hold
without the wire that it counted twice before (section 6.5). The table
gives the read-back of F's views against sign-off's flat timing, mode func
(``make model-check-f``, run r27, trial 3): every interface agrees within
0.0034 ns, where run r26 read the parameter and scan interfaces' hold
0.0104 and 0.0153 ns too easy. Under cell library 0.1.4 (``make
kit-timing-f``) F's gated layout reads -0.099 ns of func setup at slow and
+0.048 ns of hold at fast (run r26: -0.121 and -0.056 ns), so a chip that
moves to 0.1.4 must still close F's stage 3 adders and stage 7 multipliers
again.

.. table:: Model read-back of revision F, run r27 (trial 3)

   ===========  ======================  ======================
   interface    setup, slow             hold, fast
                model / flat            model / flat
   ===========  ======================  ======================
   coefficient  +0.3540 / +0.3520       +0.1509 / +0.1543
   parameter    +0.2136 / +0.2135       +0.3184 / +0.3201
   solution     +1.4634 / +1.4605       +0.1740 / +0.1722
   APB          +7.0581 / +7.0562       +0.1544 / +0.1534
   scan         +0.6583 / +0.6552       +0.1510 / +0.1529
   ===========  ======================  ======================

Port wires of A to E. Revisions A to E keep their port wires as released.
The table gives, for each interface of their final DEFs (A to E alike), the
Manhattan distance from a pin's centre to the centre of the first cell on
its net, and to the farthest cell on it (um, median / largest, ``make
f-port-distance PORT_DEF=... PORT_LAYOUT=``). A chip that drives these
inputs drives the whole wire, and antenna diodes sit on some port nets.

.. table:: Port wires of revisions A to E, um

   ===================  =====  ===================  ===================
   interface            ports  first cell           farthest cell
   ===================  =====  ===================  ===================
   coefficient stream   67     48 / 189             48 / 278
   parameter stream     67     471 / 1,105          472 / 1,106
   solution stream      51     25 / 413             25 / 1,132
   APB                  82     296 / 1,336          1,090 / 1,336
   scan                 41     1,045 / 2,532        1,549 / 2,532
   rst_n                1      77                   77
   ===================  =====  ===================  ===================

By bus, the longest are scan_out (driven over 1,710 um median, 2,532 um at
most), scan_in (673 um median to the first cell, 2,100 um to the farthest),
s_param_tdata (464 um median, 1,106 um at most) and paddr (676 um median,
1,336 um at most).

6.7 Layouts of the Clean Build
------------------------------

Every layout is made from the committed files alone: A and F from their
RTL, and B to E by their ECO scripts on A. Run r31 built all six from a
clean checkout into an empty build folder, as ``make signoff`` does. The
placement, clock tree and wires of A to E differ from the layouts of
sections 6.1 to 6.6 and of runs r28 to r30, whose figures belong to those
layouts. F's figures are those of run r30 to the last recorded digit. The
outline, pins, macro places, grid and pin order are those of the scripts
and do not change. Revision A's timing repair keeps 0.10 ns of setup margin
from the floorplan on. The table gives sign-off's slack of each revision by
mode and corner (ns) and other figures, from the whole sign-off runs of run
r31.

.. table:: Sign-off figures of run r31

   ============================  =================  =================  =================  =================  =================  =================
   item                          A                  B                  C                  D                  E                  F
   ============================  =================  =================  =================  =================  =================  =================
   func setup / hold, slow       +0.188 / +0.108    +0.188 / +0.108    +0.188 / +0.108    +0.188 / +0.108    +0.188 / +0.108    +0.227 / +0.273
   func setup / hold, typical    +1.345 / +0.092    +1.346 / +0.092    +1.346 / +0.092    +1.346 / +0.092    +1.346 / +0.092    +1.043 / +0.200
   func setup / hold, fast       +1.913 / +0.066    +1.913 / +0.066    +1.913 / +0.066    +1.913 / +0.066    +1.913 / +0.066    +1.459 / +0.114
   shift setup / hold, slow      +0.875 / +0.108    +0.484 / +0.108    +0.486 / +0.108    +0.484 / +0.108    +0.485 / +0.108    +1.089 / +0.273
   shift setup / hold, typical   +3.117 / +0.092    +2.857 / +0.092    +2.859 / +0.092    +2.857 / +0.092    +2.858 / +0.092    +2.900 / +0.200
   shift setup / hold, fast      +4.310 / +0.066    +4.153 / +0.066    +4.153 / +0.066    +4.152 / +0.066    +4.153 / +0.066    +3.892 / +0.114
   power on the workload (mW)    163.8              163.6              163.6              163.9              163.9              132.5
   sign-off clock skew (ns)      0.246              0.246              0.247              0.246              0.246              0.251
   mutants, all / control        97% / 80%          97% / 80%          97% / 80%          97% / 80%          97% / 80%          93% / 85%
   wire length (m)               8.33               8.36               8.36               8.38               8.38               8.30
   ============================  =================  =================  =================  =================  =================  =================

Every revision passed a whole sign-off run (**SIGNOFF PASS**) without the
release bars. A to E keep +0.188 ns of func setup at slow, on lane 6's
stage 5 value (from ``in_row_q``), and +0.066 ns of hold at fast, into the
solution bank's write data. ECO 2's four flags in B join clock leaves of A
with free slots, so those leaves reach at most 8 sinks, the fanout limit
(design review, DR-5). ECO 2 adds 118 cells and removes 49, ECO 1 adds 89
and removes 59, and E uses 90 spare cells and adds none.

Every revision passed its own checks on the layouts of run r31: floorplan
targets, narrowing slack, clock tree, route check, equivalence with its RTL,
scan shift through 20 chains and the reset X check. Revision C's narrowing
stage keeps 0.962 ns and E's 0.586 ns. The hand-off views of all six
layouts were written from run r31. Their SPEF files match sign-off's
extraction, with a largest relative difference of 4.7e-16, and F's timing
models passed the read-back of section 1.1, every interface within 0.0041 ns.

The timing models of A to E fail the read-back, at the fast corner's hold
and at one APB port's setup. On run r31's views they read hold easier than
flat timing, port by port, by up to 0.034 ns at the parameter stream
(``s_param_tdata[20]``), 0.033 ns at the scan inputs (``scan_in[12]``) and
0.020 ns at APB inputs (``pwdata[6]``), and the worst hold of the
parameter and scan interfaces by up to 0.017 and 0.025 ns. The model holds
a long port wire as a pin capacitance (0.316 pF at ``scan_in[18]`` in run
r29): the chip's driving cell is timed into the whole wire as one load,
whose resistance shields part of it in flat timing, and the wire's delay
is added again from the pin. The slow model also reads setup at ``psel``
0.011 ns easier than flat timing, where run r30's views stayed within the
check's bounds; that cause was not looked into. A chip that times the
inputs of A to E against these models should therefore keep 0.034 ns of
hold margin there and 0.011 ns of setup margin at ``psel``, or time them
flat. F buffers its ports at their pins, and its models passed.

Revision D of run r31 holds 27 spare flops. Near the register file most
leaves serve ``u_regs``, whose slots are kept for a change that adds flops,
so 13 of the 40 planned spare flops found no leaf. For ECO 2 as a
metal-only change D has 29 ``inv_1`` within 80 um of the register file for
17 needed and 3 ``inv_2`` for 3: enough by count, but not twice over, so
``make spare-reach`` fails there. The narrowing stage keeps every type
twice over for ECO 1, on which revision E is built.

7. Make Targets
===============

The Makefile has the targets below. In a target's name R stands for a
revision, ``b`` or ``c`` for the ECO targets and ``a``, ``b`` or ``c`` for
the others.

.. table:: Make targets

   =====================  ==============================================================================
   target                 result
   =====================  ==============================================================================
   ``synth``              netlist and area report in ``build/flow/synth``
   ``outline``            the frozen outline written again from the synthesis (RTL freeze only)
   ``floorplan``          floorplan with macros, pins, regions, grid and scan flops
   ``place``              placed design, DEF, timing report and picture
   ``layout``             clock tree, routing, fill, GDS and final DEF in ``build/flow/final``
   ``floorplan-picture``  ``doc/images/floorplan.png`` from the final DEF
   ``model-test``         tests of the reference model
   ``bench``              ``signoff run --only lock,design,bench,coverage,mutants``
   ``early``              ``signoff run --early`` on the placed DEF: constraints, exceptions
   ``targets``            floorplan and scan target check of the placed DEF
   ``targets-final``      the same check of the final DEF, with clock-leaf slots and free area
   ``narrowing``          routed slack of the narrowing stage, at least 2.0 ns
   ``clock-tree``         clock skew, insertion delay and SRAM clock lead, routed, slow corner
   ``route-check``        every signal net routed, no marker in the router's violation report
   ``layout-check``       sign-off subset on the final layout: macros, grid, slack
   ``equiv-layout``       routed netlist proved equal to the RTL, scan held off
   ``scan-shift``         shift simulation through every chain of the final netlist
   ``xcheck``             four-state reset simulation of the control outputs
   ``bench-event``        the bench's runs in the four-state event-driven simulator
   ``eco-R``              revision R: B on A's final database, C on B's, D (spare cells) on
                          B's and E (metal only) on D's, in ``build/eco/b`` to ``e``
   ``eco-R-bench``        ``signoff run --only lock,design,bench`` on revision R's configuration
   ``eco-R-checks``       targets, narrowing stage, clock tree, route and reset checks of R,
                          and ``eco-R-grid``
   ``eco-R-grid``         VDD and VSS special wiring of R compared shape by shape with its
                          start DEF
   ``eco-R-readings``     the ECO's ten worst path readings of R against sign-off's
   ``eco-R-equiv``        revision R's final netlist proved equal to its RTL, scan held off
   ``eco-R-scan``         shift simulation through every chain of revision R's netlist
   ``test``               the test command: the checks above from ``model-test`` to
                          ``bench-event``, and ``eco-b-bench`` and ``eco-c-bench``
   ``signoff``            the whole sign-off of revisions A to F, one run at a time, each
                          followed by the ECO's readings, and the project's own checks of
                          each layout, which ``make -j2`` makes beside the runs;
                          ``SIGNOFF_FLAGS=--release`` applies the release bars
   ``handoff``            for A to E: GDS, LEF, netlist, SPEF of each corner, SDC by mode,
                          timing models of each mode and corner and pin order in
                          ``build/handoff/a`` to ``e``
   ``spare-reach``        each spare type that ECO 1 and ECO 2 need, against revision D's
                          spares of that type within reach of the change's region
   ``spef-compare-R``     R's hand-off SPEF files against sign-off's extraction, net by net
   ``model-check-R``      R's mode func models of the slow and fast corners, each read as one
                          cell, against sign-off's slack at each interface's ports
   ``kit-timing-R``       R's final layout timed with cell library 0.1.4 and 0.1.3, both
                          modes, slow and fast corners
   ``eco-R-paths``        sign-off's worst path of each endpoint of R's readings, timed as
                          the ECO times it, against sign-off path for path
   ``instance-counts``    placed instances of each revision by class
   ``speed-paths``        revision C's layout timed at 5.55 ns, endpoints by loop stage
   ``f-src``              revision F's patched copy of the sources in ``build/f/src``
   ``f-synth``            F's synthesis and area report
   ``f-outline``          F's outline written again from its synthesis (F's RTL freeze only)
   ``f-layout``           F's layout to GDS with its spare islands
   ``f-bench``,           F's bench in Verilator through sign-off, and in the four-state
   ``f-bench-event``      simulator
   ``f-write-slot``       the lane's write-slot assertion on a copy with a delayed write
   ``f-early``            ``signoff run --early`` on F's placed DEF
   ``f-checks``           targets, clock tree, route and reset checks of F's final layout
   ``f-equiv``,           F's final netlist proved equal to its RTL, and the shift
   ``f-scan``             simulation through its chains
   ``f-signoff``          the whole sign-off of F
   ``f-spare-reach``      the spare types that a truncating F needs, against F's spares
                          within reach of the narrowing stage
   ``handoff-f``          F's hand-off views in ``build/handoff/f``
   ``f-extra-bench``      F's extra bench (runs bounds and sets) in the four-state simulator
   ``f-extra-mutants``    the extra bench on copies of F with mutants 3 and 90 and the late
                          bank write, each of which must fail
   ``f-gate-enables``     no clock gate's enable cone reaches an input port, in F's synthesized
                          and final netlists; a port-driven enable must fail
   ``f-gate-faults``      each datapath gate of the lane tied open in a copy: its hold assertion
                          must fire, or the run must pass where the group only reloads its value
   ``f-gate-slack``       each gate's enable slack and each gate group's place in the tree, from
                          sign-off's timing (``F_SIGNOFF_RUN``)
   ``f-port-distance``    pin to cell on each signal port net of a final DEF, within 50 um
   ``f-power-table``      power by class, unit and register group from sign-off's power report
   ``f-power``            the flow's power estimate of a stage (``STAGE=place``, ``cts`` or
                          ``final``) on the workload's activity
   ``f-skew``             the earliest and latest clk registers of F with their tree branches
   ``coef-load-bench``    the coefficient loader bench on A at 16 and 8 lanes and on F at 16 lanes
   ``coef-load-faults``   the loader bench on copies of the loader with each of its faults, each of
                          which must fail
   ``coef-load-cases``    the loader bench's cases written again from the reference model
   ``coef-load-proof``    proof of the loader's assertions on A's and F's loader, with its
                          sequencer assumptions proved on the sequencer
   ``frozen-except``      the frozen exceptions of B and C written again from each ECO's changes
   =====================  ==============================================================================

With ``make -j4 test``, the test command, the checks run side by side, and
the layout flow runs one stage at a time. From a clean clone with an empty
home folder it passed 14 of 14 checks in 19 minutes (run r13, commit
ee1c874), on a machine shared with other runs. Release 1.1 adds
``bench-event``, whose seven runs took 19 to 27 s together in a run of their
own. With revision F's seven checks added the command runs 22 checks, and
from a clean clone with an empty home folder it passed 22 of 22 in 631 s at
commit a92a12c on an otherwise idle machine (run r23). With F's extra bench
and its three faults it runs 24 checks, and from a clean clone with an empty
home folder it passed 24 of 24 in 675 s at commit 9a12015 (run r24), and
in 679 s at commit 5064e00, with F's channel mouth blockages, on an
otherwise idle machine (run r26). With the coefficient loader's bench,
faults and proof it runs 30 checks, and from a clean clone with an empty
home folder it passed 30 of 30 in 1,803 s at commit 27c73ff, beside a whole
sign-off run on 13 cores, and in 1,261 s at commit f62933b beside hand-off
checks on up to 4 threads (run r30).
