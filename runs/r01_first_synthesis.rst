.. ===========================================================================
.. r01_first_synthesis.rst - first synthesis and the lane count
.. ===========================================================================

=================================
r01 First Synthesis and LANES
=================================

The full RTL was synthesized at both legal lane counts with the same script
and constraints (commit 13b284c), to set ``LANES`` to the count nearest the
planned 105,000 cells.

.. table:: Synthesis at both lane counts

   =====  =======  ==============================  =========  ===============  =====================
   lanes  cells    logic cells (no buffers, ties)  registers  cell area (um2)  with scan flops (um2)
   =====  =======  ==============================  =========  ===============  =====================
   16     130,949  127,143                         18,504     1,967,645        2,237,816
   8      85,309   82,664                          15,394     1,409,464        1,634,195
   =====  =======  ==============================  =========  ===============  =====================

Counted in all cells, 8 lanes (20,000 below the plan) lie nearer than 16
(26,000 above). Counted as sign-off counts the size, without buffers and ties,
the two are 22,143 above and 22,336 below, so 16 lanes are nearer by 193
cells. ``LANES`` stays at 16, because at 8 lanes the simulated period is
15,646 cycles against a limit of 16,000, which leaves 2% for any later change,
while 16 lanes give 8,786. The planned size becomes about 131,000 cells, well
within the sign-off size limit.

Flops are 46% of the cell area. Row state (144 bits for each of 32 rows) and
the p store (2,048 bits) are about 6,700 of the 18,504 registers. The plan's
cell area of 1.9 mm2 is met (1.968 mm2), and with scan flops the cells come to
2.24 mm2, just over the 2.2 mm2 at which the plan expected the die to reach
7 mm2. The outline is sized from the synthesized area without the scan growth
(run r03), and stays at 6.47 mm2.

Not checked in this run: equivalence of the netlist to the RTL, and timing
beyond the synthesis estimate.
