.. ===========================================================================
.. r19_spares.rst - revisions D and E built in trials, development run
.. ===========================================================================

===========================================
r19 Spare Cells and the Metal-Only ECO
===========================================

Run r19 built revisions D and E of release 1.2 in a development checkout, in
three trials of D and two of E, and signed off the last of each with
``--record``. The build folder was empty at the start, so revision A was
rebuilt from the RTL and B and C by their ECO scripts. After the synthesis
script and the tool layer gained the spare options, revision A was built
again: its final DEF and database were byte for byte those of the first
build, and the patch scripts and netlists of B and C were unchanged.

Spare plan
----------

Each trial of D placed the islands of ``flow/spares.tcl`` on revision B's
final database. Each trial of E mapped ECO 1 onto the D before it. The table
gives what each trial found and what changed after it.

.. table:: Trials of revisions D and E

   =====  =======================================  ==========================================================
   trial  result                                   change after it
   =====  =======================================  ==========================================================
   D1     2,024 spare cells (1.3%), 54 standard    standard grid 350 to 430 um; free sites only within 48 um
          islands; a spare flop far from its       of an island; spare flops only on leaves of the core
          island, one on a gated leaf; at the      clock; narrowing islands with more OAI, AOI and NAND4
          narrowing stage six types fewer than     gates, reach 40 um
          twice over within reach
   D2     1,387 spare cells; the eight clock       the eight buffers stay; register file islands with more
          buffers without sinks removed; sign-off  NOR2, AND2 and NAND3 gates and OR4
          hold at lane 5's bank address pin
          +0.0811 ns (A: +0.0826); at the
          register file four types fewer than
          twice over within 80 um
   E1     on D2: 88 spares used, 217 nets          none
          rerouted, narrowing +0.479 ns in the
          ECO's reading, no cell changed
   D3     1,430 spare cells, 51 islands, every     none
          type twice over within reach
   E2     on D3: 88 spares used, 217 nets          none
          rerouted, narrowing +0.469 ns in the
          ECO's reading, no cell changed
   =====  =======================================  ==========================================================

The sign-off of D2 was stopped in its DRC step once D3 was built. Up to
there it passed every check, and its timing showed the hold loss that the
removed buffers caused. Two bank address registers of lanes 2 and 5 take
their clock through the nets that had fed the buffers, which then carried
less load:

.. code-block:: text

   hold, func, fast_1p32V_m40C     D2         A
   g_lane[5] ... u_macro/A_ADDR[1]  +0.0811   +0.0826
   g_lane[2] ... u_macro/A_ADDR[5]  +0.0813   above +0.0826

Sign-off
--------

Trials D3 and E2 were signed off with ``--record``, one run at a time (D3 in
32 minutes, E2 in 27), which wrote their rows of ``runs/signoff.csv``. Both
passed:

.. code-block:: text

   signoff run signoff/darbuka_d.toml --record
   PASS  slack        42 of 42 items passed
   PASS  frozen       9 of 9 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS darbuka_d: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/darbuka_e.toml --record
   PASS  frozen       8 of 8 items passed      (base_layers: 0 changes)
   PASS  goals        5 of 5 items passed      (eco_cells: 0)
   SIGNOFF PASS darbuka_e: 30 passed; not applicable: rebuilt, levels, faults, record

The table compares their worst slack with revision A's (ns).

.. table:: Worst slack against revision A

   ======================  =========  =========  =========
   check                   A          D3         E2
   ======================  =========  =========  =========
   setup, func, slow       +0.275812  +0.275801  +0.275802
   hold, func, fast        +0.082581  +0.082581  +0.082581
   setup, shift, slow      +0.714357  +0.450430  +0.451094
   narrowing, func, slow   n/a        n/a        +0.468948
   ======================  =========  =========  =========

Revision A's figures are those of its sign-off slack check in this run. The
setup of D and E lies 0.011 ps under A's on A's own path in lane 6. The
shift figures of D and E are B's and C's ECO 2 path, +0.45 ns.

The project's own checks passed on D3 and E2: targets 17 of 17 (free area
41.4% at the narrowing stage and 39.2% at ``u_regs``), clock tree 20 of 20,
route check, scan shift through 20 chains (970 to 978 flops, the spare flops
included), the reset X check, the supply wiring against the start (0 of
133,630 shapes differ), and equivalence with scan held off (D with B's RTL,
E with C's). ``make spare-reach`` found every type twice over within reach.
The hand-off views of D and E were built, their SPEF files equal sign-off's
extraction (worst relative difference 4.4e-16), and the model read-back
passed on both. The pin order equals A's; the LEF of D and E differs from
B's in the antenna areas of two parameter pins.


Continuous integration
----------------------

``.ci/run`` ran from a clean clone of commit 16f82ac with an empty home
folder, with the sign-off of D3 and the project's own checks of D and E
running on the same machine. It passed 15 of 15 checks in 718 s. The bench
run ``coef_start``, added afterwards, took 1.8 s in Verilator and 1.1 s in
the event-driven simulator. Revisions D and E add no bench to continuous
integration: their RTL is revision B's and C's, whose benches
(``eco-b-bench``, ``eco-c-bench``) run there.

After release 1.2 was stated, ``.ci/run`` ran again the same way from a
clean clone of commit 2e31a74 on an otherwise idle machine: 15 of 15 checks
passed in 596 s.

Not run
-------

This run is not the release run of release 1.2: that is ``make -j2 signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit. The
sign-offs here ran without the release bars.
