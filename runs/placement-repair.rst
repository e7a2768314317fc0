Allocator margin at placement, and the layout that carries it
=============================================================

DR-12 asks for 100 ps of setup slack at SS on the allocator round trip at the first placement
too. On the layout of 953eec8 ``make check-allocator-placed`` read 53.1 ps there (record
``allocator-margin``), and the row ``allocator_slack_placed`` stood in ``signoff/pending``.
This record follows the change that closes it through the layout flow to the whole sign-off
run, with the run that failed on the way.

Setup repair at placement (commit 3053181)
------------------------------------------

``flow/detail_place.tcl`` now repairs setup after ``repair_design``, with ideal clocks: the
paths through the allocator are bounded by the clock period less 100 ps (the same
``set_max_delay`` as the ECO's), all other ends by the clock, and the bound is removed again
(``unset_path_exceptions``) before the stage reports its figures. The repair found 4,148
failing ends, removed 1,087 buffers, inserted 765 and resized 7,050 cells.

The placement trial of the earlier record named the worst slack of the design after it as
+42.1 ps. That figure was read with the bound still in place (``read_sdc`` adds to the
constraints and does not remove the bound): it was the allocator path against the period less
100 ps. The stage now removes the bound before it reports.

.. list-table:: First placement, flow figures at SS with placement parasitics and ideal clocks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 953eec8
     - 3053181
   * - Allocator round trip (``make check-allocator-placed``)
     - 53.1 ps, fails
     - 135.6 ps, passes
   * - Worst allocator path
     - ``room[9]`` to ``bank[3]`` ``credit[3]``
     - ``room[3]`` to ``count[4]``
   * - Worst slack of the design (flow constraints)
     - -100.4 ps
     - +43.7 ps
   * - Cells after placement
     - 55,542
     - 55,220
   * - SLVT share after placement
     - 2.9%
     - 3.1%

Overflow after the repair on the global routes
----------------------------------------------

``make gds`` on 3053181 first stopped at global routing: the first route ended with one gcell
edge over its derated capacity after 16 rounds, and the repair's incremental passes (the
router gave them three passes this time, against 50 on 953eec8, whose first route ended clean)
left nine. All nine were horizontal edges over by one track, between x = 190 and 325 um and
y = 45 to 54 um, that is along the clock trunk at y = 48.4 um in the middle of the strip
(``congestion.rpt`` of that run). Where the incremental passes leave overflow,
``flow/global_route.tcl`` now routes every net again on the repaired netlist; that route ended
with no edge over capacity in nine rounds. Detailed routing then starts with no overflow, as
before.

