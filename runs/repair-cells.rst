Cells added by the back end
===========================

Synthesis gives 49,335 cells. In the build of commit f8c5993 the final netlist held 64,609
(taps, fill and decap cells aside). ``make cell-breakdown`` now sorts the cells of each stage's
database by kind, from the names that each step gives its cells and from what a hold buffer's
chain feeds: a scan input, a macro pin or any other pin.

.. list-table:: Cells by kind after each stage (f8c5993, then 72c038a)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Kind
     - tree
     - global route
     - ECO
     - tree
     - global route
     - ECO
   * - from synthesis
     - 48,470
     - 48,411
     - 48,411
     - 48,494
     - 48,456
     - 48,456
   * - taps
     - 2,369
     - 2,369
     - 2,369
     - 2,369
     - 2,369
     - 2,369
   * - clock buffers
     - 2,651
     - 2,651
     - 2,651
     - 2,651
     - 2,651
     - 2,651
   * - scan enable buffers
     - 779
     - 777
     - 777
     - 779
     - 779
     - 779
   * - port buffers and ties
     - 835
     - 835
     - 835
     - 835
     - 835
     - 835
   * - setup repair
     - 5,315
     - 5,661
     - 5,661
     - 5,281
     - 5,389
     - 5,389
   * - hold buffers on scan links
     - 602
     - 848
     - 1,657
     - 87
     - 273
     - 285
   * - hold buffers at macro pins
     - 79
     - 129
     - 135
     - 189
     - 203
     - 206
   * - hold buffers on other paths
     - 2,359
     - 3,835
     - 4,124
     - 2,259
     - 3,905
     - 4,128
   * - other (scan lockups, select buffer)
     - 367
     - 366
     - 372
     - 367
     - 367
     - 367

The ECO column is the sign-off netlist. It fell from 64,623 cells to 63,096 without taps, and
hold buffers from 5,916 to 4,619. Setup repair before the tree (4,922 cells) is in both.

Clock gates against free registers
----------------------------------

The first route (record ``first-route``) saw about 100 ps between registers behind clock gates
and free ones. Since then the gated trees are built first and the slice trees take them as they
stand. On the f8c5993 layout, with extracted parasitics, a sample of every seventh register
gave these clock arrivals (ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Free, mean
     - Gated, mean
     - Free, range
     - Gated, range
   * - SS
     - 474.8
     - 477.2
     - 422 to 502
     - 421 to 517
   * - FF
     - 294.5
     - 299.4
     - 263 to 315
     - 263 to 334

So the gated trees now sit within 5 ps of the free ones on average. What remains is spread
within a slice: in slice 3 at FF the free registers lie within 5 ps and the gated ones over
54 ps, since a gate with two registers has a shorter tree than one with two hundred. Two tries
to even this out at the tree were dropped:

- One call of the tree builder for the gated nets and the slice taps together gave a hold slack
  of -154 ps before repair (against -66) and 3,760 more cells after it.
- ``repair_clock_tree`` on the built trees, judged by skew, changed nothing (61,309 cells
  against 61,308).

The hold misses of the built tree, before any repair, were counted by cause on the f8c5993
flow: of the 1,962 ends under 10 ps at FF, 386 end at a macro pin and 170 start at an input
port. Of the register-to-register ones, 803 lie within one slice with under 10 ps of skew, where
the data path is shorter than the hold time and uncertainty; 529 lie within one
slice with 10 to 40 ps of skew; and only 70 cross slices. Most hold buffers on other paths are
therefore the price of short paths, not of unbalanced trees.

Scan links
----------

The chains were stitched after placement, one clock gate's flops at a time, so a link rarely
crossed between gates. But a gate's flops hang on several leaf buffers once the tree is built,
and of the 1,500 scan links that took a hold buffer none joined two flops of one leaf: 775
joined free flops of one slice on different leaves, 297 flops of one gate on different leaves,
and 421 flops of different gates.

``flow/scan_reorder.tcl`` now reorders each chain after the tree is built, walking the tree from
the root so that each branch is finished before the next, nearest branch first. The ports, the
lengths and the first and last flop of each chain stay as they are. Links within one leaf rose
from 13,209 to 15,896 of 17,498, the total link length fell from 64,112 to 63,008 um, and the
hold buffers on scan links from 1,657 to 285. The scan shift simulation passes on the reordered
netlist (8 of 8 chains), and its fault run still fails.

The ECO
-------

The ECO repaired hold to a 10 ps margin, on every end under it. On the f8c5993 layout the worst
hold before the ECO was +3.7 ps, and the ECO added 1,110 cells. It now repairs only when an end
fails, setup to 5 ps and hold to 3 ps. On that layout it then adds nothing. On the layout of
72c038a the worst hold before the ECO was -8.0 ps, and it added 238 cells, for +9.5 ps.

Power
-----

With the power-virus window over inserting lookup (record ``power-virus-window``), the
layout of f8c5993 draws 134.4 mW. The final sign-off record gives the figure of the new layout.
