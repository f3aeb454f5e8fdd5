.. ===========================================================================
.. r05_clean_rebuild.rst - whole flow from an empty build folder
.. ===========================================================================

=========================
r05 Clean Rebuild
=========================

``make layout`` ran from an empty build folder at commit 1ada6d9, from
synthesis to GDS, in 5 minutes of wall time on 8 threads. The collection
register now keeps all 24 bits through the floorplan, and the target check
passes on the final DEF:

.. code-block:: text

   PASS  collection bits   792 of 792 lane result and VRF input bits present
   PASS  scan chains       clk chains 970 to 970 flops (spread 0.0%), chain 19 64,
                           0 scan flops in no chain
   PASS  clock leaves      122 leaves at the narrowing stage, u_regs and u_seq,
                           0 over 6 sinks; 106 free slots on leaves serving u_regs
   targets: 15 passed, 0 failed

The first run of that check on this DEF failed the chains, because timing
repair had put inverter pairs into them; the check now follows inverters.

.. table:: Slack by stage, slow corner, func

   ======================  ========  ========
   stage                   WNS (ns)  TNS (ns)
   ======================  ========  ========
   detailed placement      +0.094    0
   clock tree and repair   +0.195    0
   routed (flow's report)  +0.143    0
   ======================  ========  ========

Worst hold was +0.154 ns at the slow corner and +0.072 ns at the fast one.
The router left 0 violations; 3 gcell edges exceeded the adjusted capacity,
all with free tracks. The die is 3,233.76 x 2,029.86 um (6.56 mm2, ratio
1.59), with 63% utilization after routing.