A second fault showed on the way: a route that ends clean stores no congestion markers and
writes those of an earlier route into its report (the router's warning GRT-1279), so a clean
reroute still counted nine. The script now clears the stored markers and the report before
each route that it counts. The count was seen both ways in this run: nine after the
incremental passes (``global_route_incremental_overflow 9``), none after the reroute.

Centre use after the reroute: M2 38.6%, M4 44.8%, M6 39.2% (953eec8: 36.3%, 42.6%, 39.0%).

The stopped run on 3053181
--------------------------

``signoff run signoff/sru.toml --record -j 12`` on the layout of 3053181 was stopped after 28
minutes, once the slack group had failed; it wrote no row. Groups that had ended::

    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      14 of 14 items passed
    FAIL  slack        60 of 63 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
            fail hold/func/FF: -0.002897 ns (at least 0), s_edge_tdata[101] to
            u_lookup.u_lanes.lane[3].u_lane.stage0_key[5]$_DFF_P_/D; 4 of 37291 endpoints miss

The same miss showed in ``shift`` and ``mbist`` at FF. The four ends are stage-0 key
registers of lanes 3, 4 and 5, which sit behind the lanes' capture clock gates: their clock
arrives at 313 ps at FF, 38 ps after the register that the port delays are counted from, and
the input path is one buffer long. The flow had not repaired them, because its own extraction
read them with positive hold:

.. list-table:: Hold at FF on the missing ends, ps
   :header-rows: 1
   :widths: 60 20 20

   * - End
     - ECO's timing
     - Sign-off
   * - ``lane[3].stage0_key[5]``
     - +4.59
     - -2.9
   * - ``lane[5].stage0_key[16]``
     - +5.34
     - -2.2
   * - ``lane[4].stage0_key[30]``
     - +6.02
     - -0.8
   * - ``lane[4].stage0_key[4]``
     - +4.50
     - -0.4
   * - ``lane[3].stage0_key[2]``
     - +6.23
     - +0.1

The gap, up to 7.5 ps, is mostly in the capture clock behind the gate (307.8 ps in the flow's
timing, 313.0 ps at sign-off). The ECO repaired hold only on failing ends, so it added no cell.

Hold margin of the ECO (commit aaa1cee)
---------------------------------------

The ECO now repairs hold on every end under its hold margin, and the margin is 10 ps, over the
gap measured above. The flow's timing had 4 ends under 5 ps, 15 under 8 ps and 29 under 10 ps
on that layout. The ECO repaired the 29 with 744 hold buffers and 135 resized cells, and read
hold +11.6 ps at FF afterwards. Setup repair is unchanged: failing ends only, to 5 ps.

``signoff run signoff/sru.toml --only slack,electrical --out build/signoff/quick -j 12`` on
the new layout (8 minutes)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed

with setup +51.1 ps (func, SS) and hold +8.8 ps (FF).

The whole sign-off run of aaa1cee
---------------------------------

``signoff run signoff/sru.toml --record -j 12`` on the layout built from aaa1cee ran in 68
minutes; ``make checks clock-report CLOCK_REPORT_STAGE=eco`` ran beside it on three threads::

    PASS  slack        63 of 63 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Figures of this run (``runs/signoff.csv``), against the run of 953eec8
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - aaa1cee
     - 953eec8
     - Bar
   * - Setup slack, worst mode and corner (func, SS)
     - +51.1 ps
     - +29.7 ps
     - 0
   * - Hold slack, worst (FF)
     - +8.8 ps
     - +9.2 ps
     - 0
   * - Port registers from the mean clock arrival at SS
     - 39.2 ps
     - 37.7 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 27.8 ps
     - 28.4 ps
     - 60 ps
   * - Static drop, VDD / VSS, at virus power (estimate)
     - 1.79% / 1.97%
     - 1.79% / 1.98%
     - 2.4%
   * - The same at 1.25 times that power, scaled (estimate)
     - 2.23% / 2.47%
     - 2.24% / 2.47%
     - 3%
   * - Power on the window over inserting lookup (estimate)
     - 133.7 mW
     - 134.3 mW
     -
   * - Mutants caught, all / control
     - 93.3% / 85.0%
     - 93.3% / 85.0%
     - 85% / 70%
   * - Line and branch coverage
     - 97.6% / 96.5%
     - 97.6% / 96.5%
     - 90%
   * - Standard-cell area, placed cells
     - 11,481 um2, 63,914
     - 11,402 um2, 63,096
     -

The worst drop on each rail is beside a degree bank, as before: VDD 12.5 mV at
``bank[3].u_degree_ram``, VSS 13.8 mV at ``bank[0].u_degree_ram``.

``make checks clock-report CLOCK_REPORT_STAGE=eco`` passed on the same layout: scan shift on 8
of 8 chains and the broken-chain fault, four-state reset on RTL and netlist and its fault, SLVT
2.0% after synthesis and 9.6% in the final netlist (limit 25%), the floorplan check, the
allocator at 147.9 ps at the final stage (``count[3]`` to ``bank[7]`` ``wd_in``), and the
clock report: slice taps within 9.3 ps at SS and 7.1 ps at FF (18.1 and 14.6 ps on 953eec8),
port registers within 38.1 ps of the mean at SS. ``make check-allocator-placed`` read 135.6 ps
on this placement, so nothing stands in ``signoff/pending``.

The virus power is 0.6 mW lower than on 953eec8 with 818 more placed cells (744 of them the
ECO's hold buffers); the difference was not broken down by cause.

``make ir-maps IR_MAP_NAME=after`` redrew ``doc/figures/ir_vdd_after.png`` and
``ir_vss_after.png`` from this run (scale 0 to 24 mV, 9 bumps of each rail).
