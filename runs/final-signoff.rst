Whole sign-off run after the hot-spot work
==========================================

``make gds`` rebuilt the layout from commit f8c5993 (RTL frozen at 372912f), and
``signoff run signoff/sru.toml --record`` ran on it in 50 minutes on eight cores. The verdict
was SIGNOFF OPEN: 27 checks passed, frozen, antenna, rebuilt, levels, faults and record had
nothing to judge, and one check stays open::

    OPEN  mutants  1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants

.. list-table:: Figures of this run
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value
     - Bar
   * - Setup slack, worst mode and corner (func and mbist at SS)
     - +56.9 ps
     - 0
   * - Hold slack, worst (FF)
     - +12.9 ps
     - 0
   * - Port registers from the mean clock arrival at SS
     - 36.9 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 28.4 ps
     - 60 ps
   * - Static drop, VDD / VSS, at virus power
     - 1.78% / 1.96%
     - 2.4%
   * - Power at the virus workload (macros at their stated figures)
     - 132.6 mW
     -
   * - Router violations, DRC markers beyond stock, LVS
     - 0, 0, pass
     - 0
   * - Lookup throughput over a chunk / near three quarters full
     - 1.908 / 1.769 IDs a cycle
     - 1.5
   * - Power-virus busy share of bank cycles
     - 1.000
     -
   * - Line and branch coverage
     - 97.5% / 96.3%
     - 90%
   * - Mutants caught, all / control
     - 83.3% / 80.0%
     - 85% / 70%
   * - Synthesized cells
     - 49,335
     - 100,000

The project's own checks passed on the same layout (``make checks clock-report``): scan
shift through all eight chains (17,877 flops), the four-state reset check on the RTL and the
final netlist, SLVT at 7.9% of the final cells, the floorplan check, the allocator round trip
at 130.2 ps (DR-12 asks for 100), and the clock report with the slice taps within 10.1 ps at SS
and 7.3 ps at FF.

The five surviving mutants of the main draw change nothing that the ports can show in a legal
run. Two are round-robin masks (the bank arbiter's and the reassembly picker's), which change
only the order in which requests are served. One holds a BIST fail bit at 0, which only a
failing macro would show, and the bench cannot make one. Two are conditions that the chunk
sequence makes redundant: the back end's capture of the node-over flag, which cannot change
before the next chunk starts, and the collector half's empty flag, which cannot see a pair
arriving once lookup has ended. The scan-mode reset test (commit ea12739) caught
two other survivors of the reset synchronizer.

The IR and power figures rest on the stated full-rate power of the SRAMs and on their typical
timing view, so they are estimates. The DRC deck ran on 94 of the 470 windows of the die.

Clean rebuild
-------------

``make signoff`` then ran in a fresh clone of commit 03e7559 with an empty build folder. It
rebuilt everything from synthesis to GDS, ran the sign-off command and the project's own checks
in 61 minutes, and gave the same layout (the same GDS size, 97,863,388 bytes) and the same
verdict: SIGNOFF OPEN, 28 checks passed including record against ``runs/signoff.csv``, only
mutants open, and every own check passed.
