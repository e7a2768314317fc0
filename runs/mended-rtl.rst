Layout of the mended RTL
========================

Release 1.3 takes RTL changes in the BIST sequencer, chunk control and the configuration link
(record ``release-1.2-defects``). They touch both clock domains and add a synchronizer, so the
design was laid out again by the flow from the RTL instead of patched on the routed database
of release 1.2. The sources of release 1.2, until then patches in ``eco/``, were folded into
``rtl/`` and ``tb/`` first (commit 7120bd3), and the flow's hold repair took the fixed reading
of path points that only the ECO had used (record ``hold-repair-paths``). Every run below used
the flow at 8 threads and the sign-off command at 12.

Global routing
--------------

A trial of the folded sources without the mends stopped at global routing with three M2
edges one track over their derated capacity, at x = 177 to 218 um in the middle band. The
first layout of the mended RTL (483da14) stopped with one::

    violation type: Horizontal congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (332.8800, 50.1600) - (333.4500, 50.7300) on Layer -

The route of the placed tree was clean in both. The edges appear after the repair on the
global routes adds its cells (2,622 hold cells in three passes) and the stage routes every net
again. About 300 cells, most of them the crossbar's response multiplexers (``OA332`` and
``AO221`` cells and their inverters) and scan flops, sit in the 10 x 7 um around the edge. One
site of padding beside every hold cell during the repair's legalization left the same edge
over capacity, so the hold cells were not the cause.

The stage now pads the cells within 3 um of each edge still over capacity, legalizes them,
and routes again, for up to three rounds (commit 79fe7df). One round of 182 cells left no
edge over capacity. Setup at SS on the global routes read -9.7 ps, against -9.0 ps before the
round, and the detailed route ended with no violation.

Setup goal
----------

The whole run of that layout passed every check but two. ``record`` failed as expected for a
new layout, and the goal of 20 ps of setup at SS in ``func`` failed::

    FAIL  goals        5 of 6 items passed
            fail setup_slack_func_SS_ns: 0.018272 (at least 0.02)

The worst path ran from lane 0's ``req_row[2]`` across the crossbar to hash bank 1's
``addr_in[2]``. The ECO's own timing, with the router's extraction, read it at 33.9 ps, and
the sign-off run 15.6 ps slower: the long wires of the crossbar load the path's inverters
and buffers more in the sign-off run's parasitics. The threshold recovery of the ECO spends
slack down to a floor that had left 10 ps for that difference. The floor is now 36 ps, the
aim of 20 ps plus 16 ps (commit dad10d3). The recovery then swapped 132 fewer cells, and the
sign-off run of the same layout (``--only parasitics,slack,power,goals``) read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Floor 30 ps
     - Floor 36 ps
     - Bar
   * - Setup at SS, ``func`` / ``mbist``
     - +18.3 / +34.0 ps
     - +24.4 / +40.4 ps
     - +20 ps
   * - Hold at FF
     - +9.6 ps
     - +8.1 ps
     - 0
   * - Standard-cell power on the virus window (estimate)
     - 24.244 mW
     - 24.246 mW
     - 24.4 mW

Port register clock
-------------------

The whole run with the new floor passed sign-off (29 checks, ``record`` apart), and the
project's checks passed, but the clock report failed by 0.1 ps::

    [clock] FAIL slow: 622 port registers 451.1 to 514.8 ps, furthest 50.1 ps from the mean
      (limit 50.0) at u_lookup.u_lanes.u_edge_input.perf_stall$_SDFF_PP0_/CLK

The sign-off run read the same register at 49.2 ps. The ECO moves the clock of a port
register outside its band of 42 ps, but only through the clock gate ahead of an early one,
and this register is behind no gate. The ECO now takes the buffer that clocks such a register
one threshold up (commit 3680e31). One round brought the furthest port register to 41.2 ps at
SS and 25.4 ps at FF, and the clock report passed.

The whole run
-------------

