.. ===========================================================================
.. r04_first_route.rst - first clock tree, routing and GDS
.. ===========================================================================

=======================
r04 First Route
=======================

The placed database of r03 was taken through the reset tree, clock tree,
timing repair, global and detailed routing, antenna repair, fill and GDS with
the stage scripts of commit 1ada6d9. The run did not redo placement, so it
still lacks bits 5:0 of the VRF input register (r03); it served to settle the
later stages, and r05 repeats it from the start.

Findings and fixes:

- The clk reset reached the die through 323 repair buffers in series. They
  are removed before the tree and a fanout tree is built in their place; the
  recovery slack went from -0.059 ns to +0.67 ns.
- With a buffer distance of 160 um the tree had 44 levels and 3.1 ns of
  latency; without it, 14 levels and 2.3 ns. The setting was dropped.
- Every leaf is held to 6 sinks, since the tree builder takes one cluster
  size for the whole tree. That costs about 1,000 leaf buffers more than a
  rule for the three modules alone.
- Moving the SRAM clock pins two buffers up the tree gained about 0.1 ns, not
  the planned 0.3 ns; the read path has +0.33 ns of routed slack, so the
  planned early schedule was not needed.
- A partial sign-off run failed electrical on four input ports with no buffer:

  .. code-block:: text

     fail port_buffers: 4 ports meet logic with no buffer or pad between:
          s_coef_tvalid, scan_in[13], scan_in[14], scan_in[18]

  Timing repair had removed their buffers. The post-tree hook puts missing
  input buffers back and keeps them, and the repeated partial run passed
  slack, clocks, electrical and antenna.

.. table:: Routed results, flow's final report

   ======  ==============  ===============
   corner  setup WNS (ns)  worst hold (ns)
   ======  ==============  ===============
   slow    +0.269          +0.122
   fast    +1.895          +0.070
   ======  ==============  ===============

The router left 0 violations, and global routing had no overflow beyond 7
gcell edges over the adjusted capacity, all with free tracks. DRC and LVS
decks were not run on this GDS.
