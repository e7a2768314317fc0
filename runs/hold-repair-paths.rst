Hold repair that stalled at global route
========================================

At global route of commit 080a864 (the layout of release 1.1), the branch hold repair of
``flow/backend.tcl`` placed cells for 1,023 ends in its first pass, for none in its second and
for 465 in its third, and left 37 ends under the 10 ps margin with the worst hold stuck at
4.0 ps. The functional ECO of release 1.2 uses the same repair on a routed database, so the
cause had to be found first.

Cause
-----

A copy of the stage with a traced copy of the procedure ran in a separate build folder at 4
threads; the unchanged flow there gave every ``[stage]`` figure of the 8-thread release log.
Every end that the repair left had an empty list of path pins, and none was left for lack of
setup room. The router numbers every path end that it returns in a session, and
``get_property`` fails on the points of the 1,024th to the 2,047th with::

    path objects do not have a pin property. They have: pin arrival required slack.

The point's own ``pin`` method reads all of them. The repair caught the failure as if the
point were a port, dropped it, and counted the end as left without setup room. Since the
stage's first query is its first end, the window covered the last 485 ends of pass 0, all 502
of pass 1 and the first 37 of pass 2. The clock tree stage (974 ends) and the timing ECO of
release 1.1 (331 ends) stayed under 1,024.

Fix
---

``eco/repair_hold.tcl`` redefines the repair for the ECO. It reads each point's pin with the
point's own method and stops with an error on any path that it cannot read. Each pass reports
the ends left by reason, with the worst hold and setup, and the loop stops once a pass adds
nothing. An optional list of end pins limits the repair to new and touched paths. The frozen
flow keeps its procedure unchanged, so that release 1.1 rebuilds byte for byte, and its stages
stay exposed to the fault whenever a stage queries more than 1,023 path ends.

Figures
-------

The global route copy at 4 threads, before and after the fix:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28

   * - Pass
     - Before: ends repaired / cells / left
     - After: ends repaired / cells / left
   * - 0
     - 1,023 / 1,708 / 485
     - 1,508 / 2,193 / 0
   * - 1
     - 0 / 0 / 502
     - 43 / 43 / 0
   * - 2
     - 465 / 465 / 37
     - 3 / 3 / 0

Worst hold after the repair rose from 4.0 to 9.5 ps, ends under the margin fell from 58 to 1,
and worst setup stayed at 9.7 ps at SS. After the stage's full re-route, the fixed copy read
-1.2 ps of setup at SS (on a hash bank address pin, with no repair cell on the path) and one
overflowed edge, against 7.9 ps and none before. That matters only if the fix goes into the
frozen stage, which it does not. The error branch has not been reached in any run.

In the functional ECO (record ``functional-eco``) the fixed repair ran on the 56 changed ends
and new scan paths alone: one end was under the margin, and one cell lifted it from 1.5 to
11.4 ps.
