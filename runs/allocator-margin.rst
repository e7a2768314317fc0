Allocator round trip: DR-12 margin
==================================

The design review asks for at least 100 ps of setup slack at SS on the allocator round trip
(DR-12), from the stage-4 result registers to ``wd_in``, the response and bypass registers and
the counter, on the first synthesized netlist and at first placement. The project also checks
it on the sign-off layout. ``scripts/allocator_slack.tcl`` times every path into or out of the
allocator's registers, from registers only, at SS with the functional constraints.

The miss on the sign-off layout
-------------------------------

On the layout of 1aa38c3 ``make check-allocator`` read 89.9 ps (record ``closure-signoff``).
Its worst path, read on that run's DEF and SS parasitics, runs from ``room[3]`` to
``count[4]``: the ``SDFHx1`` flop drives 13 loads at a 113 ps slew (109 ps of clock to QN),
two gates of fan-out 23 and 15 follow, and a chain of six RVT ``OA331``/``AO332`` cells forms
the next count. The flow repairs setup only to 0 ps after the tree and on the global routes,
and since the ECO repairs only failing ends, nothing looked at a path with 90 ps to spare. The
f8c5993 layout had 130.2 ps here only because its ECO padded every end.

Fix: the ECO now bounds the paths through the allocator's registers by the clock period less
100 ps (``set_max_delay`` in ``flow/eco.tcl``; with clock latency and uncertainty counted, it
read exactly 100 ps below the clock check on the sign-off DEF and SPEF). The ECO then repairs
those paths as failing ends. The sign-off constraints are unchanged.

``make gds`` rebuilt the layout from the tree onwards (commit 953eec8; the cell count and
figures up to the ECO equal those of 1aa38c3). The ECO's own extraction read 78.2 ps on the
allocator paths before it, and the ECO added 238 cells, as before. On the whole sign-off run of that
layout (below) ``make check-allocator`` passed::

    allocator final: u_lookup.u_banks.bank[5].u_bank.b_insert$_SDFF_PP0_/QN -> u_lookup.u_banks.u_allocator.count[8]$_SDFF_PP0_/D slack 125.2 ps
    PASS: allocator slack at final 125.2 ps, at least 100 ps

The review's own stages
-----------------------

``make check-allocator-early`` times the two stages that DR-12 names, with ideal clocks:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Slack
     - Worst path
   * - Synthesized netlist, no wires
     - 159.4 ps
     - ``room[8]`` to ``bank[6]`` ``credit[3]``; passes
   * - First placement, placement parasitics
     - 53.1 ps
     - ``room[9]`` to ``bank[3]`` ``credit[3]``; fails

At first placement the room flags reach the credit registers of the banks along the 463 um
strip, and the flow repairs no setup before the tree, only slew and load. The miss stands in
``signoff/pending`` as ``allocator_slack_placed``. Paths to the counter and ``wd_in`` had 80.2
and 91.7 ps there.

One trial, in a scratch build of the same placement (three threads, so not the flow's layout):
``repair_timing`` at the placement stage with the same 100 ps bound, after ``repair_design``.
It found 4,148 failing ends (ideal clocks, the flow's constraints), removed 1,087 buffers,
inserted 765 and resized 7,050 cells. The first placement then read 142.1 ps on the allocator
(``room[3]`` to ``count[4]``), the worst slack of the design +42.1 ps against -100.4 ps, 55,220
cells against 55,542, and SLVT 3.1% against 2.9%. It was not taken further: the layout built
from it would need a whole sign-off run of its own, which did not fit this round. The
change went into the flow afterwards (record ``placement-repair``), where the +42.1 ps above
turned out to be read with the allocator bound still in place.

The whole sign-off run
----------------------

``signoff run signoff/sru.toml --record -j 12`` ran on the layout of 953eec8 in 76 minutes,
alone on the machine but for ``make views`` and a placement trial on three threads::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Figures of this run (``runs/signoff.csv``)
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value
     - Bar
   * - Setup slack, worst mode and corner
     - +29.7 ps
     - 0
   * - Hold slack, worst (FF)
     - +9.2 ps
     - 0
   * - Port registers from the mean clock arrival at SS
     - 37.7 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 28.4 ps
     - 60 ps
   * - Static drop, VDD / VSS, at virus power (estimate)
     - 1.79% / 1.98% (2.24% / 2.47% at 1.25x)
     - 2.4% (3% at 1.25x)
   * - Power on the window over inserting lookup (estimate)
     - 134.3 mW
     -
   * - Mutants caught, all / control
     - 93.3% / 85.0%
     - 85% / 70%
   * - Line and branch coverage
     - 97.6% / 96.5%
     - 90%
   * - Standard-cell area, final cells without fill
     - 11,402 um2, 63,096
     -

Setup moved from +30.6 to +29.7 ps and the rest within rounding: the ECO's resizing on the
allocator paths shifted a few cells. ``make checks clock-report CLOCK_REPORT_STAGE=eco`` then
passed: scan shift 8 of 8 chains and its fault, four-state reset on RTL and netlist and its
fault, SLVT 2.0% after synthesis and 7.7% in the final netlist, the floorplan check, the
allocator at 125.2 ps, and the clock report (slice taps within 18.1 ps at SS and 14.6 ps at FF,
port registers within 38.6 ps of the mean at SS).

The allocator row for the sign-off layout left ``signoff/pending``; the row for the first
placement stays.
