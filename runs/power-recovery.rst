Clock tree, hold repair and threshold recovery for release 1.1
==============================================================

Release 1.0 drew 27.09 mW in its standard cells on the power-virus window, a third of it in
the clock tree (``make power-breakdown``, ``runs/power-breakdown-1.0.txt``). Its 2,447 tree
buffers were nearly all BUFx12f, 1,813 of them SLVT, and leaked 0.137 of the 0.264 mW of
standard-cell leakage. The goals of release 1.1 are at most 24.4 mW of standard-cell power
and at most 1.99 mW of leakage, with every target of release 1.0 held. This record follows
the attempts from the tree to the ECO, kept and dropped, and the whole run that judged the
result.

How the attempts were judged
----------------------------

Each tree attempt ran the clock tree stage alone on the placement of release 1.0, in a
separate build folder. Its power was estimated in OpenROAD with ``report_power`` per instance
at TT, placement parasitics, and the pin activities of the release 1.0 sign-off run; the pins
of clock tree cells, whose names change from tree to tree, took the activity of the pins that
they drive. On the release layout itself this estimate read 26.96 mW of standard-cell power
where sign-off read 27.09 mW. The estimate is a comparison between attempts only. Its script and the
attempts' databases were not kept, so the estimated figures of this record (the tables of
the attempts and the per-attempt power and leakage in the text) cannot be repeated and stand
as not reproducible. The kept layout was judged by the whole sign-off run below, whose figures
can be repeated, not by ``signoff run --only power,slack`` on each trial.

SLVT clock buffers
------------------

Counting the tree's cells between the two calls of ``clock_tree_synthesis`` in
``flow/cts.tcl`` found the cause. The first call builds the trees behind the 531 clock gates
from the buffer list, all LVT. The second call builds the trees under the slice taps and
balances the gated trees against them, and it did so by changing their buffers to BUFx12f,
BUFx16f and BUFx24 of the SLVT library, which no list named. Setup repair after the tree then
moved clock edges the same way.

.. list-table:: Tree attempts at the clock tree stage (release 1.0 placement)
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Attempt
     - Clock cells (``clk*``)
     - SLVT among them
     - Estimate, mW
     - Outcome
   * - Release 1.0 tree
     - 2,447
     - 1,813
     - 26.58 (clock 9.56)
     - reference
   * - Leaf limit ``-max_sink_slew 60``, list BUFx4 to BUFx8, tree held after the build
     - 3,089
     - 2,426
     - not estimated
     - dropped: the leaves still aimed at 37.5 ps, and the SLVT cells came back
   * - Leaf aim 48 ps (``-max_slew``)
     - 2,857
     - 2,383
     - not estimated
     - dropped, same cause
   * - As above with ``-no_timing``, ``-library`` of the LVT cells,
       ``-sink_clustering_buffer`` or ``-tree_buf``
     - 2,611 to 2,964
     - 2,020 to 2,426
     - not estimated
     - dropped: none of them reaches the second call's resizing
   * - Gated trees held between the calls, rooted at BUFx12f
     - 2,971
     - 0
     - 24.26 (clock 7.23)
     - kept in the end
   * - As above, gated trees rooted at BUFx6f
     - 2,361
     - 0
     - 23.33 (clock 6.41)
     - dropped after routing: port registers 60.1 ps from the mean arrival at SS
   * - As above, gated trees rooted at BUFx4
     - 2,270
     - 0
     - 23.27 (clock 6.19)
     - dropped: 16% more hold cells at the tree and wider skew in four slices for 0.06 mW

The BUFx6f roots were taken first and carried through routing, the ECO and a sign-off slack
run (commits 5657d88 to a69587c, below). ``make clock-report`` on that routed layout then
failed: skew within a slice rose from 40 to 78 ps on release 1.0 to 32 to 121 ps at SS, and
the port registers spread from 425.5 to 530.9 ps against a mean of 485.5 ps, 60.1 ps from it
at lane 1's ``stage0_key[0]`` against the 50 ps allowed. The tree builder's own estimate had
shown the cause at the tree stage, 11 to 44 ps within a slice against 6 to 20 ps. The gated
trees went back to BUFx12f roots (commit 3a5d305), where that estimate was 5 to 24 ps.

The kept tree aims its leaves at 48 ps at the slow corner, 4/5 of the 60 ps allowed at the
clock pins (``CTS_LEAF_SLEW``), builds the gated trees from a BUFx12f root of the LVT library,
holds them with ``set_dont_touch`` before the second call, and holds every tree buffer before
timing repair.

Threshold recovery
------------------

