Bacolod-SRU design review
=========================

The plan was reviewed twice before design work, against the requirements alone. A third review
read the repository and its records after the first whole sign-off run, without running the
flow, and gave R3-1 to R3-6. A review of release 1.0, rebuilt from a fresh clone, gave R5-1 to
R5-4. The counter freeze of release 1.2 changed the architecture, and its plan was reviewed
against the requirements and the changed documents alone, which gave E-1 to E-11. A review
of release 1.1 gave R6-1 to R6-6. Each finding below was worked as a concrete failing case. The
specification carries every fix, and the last column names the test or run that covers it.
Test names are the testbench runs (``+test=NAME``), and runs are the records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 35 7 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - Linear probing at three quarters full costs 8.5 reads a miss and 2.5 a hit, which caps
       lookup near 1.0 IDs a cycle. A lost arbitration also cost five cycles.
     - high
     - Double hashing with an odd key-derived step. Each bank broadcasts its grant at stage 4,
       so a refused request replays three cycles after issue.
     - ``throughput`` (whole chunk and the window from 1,434 to 1,536 nodes); the cycle-level
       estimate of the reference model
   * - DR-02
     - A new key read one cycle behind its own insert matches through the bypass before the
       allocator has numbered it, and takes local ID 0.
     - high
     - The second read registers a pending hit and takes the local ID from the allocator's
       result one cycle later.
     - ``hazards``; the bank pipeline model
   * - DR-03
     - Degree counters of nodes 5 and 9 share a word. Two updates in consecutive cycles read
       the same old word, and the second write restores the first counter's old value.
     - high
     - Every counter write masks its own 16-bit field, and updates of one counter forward.
     - ``hazards``
   * - DR-04
     - With ``m_node_tready`` low, IDs already in the lanes keep inserting and a finite
       collector drops pairs. Refusing at the allocator leaves a hole in a probe sequence.
     - high
     - Collector credits per bank, taken at the grant. A read without a credit is refused like
       a lost arbitration.
     - ``backpressure``; both Murphi models with a small collector
   * - DR-05
     - A chunk of 4,096 distinct IDs fills all 2,048 slots, wraps the counter, and the next new
       ID probes forever.
     - high
     - The allocator stops at the node limit, over-limit misses retire without a write, their
       edges are dropped, and edges past the edge limit are consumed until ``tlast``. Both
       streams report the error.
     - ``limits``
   * - DR-06
     - Nothing cleared the tables after reset, after BIST or after a short chunk.
     - high
     - A clean flag and sweeps of the hash and degree banks after reset, after every lookup or
       output, and after every BIST run.
     - ``resets``, ``limits`` (one-edge chunk then its IDs again), ``bist_abort``; gate-level
       runs from random and all-ones starts
   * - DR-07
     - A reset of one domain alone leaves the two copies of the configuration different, and a
       transfer at the reset edge is lost.
     - medium
     - Reload after ``rst_n``, update after ``preset_n``; ready outputs fall as soon as their
       reset asserts.
     - ``resets`` (each reset alone, in each cycle of a transfer, and ``rst_n`` in scan mode)
   * - DR-08
     - At ``REPLAY_DEPTH`` 4 lookup settles near 1.1 to 1.3 IDs a cycle.
     - medium
     - The specification derives the smallest depth that sustains 1.5 IDs a cycle, and the
       chosen depth lies between it and 12.
     - Reference model estimate at depths 4 to 12; ``throughput`` at the built depth
   * - DR-09
     - A clock trunk fed from the west end puts slice 7 up to 190 ps after slice 0 at the slow
       corner.
     - high
     - An unloaded spine to the centre and a balanced tree to the eight slice taps.
     - ``make clock-report`` at SS and FF; sign-off clock check (``final-signoff``)
   * - DR-10
     - Nine bumps a rail give 2.8 to 4.8% of drop with feeds under the pads.
     - high
     - Dense power-only M8 and M9 meshes with via arrays, feeds on every strap under each pad,
       clock gating.
     - Sign-off IR with the bump feed points and power-virus activity (``first-signoff``,
       ``ir-hot-spot``)
   * - DR-11
     - Requests and responses need about 920 wires on M6 at the centre against about 840
       tracks.
     - high
     - Layer plan with requests on M6, responses and middle-band buses on M4 and M6, collector
       and reassembly in two halves, fixed M6 strap pitch.
     - Global route with the full grid, M6 use at the centre reported (``first-route``,
       ``ir-hot-spot``)
   * - DR-12
     - The allocator round trip with a carry chain after the flags misses by about 37 ps at LVT.
     - high
     - Precomputed counter sums, thermometer counts and one-hot selects; setup repair to the
       review's margin on these paths at placement and in the ECO.
     - ``make check-allocator`` on the sign-off layout at SS (``allocator-margin``,
       ``placement-repair``); ``make check-allocator-early`` on the synthesized netlist
       (159.4 ps, passes) and the first placement (135.6 ps, passes, ``placement-repair``;
       53.1 ps before the placement repair)
   * - R2-1
     - A short chunk's scatter overwrites the CSR memory while the previous chunk's columns
       wait behind a stalled ``m_csr``.
     - high
     - A chunk's scatter waits until the previous chunk's CSR status beat is accepted, and the
       output keeps its own copy of the counts.
     - ``backpressure``
   * - R2-2
     - Over-limit misses never return their collector credit, so the banks finally stop.
     - high
     - Every result that puts no pair in the collector returns its credit at stage 5, over
       limit included.
     - ``hazards`` (many over-limit misses per bank, then good chunks)
   * - R2-3
     - The degree sweep clears row offsets before the output has read them, and may clear a
       cursor before its write-back lands.
     - high
     - The degree sweep starts only after the last cursor write and the last offset read. The
       offsets sent are 0 followed by the advanced cursors.
     - ``limits``, ``backpressure``
   * - R2-4
     - Pairs that wait for a full beat or for the end of the chunk hold all of one bank's
       credits, and lookup hangs.
     - high
     - The collector never waits for a full beat or for ``tlast``; the end of a chunk is a
       separate status beat.
     - ``hazards`` (four IDs of two edges in one home bank)
   * - R2-5
     - A dropped edge leaves an older chunk's edge in staging, and scatter uses it.
     - high
     - Staging carries a valid bit, written as 0 for a dropped edge, and scatter skips such
       entries.
     - ``limits``
   * - R2-6
     - Starting memory BIST during a chunk lets the lanes compare against test patterns and
       resume mid-chunk afterwards.
     - high
     - A BIST request stops new chunks, waits until the started chunk has left, then clears the
       clean flag and starts. ``rst_n`` ends a chunk that cannot finish.
     - ``bist_abort``
   * - M-1
     - Status beats of short chunks stack up behind a stalled ``m_node`` until a collector
       half overflows (message model).
     - medium
     - A chunk starts only once the previous node map, status beat included, has left.
     - Message model; ``backpressure``
   * - M-2
     - A key that collided with a pending insert is numbered before that insert is refused;
       the empty slot then answers the numbered key over limit (message model).
     - high
     - Inserts are numbered in compare order, one cycle after the compare.
     - Message model; ``limits`` and ``hazards``
   * - R3-1
     - The power-virus window opened after the 1,536 inserts. Every ID in it was past the node
       limit and only read the banks, so the allocator, collector, node map stream, bank and
       staging writes and degree updates stood idle, which is not the specified workload.
     - high
     - The window lies over inserting lookup: every lane inserts fresh IDs, and the eight lanes
       keep the eight banks busy with probe reads and insert writes.
     - ``power_virus``; ``power-virus-window``
   * - R3-2
     - Five mutants survived: two round-robin masks, a BIST fail bit held at 0, and two
       conditions that no chunk sequence was seen to reach.
     - medium
     - The specification states the service order of the bank arbiter and the reassembly
       picker. The macro models take a stuck bit in chosen instances.
     - ``mbist``, ``bist_abort``, ``hazards``; ``mutant-survivors``
   * - R3-3
     - The floorplan sized the core from the synthesized area on every run, so a change of
       synthesis would move the outline frozen at RTL freeze.
     - medium
     - The frozen die and core stand in the flow settings. The floorplan check fails on any
       other outline.
     - ``make check-floorplan-fault``
   * - R3-4
     - Global routing passed 37 gcell edges over the derated capacity to the detailed router.
     - medium
     - Scan chains follow the clock trees, repairs add fewer cells, and M2 and M4 are derated
       less. Global routing stops on any overflow.
     - ``route-overflow``
   * - R3-5
     - The back end took the netlist from 49,335 to 64,609 cells, about 6,000 of them hold
       buffers, and the ECO added 1,110 cells to fix a 3.7 ps margin.
     - medium
     - Scan chains are reordered along the trees, hold is repaired at the tree only where it
       fails, and the ECO repairs only failing ends.
     - ``repair-cells``; ``make cell-breakdown``
   * - R3-6
     - Two DRC markers of the first sign-off run were not diagnosed. CI named the tools, and
       the project's own checks failed on bad inputs only in make targets, not in sign-off.
     - low
     - The markers are diagnosed in ``first-signoff``. ``tools/`` holds the installed-tools
       check. Each own check has a ``[[fault]]`` entry.
     - ``first-signoff``; sign-off check ``faults``
   * - R5-1
     - The integration notes gave 133.7 mW a copy and 2.14 W for sixteen beside 56 mW for the
       SRAMs. Sign-off's figure counts the SRAM Liberty views' own power (50.6 mW on the
       power-virus window, 22.1 mW of it in the degree banks) and then adds the stated
       full-rate figures (56.0 mW), so the SRAMs count twice. With the stated figures alone a
       copy draws 83.1 mW, 1.33 W for sixteen.
     - medium
     - The specification, the integration notes and the records give both figures with their
       parts, per copy and for sixteen, and state that the IR analysis runs at the sign-off
       figure, conservative by the Liberty part. The limits are unchanged.
     - ``make power-breakdown``; ``release-1.0``, ``release-1.1``
   * - R5-2
     - The worst setup path of release 1.0 (``func``, SS, +51.1 ps) ran from a lane's request
       to hash bank 0's ``addr_in[1]`` through three hold buffers (about 125 ps at SS) placed
       after the gate where the lanes' requests and the bank's own sweep row merge. Only the
       sweep row needs that delay: its flop is clocked 64 ps ahead of the SRAM at FF, and the
       SRAM asks 50 ps of hold.
     - medium
     - Hold is repaired on the branch: delay cells go ahead of the first pin back from the end
       whose late paths keep 30 ps of setup at SS with the delay added. In release 1.1 no worst
       setup path of a mode holds a hold cell, and bank 0's ``addr_in[1]`` has none; the worst
       path into a hash bank address (bank 3, 29.7 ps) still ends in one BUFx2, placed while
       it had room, which stays listed.
     - ``power-recovery``; worst paths in ``release-1.1``
   * - R5-3
     - The ECO's 10 ps hold margin added 744 hold buffers for 29 failing ends. The repair
       padded every end under the margin, about 600 of them: 309 buffers on scan inputs, 173
       on the edge-stream inputs into the lanes' first key registers, 33 ahead of SRAM pins.
     - low
     - The branch repair above gives each end under the margin the cells that it needs on its
       own branch. The ECO of release 1.1 lifted 336 ends with 381 cells; the block holds
       4,840 hold cells against 5,853.
     - ``power-recovery``; stage figure ``hold_branch_cells``
   * - R5-4
     - The scan stage leaves 100 flops off the chains (42 ``DFFHQNx1``, 58
       ``DFFASRHQNx1``), and the integration notes named only the TAP's. The BIST status
       synchronizers on ``tck``, six synchronizer first stages and the reset synchronizers
       were not listed, nor what the scan test does not reach.
     - low
     - The integration notes list the four groups with their counts and reasons, and what
       the scan test does not reach. The specification states the three rules.
     - Scan stage figures ``sync_first_stages`` and ``unscanned_flops``; ``scan_shift`` on
       8 of 8 chains
   * - E-1
     - While frozen with ``PERF_FROZEN`` = 1, ``rst_n`` low for 4 ``clk`` cycles between two status
       rounds resets the counters and the core's freeze. The reload freezes them again before
       the next snapshot, so no copy carries the core's mark of 0, and the registers change from
       the old set to a new one while ``PERF_FROZEN`` stays 1.
     - medium
     - The APB side restarts its wait when the reload after a core reset starts, as for a
       write to ``PERF_CTRL``, and ``PERF_FROZEN`` rises only after a snapshot requested after
       the reload's acknowledge. The interface document states that ``rst_n`` must not assert
       alone while software reads frozen counters, since a reset that falls between two reads
       can still go unseen.
     - ``resets`` (``rst_n`` alone while frozen, first access after it); the bench's freeze
       monitor, which fails any read after ``PERF_FROZEN`` that does not fit one snapshot
   * - E-2
     - The plan said that a ``CLEAR`` acts in the first cycle of the freeze. Written as 0x3
       one cycle after a low half wrapped, a carry still in flight would have left a counter at
       0x00010000.
     - medium
     - The counters clear both halves and the carry register in one cycle, ahead of any
       increment, and the interface document says so. The testbench cannot aim a write at the
       cycle of a wrap, so a property proof on the counters covers it.
     - ``apb`` (0x3 in lookup reads 0 in all seven) and ``make check-perf-clear``: from any
       state, a clear leaves both halves and the carry of every counter at 0 in the next cycle,
       the wrap cycle included, and they stay 0 while frozen and one cycle past the unfreeze.
       The proof fails on a copy that keeps the carry through a clear
       (``check-perf-clear-fault``)
   * - E-3
     - The plan's reset lengths counted only the core side. A 4-cycle ``rst_n`` that ends as the
       APB side copies a snapshot would, if the hold register reset and captured again, give
       the copy a torn set.
     - medium
     - The snapshot hold register and both acknowledges have no reset, as the specification
       now states, so a copy in flight is never torn. No RTL change.
     - ``resets`` (each reset at its minimum length, early, mid and late in a transfer)
   * - E-4
     - With ``FREEZE`` = 1, the table sweep after ``rst_n`` is counted only until the reload
       freezes the counters again, so ``PERF_BANK_BUSY`` does not read 2,048 as the plan said.
     - low
     - The interface document gives the range, 0 to 2,048.
     - ``resets``
   * - E-5
     - A write of ``FREEZE`` followed by ``rst_n`` low for 100 cycles breaks the stated bounds of
       12 and 32 ``pclk`` cycles.
     - low
     - The bounds count from the last write with no reset in between, and a second bound
       counts from the rise of ``rst_n``.
     - ``apb``, ``resets`` and ``random``: the monitor fails a ``PERF_FROZEN`` later than the
       bound, and a note at the end of each run gives the longest seen
   * - E-6
     - 0x2, 0x0 and 0x2 written two cycles apart can reach the core as 0x2 alone, and the plan
       did not say so.
     - low
     - The interface document states the merge rule of the configuration transfer and the
       loss of a ``CLEAR`` written just before ``preset_n``.
     - ``random`` (``PERF_CTRL`` written at random times in traffic, judged by the monitor)
   * - E-7
     - The plan said that after 0x2 a write of 0x1 clears and keeps the counters at 0. It
       writes ``FREEZE`` = 0 and lets them run.
     - low
     - The interface document says to write 0x3 to clear while frozen.
     - ``apb`` (``CLEAR`` alone while frozen clears and lets the counters run)
   * - E-8
     - The first read after ``rst_n`` rises returns the copy from before the reset, possibly
       with ``PERF_FROZEN`` = 1, and the plan did not say so.
     - low
     - The interface document states it, and that a write in that cycle joins the reload.
     - ``resets`` (access in the first cycle after ``rst_n``)
   * - E-9
     - The plan did not say whether BIST accesses count in ``PERF_BANK_BUSY``.
     - low
     - They do not. The sweep after each run counts 2,048 while the counters run.
     - ``resets`` (with the counters running, a BIST run aborted by ``trst_n`` adds exactly
       the 2,048 of its sweep; with ``FREEZE`` written in a run, neither is counted)
   * - E-10
     - A second write of 0x2 while frozen drops ``PERF_FROZEN`` for up to 29 cycles, although
       every value that a read returns was taken frozen.
     - low
     - Kept as written: any write to ``PERF_CTRL`` restarts the wait, which E-1's fix also uses.
       The interface document states it.
     - ``apb``
   * - E-11
     - A snapshot taken between a low half's wrap and its carry would read 65,536 low.
     - low
     - None needed: a snapshot waits until no carry is in flight, as in release 1.1. The
       interface document now says so.
     - None beyond the existing counter reads; a wrap is not reached in a bench run
   * - R6-1
     - The specification said that the 20 ps skew bound holds for each tree that the tree
       builder makes, and no run measured skew tree by tree on the final layout.
     - medium
     - ``make clock-report`` traces the eight tap trees and 531 clock-gate trees of ``clk`` and
       gives each tree's skew at SS and FF. On release 1.1 the largest is 21.8 ps at SS (the
       tap tree of slice 5 and one gate tree of slice 2, both 1.8 ps over) and 14.5 ps at FF.
       The skew within a slice, up to 116 ps at SS, is an offset between trees that cover the
       same area, caused by free branches padded against the held gated trees. It stays open,
       since the ECO keeps the tree.
     - ``make clock-report`` on each layout; ``functional-eco``
   * - R6-2
     - The tree attempts of record ``power-recovery`` were compared by a power estimate whose
       script was not kept, so those figures cannot be repeated.
     - low
     - The script and the attempts' databases are lost, so the record marks those figures as
       not reproducible. The kept tree's figures come from the whole sign-off run.
     - ``power-recovery``
   * - R6-3
     - At global route of 080a864 the branch hold repair placed 1,023 cells, then none, then
       465 for the same ends. The router fails to read the points of the 1,024th to 2,047th
       path end found in one session, and the repair took each such end for one without setup
       room.
     - medium
     - The ECO's repair reads each point through the point's own method, stops with an error
       on a path it cannot read, reports why ends are left, and takes an optional list of end
       pins. At that global route it closes in three passes (1,508, 43 and 3 ends). The frozen
       flow keeps the old procedure, so that release 1.1 rebuilds unchanged.
     - ``hold-repair-paths``; ``functional-eco``
   * - R6-4
     - The release 1.1 run rebuilt from the clock tree on at two later commits, so it was not
       a build from empty at its own commit.
     - low
     - The release 1.2 run starts from an empty build folder at the release commit.
     - ``release-1.2``
   * - R6-5
     - The timing model is written without port drivers and reads hold slack of -8.9 ps at SS
       and -4.7 ps at FF on three and four edge-stream inputs into lanes 3 and 4, against the
       constraints' minimum input delay.
     - medium
     - The integration notes give, for each input group and corner, the hold beyond the mean
       clock arrival from the models' own arcs (``make input-hold``), and the variation that
       the nominal arcs leave out. Held to the mean arrival, every input meets hold by at
       least 12.8 ps at SS and 9.7 ps at FF. No repair was made, because the ECO changes no
       input path.
     - ``make input-hold``; ``release-1.2``
   * - R6-6
     - Two builds of the same DEF wrote GDS files with different checksums, since the header
       carries the date and time of the build.
     - low
     - The stream is written with zero dates in the library and cell headers, so the same
       layout gives the same file.
     - ``release-1.2`` (two builds, one checksum)
