.. ===========================================================================
.. integration.rst - notes for chip integration
.. ===========================================================================

=========================
Darbuka-MPC Integration
=========================

1. Views
========

``make handoff`` writes the views below into ``build/handoff`` from the final
database of the layout. Each is rebuilt when the layout or its scripts change.

.. table:: Hand-off views

   =====================  ==================================================================
   file                   contents
   =====================  ==================================================================
   ``darbuka.gds``        layout, with the kit's SRAM and cell layouts merged
   ``darbuka.lef``        abstract: outline, pins, and obstructions on Metal1 to TopMetal1
   ``darbuka.v``          routed netlist without fill cells, scan inserted
   ``darbuka.spef``       parasitics of the routed block, from the kit's nominal rules
   ``darbuka_func.sdc``   constraints of mode func with every port delay written out
   ``darbuka_shift.sdc``  constraints of mode shift
   ``darbuka_slow.lib``   timing model, slow_1p08V_125C, mode func
   ``darbuka_typ.lib``    timing model, typ_1p20V_25C, mode func
   ``darbuka_fast.lib``   timing model, fast_1p32V_m40C (SRAMs at m55C), mode func
   ``darbuka_pins.txt``   pin order: edge, name, layer and centre of every signal pin
   =====================  ==================================================================

Each timing model is written in a session of its own with one corner loaded,
because with several corners loaded the fast model takes the slow corner's
clock-to-output delays and hides hold misses at the chip. The models are
written with ideal input drive, so that the chip's own drivers are not
counted twice. The SPEF serves every corner. The kit's extraction rules are
nominal, and sign-off scales their capacitance by 1.12 and 0.88 for the
corners.

The models leave out the crossing exceptions between clk and pclk, which use
``-from`` and ``-to`` between registers inside the block. No crossing reaches
a port.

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

Port budgets count from the mean clock arrival inside the block, so the chip
can balance its tree against the block's insertion delay. The clock tree
check of run r08 measured the late arrival at the registers, at the slow
corner, as shown below.

.. table:: Clock arrival, run r08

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
