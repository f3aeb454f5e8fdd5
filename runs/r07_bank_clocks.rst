.. ===========================================================================
.. r07_bank_clocks.rst - NWell spacing and early bank clocks
.. ===========================================================================

===================================
r07, r08 NWell Spacing, Bank Clocks
===================================

Two items of the first sign-off were still open: the rule NW.b1 under the top
upper banks, and the banks' early clock schedule. A new clock tree script
(``make clock-tree``) measures insertion delay and skew at the register clock
pins and each SRAM's lead over its earliest read register, at the slow corner
on the routed database with its SPEF.

NW.b1
-----

The layout of r05 shows both markers 1 um under the bank of lanes 7 and 15.
The row below each of these banks ends 2.18 um under the bank's outline, so
the halo of 2.0 um did not cut it, and it is an N row with its NWell on top.
That NWell reaches 0.39 um past the row, and the macro's own NWell reaches
0.23 um below its outline, which left 1.57 um of PWell where the rule asks
1.8 um. The other upper banks sit at other offsets to the row grid.

The halo above and below a macro is now 2.5 um, which cuts that row. The
macro placer's halo follows.

Bank clocks
-----------

The clock tree script on the r05 database failed, which is the bad input
that it was first seen to fail on:

.. code-block:: text

   FAIL  bank g_lane[0].u_lane.g_bank[0]   lead 0.292  limit 0.30
   FAIL  bank g_lane[7].u_lane.g_bank[0]   lead 0.198  limit 0.30
   FAIL  bank g_lane[9].u_lane.g_bank[0]   lead 0.233  limit 0.30
   clock tree: 17 passed, 3 failed

The flow moved every SRAM clock pin two levels up the tree, or one where the
net two levels up was full, without looking at the result. Run r07 moved each
pin up until the net's driver led the bank's earliest read register by
0.4 ns. The leads then passed except one, but the skew failed:

.. code-block:: text

   FAIL  clk   skew            0.571  limit 0.35
   FAIL  bank g_lane[0].u_lane.g_bank[0]   lead 0.163  limit 0.30
   clock tree: 18 passed, 2 failed

The latest registers all hung below ``clknet_7_8_0_clk`` and
``clknet_6_13_0_clk``, the nets that had taken the pins of lane 0 and of the
parameter and solution banks. The long wire to each bank loaded those tree
buffers, and every register below them came 0.3 ns late. Routed setup slack
fell to +0.045 ns.

Run r08 gives each SRAM a clock buffer of its own, placed beside the driver
of the tree net that feeds it, so that the wire to the bank loads only that
buffer. The flow tries each net with a free slot from the leaf upward and
keeps the first whose estimated lead reaches 0.4 ns; the banks ended 3 to 5
levels up. A leaf buffer left without a load is removed.

.. code-block:: text

   PASS  clk   insertion delay 2.132  limit 2.60
   PASS  clk   skew            0.289  limit 0.35
   PASS  pclk  insertion delay 0.723  limit 1.20
   PASS  pclk  skew            0.013  limit 0.15
   PASS  bank g_lane[13].u_lane.g_bank[0]  lead 0.417  limit 0.30  (lowest of 16)
   clock tree: 20 passed, 0 failed

Figures
-------

The table compares the three layouts, all from ``make layout`` on 8 threads.
Run r07 ran files that were not committed, and its router figures were not
kept. Run r08 is commit dc9683c.
Slack is the flow's routed report, setup at the slow corner and hold at the
fast one.

.. table:: Before and after

   ===========================  =======  =======  =======
   figure                       r05      r07      r08
   ===========================  =======  =======  =======
   setup slack (ns)             +0.143   +0.045   +0.326
   hold slack (ns)              +0.072   +0.048   +0.062
   clk skew (ns)                0.254    0.571    0.289
   clk insertion delay (ns)     2.466    2.397    2.132
   lowest bank lead (ns)        0.198    0.163    0.417
   narrowing stage slack (ns)   4.691    n/a      4.823
   router violations            0        n/a      0
   ===========================  =======  =======  =======

The narrowing-stage slack of r07 was not measured. A DRC-only sign-off run on the r08
layout found no marker of NW.b1.
