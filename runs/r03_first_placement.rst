.. ===========================================================================
.. r03_first_placement.rst - first placement on the designed floorplan
.. ===========================================================================

==========================
r03 First Placement
==========================

The netlist of r01 was placed on the floorplan of the specification (commit
13b284c): die 3,213.12 x 2,014.74 um (6.47 mm2, ratio 1.59), core at 56.0% of
synthesized cells and macros, bank channels 262 um high and a spine 1,629 um
wide. Scan flops (18,486) were swapped in after the floorplan and stitched by
location after global placement into 19 clk chains of 969 to 970 flops and one
pclk chain of 64.

Worst setup slack after detailed placement was -0.059 ns (TNS -0.059 ns),
against the aim of -0.31 ns. Utilization after placement was 62.5%.

.. code-block:: text

   Startpoint: u_reset_clk.sync_q$_DFF_PN0_
   Endpoint: g_lane[14].u_lane.u_update.in_row_q$_DFFE_PN0P_
             (recovery check against rising-edge clock clk)
     0.257 ^ u_reset_clk.sync_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
     0.403 ^ rebuffer35268/X (sg13g2_buf_4)
     ...   about 30 buffers in series
   worst slack max -0.059

The only failing path is the release of the clk reset. Its synchronizer sits
at the west edge and drives every lane through a serial string of about 30
repair buffers instead of a tree. The fix is a reset tree built before the
clock tree. The worst data path had +0.007 ns (a lane's row select into the
linear-term adder), and the worst SRAM read path +0.170 ns.

The floorplan and scan target check (``checks/floorplan_targets.py``) passed
on this DEF except for one item:

.. code-block:: text

   FAIL  collection bits   786 of 792 lane result and VRF input bits present;
                           missing u_vrf.collect_q[0]

Synthesis keeps all 24 bits of the VRF input register, but the layout flow's
dead-logic removal at the floorplan dropped bits 5:0, which nothing reads
until the rounding change. A pre-floorplan hook now marks the register
``dont_touch``. The same check failed as intended on a copy of the DEF with
one bank turned to R0.
