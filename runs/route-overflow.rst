Global-route overflow in the middle band
========================================

Up to commit f8c5993 global routing ran with ``-allow_congestion`` and handed 37 gcell edges
over the derated capacity to the detailed router, which routed them without a violation. The
router ends its rounds once every edge over the derated capacity still has free tracks::

    [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 24 tracks; all have free tracks.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 560. ...
    [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.

The first line is the route of the placed design, the last one the route after the repair on
the global routes. Every edge was horizontal (15 on M2, 9 on M4 in the first route), one or two
tracks over, and all lay in the middle band between the bank row and the memory row, from
x = 160 to 335 um. ``doc/figures/congestion_before.png`` (``make congestion-map`` on the build
of f8c5993) shows them in red over the cell density.

.. image:: ../doc/figures/congestion_before.png
   :width: 100%

Cause
-----

About 290 nets cross a 6 um window of the band at x = 327 um on M2, M4 and M6, near 92% of
the derated horizontal tracks there. The band also holds most of the cells that the repairs
add after placement: 2,096 hold buffers and 2,387 setup buffers of the 64,600 cells. The cells
themselves are not crowded (55 to 65% of the area of a 4 um bin), and the edges over capacity
moved between runs with small changes of placement, so no single cell group caused them.

Tried on the flow of commit 488a6e1 with hold repaired at the tree only where it fails, one
build each (global-route overflow after the repair, in edges):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Change
     - M2 0.3, M4 0.2
     - M2 0.25, M4 0.15
   * - none
     - 27
     - 8
   * - placement aiming at 90% of routing capacity (``-routability_target_rc_metric 0.9``)
     - 21, with TNS at placement -258 ns against -178 ns
     -
   * - target density 0.58 in place of 0.62
     - 18
     - 6
   * - no non-default rule on the roots of the built trees
     -
     - 18
   * - M6 not derated
     - 26
     - 19
   * - scan chains reordered along the trees
     -
     - 10

With the reorder and M2 and M4 derated by 0.2 and 0.1 the overflow was 0.

Fix
---

Commit 72c038a keeps the repair cells out where they are not needed and gives the router the
tracks that the detailed router has shown it can use:

- The scan chains are reordered along the built clock trees, and hold is repaired at the tree
  only where it fails. The ECO repairs only failing ends. The record ``repair-cells`` gives the
  counts: 1,297 fewer hold buffers in the final netlist.
- M2 and M4 are derated by 0.2 and 0.1 instead of 0.3 and 0.2. Every earlier layout routed
  clean in detail with up to 38 edges over the old cuts, so the old cuts reserved more than pin
  access takes.
- Global routing runs without ``-allow_congestion``, and the stage now stops on any edge over
  the derated capacity.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - f8c5993
     - 72c038a
   * - Global-route overflow after repair (edges)
     - 37
     - 0
   * - M6 used at the centre of the strip
     - 43.4% (551 of 1,269 free tracks)
     - 39.0% (495 of 1,269 free tracks)
   * - M2 and M4 used at the centre
     - 36.7% and 43.3%
     - 36.3% and 42.6%
   * - Detailed-route violations
     - 0
     - 0

The global-route figures come from the flow's own log of each build (``global_route_overflow``
and ``centre_*_usage_pct``). The trial builds were not committed, and their overflow depends on
small changes of placement, so the table gives the direction of each change, not its size.
