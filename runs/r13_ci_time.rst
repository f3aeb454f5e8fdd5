.. ===========================================================================
.. r13_ci_time.rst - continuous integration under 30 minutes
.. ===========================================================================

=====================
r13 CI Time
=====================

CI took 33 minutes from a clean clone at the last landing before netlist
freeze, against an aim of 30. The log of that run showed the sign-off subset
on the routed layout (``make layout-check``) as the longest path, after
synthesis and the layout:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 166 s
   PASS  macros       15 of 15 items passed, 437 s
   PASS  slack        42 of 42 items passed, 488 s
   PASS  constrained  19 of 19 items passed, 964 s
   PASS  routing      6 of 6 items passed, 1511 s

The routing check runs the router's checker afresh over the whole block and
traces every wire (about 25 minutes). The constrained check of the routed
layout audits every data pin on one thread (about 16 minutes). Run alone
with macros, grid and slack on the r10 layout, it ended at 1,012 s while the
other three ended by 441 s.

Fix
---

The requirements ask CI to fail on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro, an unconnected supply, an unrouted
net, a router violation and negative slack. ``make layout-check`` now runs
macros, grid and slack on the routed layout. The constraint checks already
run in ``make early`` on the placed layout, whose endpoints and constraint
targets the clock tree and routing leave unchanged (scan is stitched before
placement ends). ``make route-check`` reads the final database and the
detailed router's last violation report: every signal net with two or more
pins has a wire, and the report holds no marker. It failed on the clock tree
database (156,905 unrouted nets) and on a planted marker and a missing
report. ``make signoff`` still runs the full routing and constrained checks.

Results
-------

Both runs are ``.ci/run`` from a clean clone with an empty home folder. The
machine was shared with ECO runs and, in the second, with the whole sign-off
of revision B, so the figures are upper bounds.

.. table:: CI wall time

   ========  =========  ======  ==================================================
   commit    checks     time    note
   ========  =========  ======  ==================================================
   aa6ec94   11         33 min  before; routing and constrained in layout-check
   935bf15   12         15 min  route-check in place of the routing check
   ee1c874   14         19 min  benches of revisions B and C added
   ========  =========  ======  ==================================================

In the last run the routed layout's subset took 195 s (macros), and the
benches of revisions B and C took 140 s and 148 s beside the others.
