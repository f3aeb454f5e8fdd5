.. ===========================================================================
.. r06_first_signoff.rst - first whole sign-off run
.. ===========================================================================

=========================
r06 First Whole Sign-off
=========================

The whole sign-off ran once on the routed design of r05 (commit 1ada6d9), in
modes func and shift at the slow, typical and fast corners, on 10 cores, in
58 minutes. It ended SIGNOFF FAIL with 27 checks passed and three failed.
The lines below are from its report.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    3 of 3 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: 19 unread inputs not listed under [[allow]]
              what = "unread_input": paddr[0], paddr[1], penable, pwdata[16],
              pwdata[17] and 14 more
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell
              regions (different net) is 1.8 um' at (2833.52, 1902.51) in
              darbuka, (400.24, 1902.51) in darbuka
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for darbuka

.. table:: Main figures of the run

   =================  =======================
   figure             value
   =================  =======================
   setup slack        +0.082 ns
   hold slack         +0.054 ns
   power (workload)   162.7 mW
   IR drop            0.11% on VDD and on VSS
   cell area          2.486 mm2
   die area           6.564 mm2
   wire length        8.21 m
   synthesized cells  134,718
   =================  =======================

Diagnosis and follow-up:

- structure: the APB slave reads no byte offset, no write data above bit 15
  (no writable field reaches higher) and not PENABLE, because it raises its
  crossing request in the setup phase. These are true of the design and are
  now listed under ``[[allow]]`` with their reasons; ``--only structure`` then
  passed (7 of 7).
- drc: two markers of the NWell rule NW.b1 lie at the same height in the
  west and east columns, mirror images of each other, 1 um below the upper
  bank of the top pair at the middle of its width. The cause is not
  confirmed. The cell row under that bank probably brings its NWell within
  1.8 um of the macro's own; the other upper banks sit at other offsets to
  the row grid and show no marker. The item stands in ``signoff/pending``.
- record: no recording run existed. A recording run of size, bench and
  placement wrote ``runs/signoff.csv``; the other figures wait for the next
  whole run.

The rtl check rests 2,039 of 60,467 compare points (the multipliers' high
product bits) on 20,000 random cycles rather than a proof. The DRC deck ran
without the kit's extra rules and without density rules. The crossings check
did not search mode shift.
