First clock tree and route
==========================

The clock tree, global and detailed routing ran on the placement of commit 9941110. The tree
came out as planned (DR-09)::

    corner   slice tap spread   port registers from mean   all registers
    SS       6.0 ps             43.1 ps                    453 to 558 ps
    FF       4.7 ps             40.9 ps                    273 to 360 ps

Global routing left 8 gcell edges over the reduced capacity, and M6 was 35.1% used at the centre
of the strip (DR-11 asks for under 85%). Setup after repair was +12.0 ps at SS, hold +10.0 ps at
FF.

Two faults stopped the run. Detailed routing ended with 5,442 violations, 4,764 of them on M4
at the rotated SRAMs. The router first found no access point for any macro pin, because the
macros were aligned to the M5 tracks in x but not to M4 in y; once shifted, the via pads broke
spacing to the macros' M4 obstruction, which surrounds each 24 nm pin. And the tree's repair
inserted 11,988 hold buffers for 14,007 endpoints, mostly scan links between registers under
different clock gates, with about 100 ps between gated and free registers. This run gave no
sign-off database. Commit 4492844 snapped the macros to both pin grids and pulled the M4
obstruction back from the pins in a build-time copy of each LEF, which took the violations at
the macros from 4,072 to none. Commit f7ca472 stitched the scan chains one gated clock net at a
time, which cut the hold buffers from 12,171 to 3,039 and raised setup at the tree from 1.6 to
13.6 ps.