The record in ``runs/signoff.csv`` is the whole run with ``--record`` on the layout of commit
3680e31 with the testbench of b4c5e01 (``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=12``, flow at 8 threads), from the RTL to GDS in the project's build folder::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make checks clock-report`` passed after it, the clock report with::

    [clock] pass slow: slice taps 272.5 to 284.5 ps, spread 12.0 ps (limit 20.0)
    [clock] pass slow: 622 port registers 460.0 to 514.8 ps, furthest 41.2 ps from the mean
    [clock] slow: largest tree skew 18.7 ps at clk_tap_0 (tap tree of slice_0)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.2
     - Bar
   * - Setup at SS, ``func`` / ``mbist`` / ``shift``
     - +24.4 / +40.6 / +49.2 ps
     - +36.6 / +36.6 / +62.1 ps
     - +20 ps in ``func`` and ``mbist``
   * - Hold at FF
     - +8.1 ps
     - +8.8 ps
     - 0
   * - Port registers from the mean arrival at SS
     - 40.4 ps
     - 39.2 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 34.7 ps
     - 32.0 ps
     - 60 ps
   * - Standard-cell power on the virus window (estimate)
     - 24.25 mW
     - 23.93 mW
     - 24.4 mW
   * - Leakage at TT (estimate)
     - 1.859 mW
     - 1.855 mW
     - 1.99 mW
   * - Sign-off power figure (``power_mw``, estimate)
     - 130.85 mW
     - 130.56 mW
     -
   * - Static drop, VDD / VSS (estimate)
     - 1.78% / 1.97%
     - 1.77% / 1.96%
     - 2.4%
   * - Placed cells, standard-cell area
     - 64,496, 11,409 um2
     - 63,768, 11,318 um2
     -
   * - Synthesized cells, SLVT share of the final netlist
     - 49,145, 2.4%
     - 49,427, 2.2%
     - 25%
   * - Mutants caught, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 85% / 70%
   * - Line and branch coverage
     - 98.7% / 97.2%
     - 97.7% / 96.7%
     - 90%
   * - Lookup throughput near three quarters full
     - 1.559 IDs a cycle, 40 chunks
     - not measured (1.908 over one whole chunk)
     - 1.5
   * - Allocator round trip at SS (DR-12)
     - 125.8 ps
     - 139.0 ps
     - 100 ps

Setup at SS in ``func`` keeps 4.4 ps over the goal, on the crossbar path that decided the
floor. Standard-cell power rose by 0.32 mW against release 1.2 and keeps 0.15 mW under its goal.
The new clock tree has 488 more buffers and draws 0.39 mW more, and the layout has 467 more
hold cells and 171 fewer setup repair cells (``runs/power-breakdown-1.3.txt`` gives the power
by kind of cell). The tree was built anew by the same scripts; why it came out larger was not
looked into.

Views
-----

``make views check-views`` after the run failed on one of twelve mode and corner pairs::

    [views] FAIL shift slow hold +32.8 ps, sign-off +16.4 ps, off +16.5 ps (limit 10)

The other eleven pairs were within 2.4 ps, and ``make check-views-fault`` passed. The sign-off
run's worst hold path in shift at SS is the scan link from ``u_backend.u_degree.row_data[144]``
to the SI pin of ``p1_local[168]``, with the same slack as in func (+16.4 ps). In a session that
reads the hand-off netlist, SPEF and shift constraints as the read-back does, a report into that
SI pin or its D pin finds no path, with or without unconstrained paths, while the same report
under the func constraints gives +16.4 ps. Both pins have the clock, and the SI pin is driven
straight from ``row_data[144]``, but no path starts at ``row_data[144]`` either.
``report_disabled_edges`` in that session lists the ``CLK`` to ``GCLK`` arcs of all 531 clock
gates as constant with ``SE`` = 1 under the shift constraints, and none under the func
constraints. The case value ``scan_en`` = 1 thus stops the clock at every gate in OpenROAD's
timer, and the registers behind the gates are not timed in the read-back's shift session,
while the sign-off run times them. Release 1.2's views passed the same comparison within 0.7 ps;
whether its worst shift hold path lay behind a gate was not looked at. No fix of the hand-off
constraints was made in this run; record ``views-clock-gates`` gives the fix and the read-back
that then passed.

Hash bank addresses
-------------------

In release 1.1's layout the worst setup path into a hash bank's address ended in a hold cell
that the repair had put behind the gate where the lanes' requests meet the bank's own sweep row
(record ``power-recovery``). On this layout a session with the hand-off netlist, parasitics
and ``func`` constraints of each corner reported the 64 address pins of the eight hash banks.
The worst setup path at SS is also the design's worst, and it has no hold cell::

    u_lookup.u_lanes.lane[0].u_lane.req_row[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ... rebuffer, remap and logic cells, no hold cell ...
    _051542_/Y (AO21x2_ASAP7_75t_SL)
    u_lookup.u_banks.bank[1].u_bank.u_hash_ram.u_ram/addr_in[2]     slack 24.4 ps

The worst hold path at FF starts in the bank's BIST collar and takes its three hold cells
ahead of the merge, on its own branch::

    u_lookup.u_banks.bank[4].u_bank.u_hash_ram.u_collar.stage[0][2]$_SDFF_PP0_/QN
    hold_branch10238/Y, hold_branch10236/Y, hold_branch10234/Y (BUFx2_ASAP7_75t_R)
    _053685_/Y (AO21x1_ASAP7_75t_L), _053686_/Y (OAI21x1_ASAP7_75t_SL)
    u_lookup.u_banks.bank[4].u_bank.u_hash_ram.u_ram/addr_in[2]     slack 18.4 ps

Only these two paths were read in full; the other address pins were read as end slacks (at SS
+33.8 ps and more, at FF +18.6 ps and more).