``repair_timing -recover_power 100`` on the release layout changed no cell, with and without
``-match_cell_footprint`` and ``-skip_size_down``, so the ECO now swaps thresholds itself.
Cells with setup slack over a 30 ps floor and a guard (60, then 30, then 10 ps) go one
threshold up, SLVT to LVT and LVT to RVT; a swap that leaves its cell under the floor is taken
back. Clock buffers and clock gates stay, since they move the clock of every register behind
them. The flavours share footprint and pins, so the ECO neither moves nor reroutes a cell
whose threshold alone changed. On the release layout this swapped 25,314 cells and took the
estimate from 26.96 to 26.32 mW and the leakage from 0.264 to 0.174 mW, with setup unchanged.

Hold on the branches
--------------------

The ECO of release 1.0 padded every end under its 10 ps margin. Of its 744 buffers, 309 sat
alone on scan inputs, 173 on the edge-stream inputs into the lanes' ``stage0_key`` registers
and 33 ahead of SRAM pins; they served about 600 ends, against 29 that failed. The hold
buffers of the worst setup path (R5-2) sat behind the gate where the lanes' requests meet the
bank's own sweep row, so that the late requests paid for the sweep row's hold.

Hold is now repaired on the branch. For each end under the margin the worst hold path is
walked back from the end, and BUFx2 cells (about 10 ps each at FF, taken as 2.5 times that at
SS) go ahead of the first input pin whose late paths keep 30 ps of setup with them. The
router's own hold repair then takes only what is left under 0. On the trial tree with BUFx6f
roots (commit 5657d88), at the ECO:

.. list-table:: Hold repair in the ECO, same layout before the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Margin repair of release 1.0
     - Repair on the branches
   * - Ends under the margin
     - 87 found failing, more padded
     - 305
   * - Cells added
     - 1,104
     - 318
   * - Worst hold at FF after the ECO (flow timing)
     - 13.0 ps
     - 8.5 ps
   * - Standard-cell power estimate of the final layout
     - 23.18 mW
     - 22.88 mW

On that trial the same repair ran at the tree (885 ends, 1,649 cells) and on the global routes
(1,023 of 1,115 ends under 10 ps, 1,604 cells; the other 92, at 4.4 ps and more, had no pin
with setup room and were left to the ECO).

Port ends
---------

``signoff run --only slack,clocks,electrical`` on that trial layout (commit 5657d88) failed
hold at FF on two ends::

    fail hold/func/FF: -0.000833 ns (at least 0), s_edge_tdata[3] to
      u_lookup.u_lanes.lane[0].u_lane.stage0_key[3]$_DFF_P_/D; 2 of 37291 endpoints miss

The ECO's timing had read at least 8.5 ps there. The port delays count from the mean clock
arrival at the registers, which each session finds anew, and the two sessions differ by about
9 ps on these ends, which lie behind the lanes' capture gates. Ends from input ports now get
10 ps more in the ECO (``ECO_HOLD_PORT_EXTRA``): 388 ends took 441 cells (commit 8d186d4).
The electrical group passed; the clock group was stopped unfinished to free the cores.

Paths into the hash banks (R5-2)
--------------------------------

On release 1.0 the worst setup path of ``func`` at SS ran from ``lane[4]`` ``req_bank[2]``
to ``addr_in[1]`` of hash bank 0 and ended in three hold buffers, 122 ps at SS in the flow's
own timing::

    116.0 ... _052117_/Y (AO331x1)         the lanes' request meets the bank's sweep row
     50.7     hold13159/Y (BUFx2_ASAP7_75t_R)
     28.6     hold13160/Y (BUFx2_ASAP7_75t_R)
     42.4     hold13161/Y (BUFx2_ASAP7_75t_R)
              bank[0].u_hash_ram.u_ram/addr_in[1]          slack 53.1 ps (sign-off 51.1)

The worst hold path through those buffers (``report_checks -path_delay min -through
hold13159/A`` at FF) starts at the bank's own sweep row: ``sweep_row[1]`` is clocked at 248.0
ps, the SRAM at 312.1 ps less 21.6 ps of common path, and the SRAM asks 50 ps of hold, so the
sweep row's path alone (an inverter, ``_052117_`` and a buffer) leaves it about 28 ps short. It
met with 25.8 ps through the three buffers. The repair had put the delay behind ``_052117_``,
the gate where the sweep row and the lanes' requests meet, so the lanes' late path paid for it.
The start points of the other 19 hold paths listed through the buffers were not read.

