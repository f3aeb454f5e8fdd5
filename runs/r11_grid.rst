.. ===========================================================================
.. r11_grid.rst - Metal5 core stripes tried and left out
.. ===========================================================================

=========================
r11 Metal5 Core Stripes
=========================

The grid joins the Metal1 rails straight to the TopMetal1 stripes with one
stacked via at each crossing, and uses Metal5 only over the SRAMs. The
specification's first grid had Metal5 horizontal stripes in the core as well.
Run r11 tried them on the frozen outline, from the netlist of r10, to see
what they would cost before the grid was settled.

Trial
-----

The core grid got Metal5 stripes of 2.2 um at the TopMetal1 pitch (75.6 um,
VDD and VSS 37.8 um apart), joined to TopMetal1 at each crossing. A first
try at the TopMetal1 offsets laid the stripes over rails of the other net. A
second try moved them 1.47 um down, so that each stripe lies between two
rails. Both stopped in the grid step:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (7.6800, 124.5200) - (3226.0800, 140.0800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (7.6800, 162.3200) - (3226.0800, 177.8800) on Metal1 for nets: VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

The grid generator reported 59 bands, each 15.56 um tall and as wide as the
core, one around every VSS stripe, in which the VDD rails found no path to
TopMetal1. The cause inside the generator was not traced further. Joining
the rails to Metal5 instead is no way out: rails and Metal5 stripes both run
east to west, so a rail can only meet a stripe of its own net along its whole
length, and such a via row cuts every vertical track of Metal2 to Metal4 at
that row.

Figures of the grid as built
----------------------------

The table gives the measured figures that decided the grid. IR drop and
routing usage are from the r10 layout (sign-off and the global router); the
stacks are counted in its DEF.

.. table:: Grid figures, r10 layout

   ===============================  ==================================
   figure                           value
   ===============================  ==================================
   static IR drop                   0.10% VDD, 0.13% VSS (limit 3%)
   global-route usage Metal4        31.95%, no overflow
   global-route usage Metal5        24.17%, no overflow
   rail to TopMetal1 stacks         16,849
   stack blockage on Metal2-Metal4  16,310 um2 a layer (0.25% of core)
   stack blockage on Metal5         22,980 um2 (0.35% of core)
   Metal2 and Metal4 tracks cut     about 5 under each of 85 stripes,
                                    5.8% of the vertical tracks
   ===============================  ==================================

Decision
--------

The grid stays as built. The drop is 23 times under its limit, and Metal5,
the least used routing layer, stays free for signals in the core. Core
stripes could take nothing useful off a drop that the rails and TopMetal1
already hold at 0.13%, and the generator could not build them beside the
rails' stacks. The specification's
grid section now describes this grid and these figures. The design, the
frozen outline and the layout of r10 are unchanged by r11.

Not run: the trial stopped before placement, so no routing, timing or drop
figure exists for a grid with core stripes.
