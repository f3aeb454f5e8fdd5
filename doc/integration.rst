.. ===========================================================================
.. integration.rst - notes for chip integration
.. ===========================================================================

=========================
Darbuka-MPC Integration
=========================

1. Views
========

The block has three revisions. Revision A is the frozen netlist, revision B
adds the per-axis flags of ECO 2 to it, and revision C adds the rounding of
ECO 1 to revision B. ECO 2 went first because the next stepping's firmware
needs it in any case, while the rounding waits for the customer's approval.
The chip takes revision C if the rounding is approved and revision B if it
is not. Revision A serves only as the start of both.

``make handoff`` writes the views below into ``build/handoff/a``, ``b`` and
``c`` from the final database of each revision. Each is rebuilt when that
database or the scripts change. The abstract LEF and the pin order are the
same in all three revisions, since no ECO moves a pin or a macro.

Release 1.1 is commit d6934be: its release run r18, ``make signoff`` with
the sign-off command's release bars from a clean checkout, signed off all
three revisions, and ``make handoff`` of that commit built the released
views (``runs/r18_release.rst``). Release 1.1 replaces release 1.0 (commit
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
``-b``, ``-c``) times the same layout with 0.1.4, and the README's targets
tables give each revision's worst setup and hold under both revisions.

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
in its figures only where such a path starts at it, and the check compares
interfaces rather than ports. Port by port, where sign-off's path is the
port's own, the models read up to 34 ps more hold slack at the fast corner
on the long input nets of ``scan_in`` and ``paddr``, the same wire effect as
at ``psel``. None of these ports sets its interface's worst hold, so the
check does not see them.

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

Signals and clocks use Metal1 to Metal5 inside the block. The grid uses Metal5
and TopMetal1, and the supply pins are the TopMetal1 stripes (VDD and VSS).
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