With the repair on the branches the delay goes to the first pin back from the end whose late
paths keep 30 ps of setup with it. On the kept layout (commit 080a864, flow timing with the
router's own extraction) hash bank 0's ``addr_in[1]`` has no hold cell: its sweep row is
clocked at 287.9 ps at FF and meets hold with 38.4 ps through ``_052117_`` and one buffer,
and the lanes' worst path to it keeps 50.2 ps at SS. The worst path into any hash bank
address, from ``lane[6]`` ``req_bank[1]`` to bank 3's ``addr_in[1]``, keeps 29.7 ps and still
ends in one BUFx2 (62.9 ps at SS), placed at the end because the path had room for it when
its end was repaired; the threshold recovery of the ECO then spent the rest down to its floor.
Two other rules for placing the cells were tried on the tree with BUFx6f roots and dropped:

.. list-table:: Placing the hold cells, tree with BUFx6f roots
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rule
     - Tree stage setup, SS
     - Global routes
     - Outcome
   * - First pin back from the end with 30 ps of room (kept)
     - +30.0 ps
     - no overflow, +18.1 ps
     - passes ``--only slack``
   * - The pin of the hold path with the most setup slack
     - +15.3 ps; 18 ends still under 0 after three passes
     - one gcell edge over capacity; stopped
     - dropped
   * - First pin back with 80 ps of room
     - +30.0 ps
     - no overflow, +2.3 ps
     - dropped: bank 0's ``addr_in[1]`` keeps its BUFx2 behind the merge

The worst setup path of the sign-off run is not one of these; it is given, with the worst
hold path, in the release record.

Port registers on the kept tree
-------------------------------

The BUFx12f roots alone did not restore the port registers: on the layout of 3a5d305
``make clock-report`` read them up to 52.6 ps from the mean at SS (lane 1's ``stage0_key``
behind its capture gate early at 448.5 ps, two registers of the collector's queue for bank 1
late at 553.3 ps, mean 501.0 ps). Skew within a slice was 20 to 121 ps at SS against 17 to
78 ps on release 1.0. The held gated trees no longer get the second call's faster cells, and
the tree builder pads the free branches instead, less evenly.

The ECO now moves the clock of the port registers that lie more than 42 ps from the mean at
SS, before it repairs timing: the clock gate ahead of an early one goes one threshold up, and
the buffer that clocks a late one, or the buffer ahead of it once that one is SLVT, one
threshold down, in up to three rounds. The cells keep their footprint, so no wire moves, and
hold and setup are repaired afterwards as before. In its first round on the kept layout it
took two capture gates, lane 1's among them, from SLVT to LVT and 21 clock buffers from LVT to
SLVT; the ECO's own timing then read the furthest port register at 52.7, 48.0, 43.1 and
39.7 ps after each round. ``make clock-report`` on the layout of 080a864 reads 39.8 ps at SS
and 28.3 ps at FF, and passes.

Stage figures of the kept layout (commit 080a864)
-------------------------------------------------

.. list-table:: Repairs by stage, flow timing
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Hold repair on the branches
     - Setup at SS after the stage
   * - Clock tree
     - 974 ends under 0 ps, 1,969 cells
     - +9.5 ps
   * - Global routes
     - 1,508 ends under 10 ps; 1,488 repaired with 2,173 cells in three passes
     - +7.9 ps
   * - ECO
     - 336 ends under the margin, 381 cells
     - +23.8 ps with the allocator bound; allocator 122.2 ps before the ECO

On the global routes the second pass placed no cell and the third placed 465 for the same
ends; the cause was not found, and the ends left under the margin went to the ECO. The ECO's
threshold recovery swapped 23,862 cells. The whole run on this layout follows.

Clock tree by slice, before and after
-------------------------------------

``make clock-report`` on the final layouts, with the router's own extraction: mean register
arrival and skew (latest less earliest register) in each slice, and the slice tap's arrival,
in ps.

.. list-table:: Release 1.0 (aaa1cee) and release 1.1 (080a864)
   :header-rows: 1
   :widths: 10 14 19 19 19 19

   * - Corner
     - Group
     - Mean, skew, 1.0
     - Mean, skew, 1.1
     - Tap, 1.0
     - Tap, 1.1
   * - SS
     - west
     - 469.7, 17.1
     - 484.3, 20.0
     - -
     - -
   * - SS
     - slice 0
     - 468.4, 48.1
     - 484.0, 21.2
     - 286.7
     - 294.4
   * - SS
     - slice 1
     - 448.4, 76.3
     - 497.9, 86.4
     - 283.6
     - 293.6
   * - SS
     - slice 2
     - 474.0, 68.7
     - 544.1, 75.5
     - 289.5
     - 301.7
   * - SS
     - slice 3
     - 461.1, 62.0
     - 514.0, 113.0
     - 289.7
     - 303.1
   * - SS
     - slice 4
     - 471.0, 77.7
     - 520.3, 116.3
     - 292.9
     - 294.7
   * - SS
     - slice 5
     - 465.1, 42.3
     - 518.3, 77.9
     - 292.6
     - 294.8
   * - SS
     - slice 6
     - 457.9, 65.4
     - 486.7, 112.9
     - 287.9
     - 288.2
   * - SS
     - slice 7
     - 433.5, 39.5
     - 463.1, 41.7
     - 288.8
     - 289.7
   * - FF
     - west
     - 293.5, 15.5
     - 296.4, 16.9
     - -
     - -
   * - FF
     - slice 0
     - 291.8, 30.9
     - 294.7, 16.9
     - 180.6
     - 185.3
   * - FF
     - slice 1
     - 280.4, 56.9
     - 304.9, 49.3
     - 178.8
     - 184.5
   * - FF
     - slice 2
     - 297.6, 51.4
     - 330.9, 48.9
     - 183.1
     - 190.5
   * - FF
     - slice 3
     - 290.5, 42.6
     - 314.8, 69.9
     - 182.8
     - 190.8
   * - FF
     - slice 4
     - 297.2, 51.3
     - 317.6, 70.8
     - 186.0
     - 185.0
   * - FF
     - slice 5
     - 292.3, 28.2
     - 314.5, 52.2
     - 185.6
     - 185.0
   * - FF
     - slice 6
     - 287.5, 45.3
     - 294.5, 69.5
     - 182.8
     - 180.0
   * - FF
     - slice 7
     - 272.0, 24.5
     - 282.0, 22.0
     - 183.0
     - 180.4

The tree of release 1.1 is later by about 38 ps at SS (mean 500.9 against 463.1 ps) and 15 ps
at FF, since its leaves aim at 48 ps of slew and its gated trees are no longer sped up with
SLVT cells. Its 2,971 clock buffers, all LVT but 24 that the ECO's port clock moves took to
SLVT, draw 7.01 mW and leak 0.014 mW, against 2,447 buffers, 9.37 mW and 0.137 mW
(``make power-breakdown``).

Whole run
---------

``signoff run signoff/sru.toml --record -j 12`` on the layout of 080a864 ended in 68 minutes::

    PASS  slack        63 of 63 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       33 of 33 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make checks clock-report CLOCK_REPORT_STAGE=eco`` passed beside it: scan shift on 8 of 8
chains, four-state reset, SLVT 2.2% of the final cells, the allocator round trip at 139.0 ps,
slice taps within 14.9 ps and port registers within 39.8 ps of the mean at SS.

.. list-table:: Release 1.0 (aaa1cee) against the kept layout (080a864), whole sign-off runs
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - 080a864
   * - Standard-cell power on the virus window (``power_mw - macro_power_mw``)
     - 27.09 mW
     - 23.92 mW (goal 24.4)
   * - Clock network (tree buffers and clock gates, ``clock_power_mw``)
     - 9.82 mW
     - 7.51 mW
   * - Registers (``sequential_power_mw``)
     - 9.37 mW
     - 9.01 mW
   * - Combinational cells (``combinational_power_mw``)
     - 7.91 mW
     - 7.41 mW
   * - Leakage at TT (``leakage_power_mw``), standard cells
     - 2.068 mW, 0.264 mW
     - 1.855 mW (goal 1.99), 0.050 mW
   * - Sign-off power figure (``power_mw``)
     - 133.72 mW
     - 130.55 mW
   * - Setup at SS, ``func`` and ``mbist``
     - +51.1 ps, +94.7 ps
     - +36.7 ps, +36.7 ps (floor 20)
   * - Hold at FF
     - +8.8 ps
     - +8.8 ps
   * - Allocator round trip at the final stage (``make check-allocator``)
     - 147.9 ps
     - 139.0 ps
   * - Port registers from the mean clock arrival at SS (sign-off)
     - 39.2 ps
     - 39.2 ps
   * - Clock-pin slew at TT
     - 27.8 ps
     - 32.0 ps
   * - Static drop, worst rail, at the sign-off power
     - 1.97%
     - 1.96%
   * - Placed cells, standard-cell area
     - 63,914, 11,481 um2
     - 63,708, 11,310 um2
   * - SLVT share of the final cells
     - 9.6%
     - 2.2%

The sign-off power figure still counts the SRAMs twice; under the specification's rule a copy
draws 23.92 + 56.0 = 79.9 mW, 1.28 W for sixteen. ``make power-breakdown`` on this run gives
the parts by kind of cell.
