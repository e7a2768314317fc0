Bacolod-SRU runs
================

Each row is one run that decided something. The records beside this table give the reports,
the diagnosis and the fix. Slack is setup at SS with 5% OCV and 30 ps uncertainty, hold at FF,
both in picoseconds. Area is the synthesized or placed standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 8 8 8 9 8 9 10

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area um2
   * - ``trial-synthesis``
     - 351a946
     - synthesis
     - -90 (placed)
     -
     -
     -
     -
     - 43,798
     - 7,164
   * - ``throughput-model``
     - 3928bc6
     - model
     -
     -
     -
     -
     -
     -
     -
   * - ``window-32``
     - 7036f6f
     - synthesis
     - +15 (estimate)
     -
     -
     -
     -
     - 49,349
     - 8,355
   * - ``first-route``
     - 9941110
     - detailed route
     - +12 (global route)
     - 0
     - +10
     - 8 edges
     - 5,442
     - 70,145
     -
   * - ``early-signoff``
     - 9b0557c
     - placement
     - +4.2
     - 0
     -
     -
     -
     - 49,158
     -
   * - ``first-signoff``
     - 0caabf6
     - sign-off
     - +55.0
     - 0
     - -3.3
     - 29 edges
     - 2
     - 63,569
     - 11,483
   * - ``ir-hot-spot``
     - f8c5993
     - power and IR
     - +42.2
     - 0
     - +13.5
     - 37 edges
     - 0 (router)
     -
     -
   * - ``final-signoff``
     - f8c5993
     - sign-off
     - +56.9
     - 0
     - +12.9
     - 37 edges
     - 0
     - 64,609
     - 11,520

   * - ``power-virus-window``
     - 1aa38c3
     - power and IR (f8c5993 layout and three grid trials)
     -
     -
     -
     -
     -
     -
     -
   * - ``route-overflow``
     - 72c038a
     - ECO (flow figures)
     - +30.0
     - 0
     - +9.5
     - 0 edges
     - 0 (router)
     - 63,096
     -
   * - ``repair-cells``
     - 72c038a
     - ECO (flow figures)
     - +30.0
     - 0
     - +9.5
     - 0 edges
     - 0 (router)
     - 63,096
     -
   * - ``mutant-survivors``
     - 1aa38c3
     - function checks
     -
     -
     -
     -
     -
     -
     -
   * - ``closure-signoff``
     - 1aa38c3
     - sign-off (PASS)
     - +30.6
     - 0
     - +9.2
     - 0 edges
     - 0
     - 63,096
     - 11,402
   * - ``allocator-margin``
     - 953eec8
     - sign-off (PASS)
     - +29.7
     - 0
     - +9.2
     - 0 edges
     - 0
     - 63,096
     - 11,402
   * - ``allocator-margin`` (placement trial)
     - 91e37c3, scratch
     - placement
     - +42.1 (ideal; read with the allocator bound in place, see ``placement-repair``)
     - 0
     -
     -
     -
     - 55,220
     -
   * - ``placement-repair`` (stopped)
     - 3053181
     - sign-off (stopped, hold FAIL)
     - +51.1
     - 0
     - -2.9
     - 0 edges
     - not run
     - 63,035
     -
   * - ``placement-repair``
     - aaa1cee
     - sign-off (PASS)
     - +51.1
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,914
     - 11,481
   * - ``release-1.0`` (first attempt)
     - aaa1cee, fresh clone
     - release (FAIL: record)
     - +51.1
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,914
     - 11,481
   * - ``release-1.0``
     - 76061a4, fresh clone
     - release (PASS)
     - +51.1
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,914
     - 11,481
   * - ``power-recovery`` (trial, BUFx6f gated roots)
     - 8d186d4
     - sign-off slack only (PASS); clock report FAIL, 60.1 ps
     - +32.3
     - 0
     - +5.9
     - 0 edges
     - not run
     -
     -
   * - ``power-recovery``
     - 080a864
     - sign-off (PASS)
     - +36.7
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,708
     - 11,310
   * - ``release-1.1``
     - 1a31af4, fresh clone
     - release (PASS)
     - +36.7
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,708
     - 11,310
   * - ``hold-repair-paths``
     - 080a864, copy of the global route stage
     - global route (the repair alone)
     - +9.7
     -
     - +9.5 (flow)
     - 0 edges
     - not run
     -
     -
   * - ``functional-eco``
     - b1f57c3 (recorded at 66bc350)
     - sign-off (PASS)
     - +36.6
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,768
     - 11,318
   * - ``release-1.2`` (first run)
     - 6975122, fresh clone, empty build
     - release (FAIL: record, two bench figures)
     - +36.6
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,768
     - 11,318
   * - ``functional-eco`` (record again)
     - 58c764a
     - sign-off (PASS)
     - +36.6
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,768
     - 11,318
   * - ``release-1.2``
     - 58c764a, fresh clone, empty build
     - release (PASS)
     - +36.6
     - 0
     - +8.8
     - 0 edges
     - 0
     - 63,768
     - 11,318
   * - ``mended-rtl`` (sources of release 1.2 folded in, no mends)
     - 7120bd3
     - global route (stopped: overflow)
     - +21.8 (global route)
     - 0
     - -0.6 (global route)
     - 3 edges
     - not run
     -
     -
   * - ``mended-rtl`` (first layout)
     - 483da14
     - global route (stopped: overflow)
     - -9.0 (global route)
     -
     - +3.0 (global route)
     - 1 edge
     - not run
     -
     -
   * - ``mended-rtl`` (spread under edges over capacity)
     - 79fe7df
     - sign-off (FAIL: goals, record)
     - +18.3
     - 0
     - +9.6
     - 0 edges
     - 0
     -
     - 11,409
   * - ``mended-rtl`` (recovery floor 36 ps)
     - dad10d3
     - sign-off (FAIL: record; with ``--record`` PASS); clock report FAIL, 50.1 ps
     - +24.4
     - 0
     - +8.1
     - 0 edges
     - 0
     -
     - 11,409
   * - ``mended-rtl``
     - 3680e31 layout, bench of b4c5e01
     - sign-off (PASS, recorded)
     - +24.4
     - 0
     - +8.1
     - 0 edges
     - 0
     - 64,496
     - 11,409
   * - ``views-clock-gates``
     - 3680e31 layout, new view scripts
     - hand-off views read-back (PASS, 12 of 12)
     - +24.4
     - 0
     - +8.1
     - 0 edges
     - 0
     - 64,496
     - 11,409
   * - ``release-1.3``
     - 5061f8d, fresh clone
     - release (PASS, record equal); checks and views PASS
     - +24.4
     - 0
     - +8.1
     - 0 edges
     - 0
     - 64,496
     - 11,409
