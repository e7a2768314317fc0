Bacolod-SRU specification
=========================

Bacolod-SRU is the subgraph reindex unit of a GNN training accelerator. It renumbers the nodes
of one sampled minibatch chunk. Global node IDs arrive as edges from the sampler, every ID is
looked up in an on-chip hash table, new nodes get dense local IDs, and the chunk leaves as a
node map and as a CSR adjacency in local IDs. The accelerator carries sixteen copies, one per
sampling cluster. The block is one flat level in ASAP7 at 1.0 GHz with 14 SRAM macros.

What you can observe at the ports and registers is given in the Bacolod-SRU interface
document. This specification says how the block produces it, and derives its sizes, margins,
floorplan and clocking.

Data flow
---------

A chunk holds up to 2,048 edges and 1,536 distinct nodes. It passes through four phases.

1. Lookup. Each input beat carries four edges, so eight IDs. ID ``k`` of the beat goes to lane
   ``k``: the source of edge ``e`` to lane ``2e`` and its destination to lane ``2e+1``. Each lane
   hashes its ID and probes the hash table. A hit returns the local ID. A miss inserts the ID
   with the next local ID from one shared counter, and the pair leaves on the node map stream.
   The two results of each edge meet in the reassembly buffer, which writes the edge to the
   staging memory at its edge index and counts the degree of its destination.
2. Prefix. The degree counters are turned into exclusive row offsets, 16 counters a cycle, and
   written back as scatter cursors.
3. Scatter. The staging memory is read in edge order. The source local ID of each kept edge is
   written to the CSR memory at its destination's cursor, which then advances.
4. Output. The CSR stream sends the row offsets (0 followed by the advanced cursors), then the
   column indices from the CSR memory, then a status beat.

The hash banks are cleared by a sweep when lookup ends, overlapping prefix and scatter. The
degree banks are cleared once the output has read the last row offset and the last cursor
write has landed, overlapping the column output. A clean flag is set when both sweeps are done
and cleared when a chunk starts, and a chunk starts only while it is set. The next chunk's
lookup can therefore overlap the previous chunk's column output, and its scatter waits until
the previous chunk's CSR status beat has been accepted, so that the CSR memory is never
overwritten before it has been sent.

Limits
~~~~~~

Once the node limit has been numbered, the allocator numbers no more. A miss found then is
answered over limit and retires from its lane. Its key is not stored, but its slot is written
again as empty, which takes the bank port for one cycle like an insert. Its edge is written to
staging with its valid bit clear and is not counted. Scatter skips such entries, so the CSR
contains exactly the kept edges even where staging still holds an edge of an earlier chunk at
the same index. Edges at or above the edge limit are consumed without lookup until the chunk's
last beat. The table therefore never holds more than 1,536 keys, every probe sequence ends,
and a bad chunk finishes and leaves the block ready for the next one.

Hash table
----------

The table has 2,048 slots in eight banks of one ``fakeram_256x64`` each. Slot ``g`` lives in
bank ``g[2:0]`` at row ``g[10:3]``. An entry holds the key in bits [31:0], the local ID in
[42:32] and a valid bit in [43]. Bits [63:44] are written as zero.

Hash functions
~~~~~~~~~~~~~~

The table uses double hashing. The home slot and the step are two 11-bit hashes of the key
``x``, each bit the parity of ``x`` under a fixed mask:

.. math::

   \mathrm{home}_i = \bigoplus (x \wedge H_i), \qquad
   \mathrm{step}_i = \bigoplus (x \wedge S_i), \qquad \mathrm{step}_0 = 1

Probe ``p`` visits slot ``home + p * step`` modulo 2,048. Because the step is odd, a probe
sequence visits all 2,048 slots before it repeats, and consecutive probes of one key go to
different banks.

.. list-table:: Hash masks
   :header-rows: 1
   :widths: 10 30 30

   * - i
     - H_i
     - S_i
   * - 0
     - 0xDABB4923
     - (bit is 1)
   * - 1
     - 0xAAD536D8
     - 0xD4D3DB97
   * - 2
     - 0x81C3E30A
     - 0xDFBA396C
   * - 3
     - 0xE22B13FB
     - 0x163615E1
   * - 4
     - 0x38D5B0EA
     - 0x90FA5C72
   * - 5
     - 0x7B6C87C2
     - 0xFB3A6E82
   * - 6
     - 0x579851E5
     - 0xBC4F918B
   * - 7
     - 0x1E6C2259
     - 0x31ECFC62
   * - 8
     - 0xB8CFFB24
     - 0x7BA0B1C9
   * - 9
     - 0x4BB82839
     - 0x0339E234
   * - 10
     - 0xC4DD5503
     - 0x92A5DC21

The 21 masks are linearly independent over GF(2), so for random keys the home slot and the step
are uniform and independent. Each hash bit is an XOR of 13 to 20 key bits, four levels of
two-input XOR, which fits the hash stage with room to spare.

Probe cost
~~~~~~~~~~

With uniform double hashing at load factor :math:`\alpha`, a miss costs
:math:`1/(1-\alpha)` reads and a hit :math:`(1/\alpha)\ln(1/(1-\alpha))`. At three quarters
full that is 4 reads for a miss and 1.85 for a hit, where linear probing would cost 8.5 and
2.5. In a chunk of 1,536 nodes over 2,048 edges, 1,536 of the 4,096 IDs are first sightings.
A new key inserted at load :math:`\alpha` costs :math:`1/(1-\alpha)` reads, so the 1,536
inserts of a chunk cost 1.85 reads each on average, and each later hit costs what its key's
insert cost. In the last stretch near three quarters full a new ID costs 4 reads. Eight banks
give at most 8 reads a cycle, less the cycles taken by insert writes and by lost arbitration,
so the read bandwidth is not the limit. The staging memory takes one edge a cycle, so lookup can
never exceed two IDs a cycle.

Lookup pipeline
---------------

Each lane has a replay queue of ``REPLAY_DEPTH`` entries. An entry holds the key, the beat slot
and edge index of its edge, its current slot and its step, and it stays in the queue until its
result returns. The lane issues at most one request a cycle, from the oldest entry that is
ready.

.. list-table:: Probe without contention
   :header-rows: 1
   :widths: 8 14 18 60

   * - Cycle
     - Stage
     - Place
     - Work
   * - 0
     - accept
     - lane
     - Beat accepted, ID registered in the lane
   * - 1
     - hash
     - lane
     - Home slot and step computed, entry written to the replay queue
   * - 2
     - issue
     - lane
     - Oldest ready entry selected into the request register
   * - 3
     - arbitrate
     - bank
     - Request crosses the strip, the bank arbiter grants one, the macro captures the address
   * - 4
     - compare
     - bank
     - Macro read, key compare, bypass against the pending insert, result registered, grant
       broadcast to the lanes
   * - 5
     - allocate
     - allocator and bank
     - Insert flags of all banks reach the allocator, which numbers them; the bank's write is
       captured
   * - 6
     - respond
     - lane
     - Response crosses the strip, the lane registers hit or miss with the local ID

A probe thus takes seven cycles from arrival to its result when nothing contends, for every
lane and bank pair. The far lane and bank pairs get no extra stages.

Replays
~~~~~~~

A request is replayed for four causes. It lost arbitration to another lane's request for the
same bank, which includes a same-key insert that lost in the same cycle. It found no collector
credit. It found its slot held by another key (collision), in which case it moves on to
``slot + step``. The fourth cause is a bank port taken by an insert write, which the arbiter
treats like a lost arbitration. Each bank broadcasts its granted lane at stage 4, so a refused
request is ready again three cycles after issue. A replayed same-key loser then finds the
winner's entry written, or pending, and hits.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank arbiter grants one request a cycle, round robin over the eight lanes. A pointer names
the lane with the highest priority, and a reset puts it at lane 0. Among the lanes that ask for
the bank in one cycle, the first at or above the pointer wins, counting upward and wrapping from
lane 7 to lane 0. After a grant the pointer moves to the lane above the winner, so the winner has
the lowest priority in the next contest. A cycle in which the bank grants nothing, because its
port is taken by an insert write or a sweep or it has no credit, leaves the pointer where it is.

Because inserts are numbered in the order of their compares, this order also fixes which new ID
of a bank gets the lower local ID. The interface leaves the numbering free, so only directed
tests that start from a known pointer rely on it.

Round robin bounds the wait only for lanes that keep asking. A lane that asks in every cycle in
which the bank grants is served within eight grants, and k lanes that ask together and retry
together, with no other lane asking in between, are all served within k grants. A refused
lookup asks again three cycles later, however, and other lanes' requests in between move the
pointer as well, so no fixed bound on its retries holds in general. Every lookup is still
served, because a lane holds at most ``REPLAY_DEPTH`` lookups and a chunk is finite. A fixed
priority would let a low lane win every contest that it enters.

Replay queue depth
~~~~~~~~~~~~~~~~~~

Throughput needs IDs in flight: with random banks about 30% of requests lose arbitration, and
near three quarters full a miss stays in its lane for up to about 220 cycles. The reference
model (``model/sru_model.py throughput``) simulates the pipeline of this section cycle by
cycle, with oldest-ready issue, round-robin arbitration, the insert write's port cycle, four
credits a bank, one staging write a cycle and the reassembly window. For a chunk of 1,536 random
nodes over 2,048 edges, 40 chunks a depth, it gives the figures below. The chunk's first ID is
new, and 1,535 of its other 4,095 IDs, drawn at random, are new as well. Every other ID repeats
one of the distinct IDs already seen in the chunk, each with the same chance. The window is the
stretch of the input from the beat that carries the 1,434th new ID to the one that carries the
1,536th, where the table is between 70% and 75% full.

.. list-table:: Lookup throughput estimate, IDs a cycle, mean and worst chunk
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - REPLAY_DEPTH
     - Chunk, 16-beat window
     - Near 3/4 full, 16-beat window
     - Chunk, 32-beat window
     - Near 3/4 full, 32-beat window
   * - 4
     - 1.64 / 1.57
     - 1.09 / 0.88
     -
     -
   * - 6
     - 1.83 / 1.74
     - 1.37 / 1.04
     - 1.92 / 1.86
     - 1.49 / 1.29
   * - 7
     - 1.84 / 1.72
     - 1.41 / 0.98
     - 1.94 / 1.89
     - 1.58 / 1.32
   * - 8
     - 1.84 / 1.72
     - 1.44 / 1.00
     - 1.95 / 1.90
     - 1.62 / 1.30
   * - 10
     - 1.85 / 1.74
     - 1.46 / 1.00
     - 1.96 / 1.90
     - 1.67 / 1.36
   * - 12
     - 1.85 / 1.75
     - 1.49 / 1.01
     - 1.96 / 1.90
     - 1.74 / 1.36

With a 16-beat reassembly window no depth up to 12 sustains 1.5 IDs a cycle near three
quarters full, because the window fills behind the longest-living IDs. The window is therefore
sized from that residence: 220 cycles at 1.5 IDs a cycle is about 40 beats, and 32 beats lift
the figure near three quarters full to 1.62 at depth 8. The smallest depth at which every
chunk reaches 1.5 is 6, and the smallest at which the mean near three quarters full reaches
1.5 is 7. ``REPLAY_DEPTH`` is 8, which lies between that floor and 12 and brings trial
synthesis nearest the planned 50,000 cells (49,349 cells at commit 7036f6f). Short chunks and
the worst chunks still dip below 1.5 near three quarters full, since a window of about 100 new
IDs is short.

The testbench's ``throughput`` run measures the same window on the RTL, over 40 chunks of the
model's kind with the loader always ready, and averages the chunks' rates as the model does.
In the whole sign-off run of record ``mended-rtl`` it read 1.559 IDs a cycle against the
model's 1.62 (pooled over the chunks 1.526, single chunks from 1.10 to 2.00), and 1.866 over
whole chunks. Other draws of 40 chunks (``+seed=2`` to ``+seed=4`` on the testbench of commit
07f2aa4) read 1.610, 1.508 and 1.564, so the margin over 1.5 lies within the spread of such a
draw.

Pending inserts
~~~~~~~~~~~~~~~

A bank that writes an insert takes its port at the end of stage 5, and its arbiter grants no
read in that cycle. Between its compare and its write an insert is pending. A read granted one
cycle behind it reads the slot before the write, so it compares against the bank's stage-5
register. With the same key it becomes a pending hit and takes the local ID from the
allocator's result one cycle later, or is answered over limit if the insert got no number. With
another key it is a collision. A read two cycles behind finds the write in the macro. Without
the bypass one key could get two local IDs and two keys could take one slot.

Allocator
~~~~~~~~~

The allocator numbers up to eight inserts and advances the counter within stage 5, across half
the strip and back. It forms counter plus ``k`` for ``k`` from 0 to 8 from the counter register
while the flags travel, together with the flags that say whether each of these values is below
the node limit. When the flags arrive it turns them into thermometer counts and selects each
bank's number and the next counter value one-hot, so no carry chain follows the flags. Banks
are numbered in bank order within a cycle.

Inserts are numbered in the order of their compares, because every insert reaches the
allocator exactly one cycle after its compare. A key that collided with a pending insert can
therefore never be numbered before that insert has been numbered or refused. Were the order
free, a refused insert could leave an empty slot in front of a key that has a number, and a
later lookup of that key would stop at the empty slot and be answered over limit. The message
model found this case. Refusals are monotone within a chunk, since the counter never falls, so
an empty slot left by a refused insert lies only in front of keys that are refused as well.

Node map credits
~~~~~~~~~~~~~~~~

The node map collector has a fixed number of entries, and a full collector must never meet an
insert. Each bank arbiter holds 4 collector credits and grants a read only with a credit in
hand. A hit, a collision or an over-limit answer returns its credit at stage 5, and an insert's
credit returns when its pair leaves the collector. The collector holds 32 pairs, eight banks
times four credits, so it cannot overflow. It sends a beat as soon as it holds a pair, and
never holds pairs back for a full beat or for the end of the chunk, so pairs wait only for
``m_node_tready``. Back-pressure on ``m_node`` therefore stops inserts before any compare and
never leaves a hole in a probe sequence. The credit of an insert returns one cycle after its
beat is accepted, which keeps ``m_node_tready`` off the paths to the banks. A new chunk starts
only once the previous chunk's node map, status beat included, has left, so that status beats
of short chunks cannot stack up behind a stalled ``m_node``.

Back end
--------

Results return to the lanes out of order. The reassembly buffer holds 32 beat slots of four
edges. It keeps the first result of each edge until the second arrives, then writes the edge to
the staging memory, a ``fakeram7_2048x39`` holding source and destination local IDs and a valid
bit in 23 of its 39 bits, and increments the destination's degree. Edge admission stalls until
the beat slot that a new beat needs is free.

The four degree banks are ``fakeregfile_128x64`` with one read and one write port and four
16-bit counters a word. Local ID ``l`` maps to bank ``l[1:0]``, field ``l[3:2]`` and row
``l[10:4]``, so one row of all four banks holds 16 consecutive local IDs and the prefix reads
16 counters a cycle. Counting and scatter are read, modify and write loops over two cycles.
Both forward from the write to a read of the same counter, and every counter write sets
``wmask_in`` to its own 16-bit field, so that an update never writes back a stale neighbour in
the same word. The CSR memory is a second ``fakeram7_2048x39``.

Reassembly picker
~~~~~~~~~~~~~~~~~

The reassembly buffer writes one edge a cycle, picked among the beat slots that hold an edge with
both results in. The picker stays on the slot that it picked last while that slot has such an
edge, and otherwise moves to the next slot above it that has one, wrapping from slot 31 to
slot 0. Within a slot the edges go in edge order. After a reset the search starts at slot 0.
Each slot is visited at most once before the picker comes round to a given slot again, and a slot
holds four edges at most, so at most 127 other edges are written ahead of an edge whose results
are both in (four from each of the 31 other slots and three from its own).

Beats take the slots in turn, so when every edge in the window has both results the picker
frees the slots in the order that the beats took them. A run of four-edge beats whose IDs all hit,
with every lane asking a bank of its own, resolves IDs faster than the staging memory takes
edges. The window then fills, and from then on each slot that the picker frees admits the next
beat, so the input takes exactly one beat every four cycles. A fixed priority would return to the
low slots whenever they hold a ready edge, and the beats that wait for the high slots would be
held back.

Clocks, resets and test
-----------------------

The three clocks are asynchronous. Configuration registers live in the ``pclk`` domain and
reach the core as quasi-static values captured under a synchronized four-phase handshake. The
core takes a working copy at the first beat of each chunk. After ``rst_n`` ends the core
requests a reload, and after ``preset_n`` ends the APB side sends an update, so the two copies
never disagree after a reset of one domain. Status returns through a snapshot handshake that
repeats continuously. Every synchronizer and clock gate is a wrapper module.

Core logic uses synchronous resets from a reset synchronizer, so that every core flop can
become an ASAP7 scan flop, which has no asynchronous reset. ``s_edge_tready`` and
``apb_pready`` are gated by the raw reset pin of their domain, so they fall as soon as it
asserts. The TAP keeps its asynchronous ``trst_n``.

Counter freeze
~~~~~~~~~~~~~~

Release 1.2 adds ``PERF_CTRL.FREEZE`` and ``STATUS.PERF_FROZEN`` (see the interface document,
section Counter freeze). ``FREEZE`` is an APB register. It reaches the core in the
configuration transfer, beside ``CLEAR``, so no new synchronizer is needed, and every write to
``PERF_CTRL`` starts a transfer. The core's copy stops the counters by holding their
registered increments at zero. The carry from the low to the high half of a counter then
settles one cycle later, so the counters are stable two ``clk`` cycles after the core takes the
freeze. A two-stage settle register marks each snapshot as taken from stopped counters only
when the freeze has been held for those two cycles. A ``CLEAR`` in the same transfer acts in
the first of them.

The APB side reports ``PERF_FROZEN`` only for a copy that it knows to be newer than the last
write to ``PERF_CTRL``. After each such write it waits for the transfer that carries the write
to start and to be acknowledged, then for a snapshot request that starts after that
acknowledge, and then for that request's copy. The snapshot is therefore taken at least two
``pclk`` cycles after the core took the write, long after the counters settled. A snapshot
that was taken before the write can no longer be copied once this wait ends. The APB side
does not see a core reset directly. A snapshot taken after a core reset carries the core's
mark of 0, since the reset clears the core's copy of the freeze and the settle register. The
APB side also restarts its wait when the reload after a core reset starts, as for a write,
because the core's counters can have changed without any snapshot in between.

The bounds in the interface document follow from the two handshakes, counting ``pclk`` cycles
of 10 ns and two or three ``clk`` or ``pclk`` edges for each synchronizer. A transfer already in
flight finishes within 8 cycles, the new transfer starts one cycle later, and the core takes
it within one more cycle, which gives at most 12 cycles from the write. Its acknowledge is
back within 4 more cycles. The snapshot round then in flight ends within 8 cycles, and the
fresh round is copied within 5, which gives 29 cycles. The interface document states 32.
The bounds count from the last write, with no reset in between. The testbench measures the
time from each write of ``FREEZE`` to ``PERF_FROZEN`` and fails at over 32 cycles.

Reset lengths
~~~~~~~~~~~~~

A reset must be long enough to clear every pipeline and handshake of its domain.
``rst_n`` asserts the core reset at once through the synchronizer, and every core register
takes its reset value at the next ``clk`` edge. The longest chain that must clear is a
handshake whose core-side flops must all see the reset, which takes one edge after assertion.
Four ``clk`` cycles leave margin for the synchronizer's two release stages, so ``rst_n`` must
stay low for at least 4 ``clk`` cycles. ``preset_n`` must stay low for at least 4 ``pclk``
cycles for the same reason. The acknowledges of both handshakes and the snapshot hold register
have no reset, so a reset of one side shorter than the other side's synchronizers never tears
a copy in flight. ``trst_n`` clears the TAP asynchronously and has no minimum beyond
the cell's pulse width.

Memory BIST
~~~~~~~~~~~

Memory BIST runs a March C- sequence on all 14 macros in parallel at the core clock, over
addresses 0 to 2,047; each collar acts only where the address fits its macro. A run is 10
operations an address, about 20,500 cycles. A sequencer in the west block drives a collar in
each SRAM wrapper, and each collar has its own registered address, data and compare, so far
macros get their own pipeline stages in ``mbist`` mode. The run request and the status cross
between ``tck`` and ``clk`` through synchronized handshakes. A run starts only when the core is
idle, and the sweeps of both tables follow every run, aborted ones too. The collar select is
driven by one kit buffer, whose output is held at 0 by case analysis in ``func`` and at 1 in
``mbist``.

To see a failing macro in simulation, the macro models can hold one data bit at 0 on every read.
``+stuck_macro`` gives a comma-separated list of instance name fragments, and every macro whose
instance path below the testbench's ``dut`` contains one of them is affected. The fragments for
the macros and their fail flags are ``u_hash_ram`` for all eight hash banks (flags 4 to 11,
``u_banks.bank[i]`` for hash bank i alone), ``u_staging_ram`` (flag 12), ``u_csr_ram`` (flag
13) and ``u_degree_ram`` for all four degree banks (flags 14 to 17, ``u_degree.bank[j]`` for
degree bank j alone). ``bank[i]`` by itself also names degree bank i when i is 3 or less.
``+stuck_bit`` gives the bit, and ``+stuck_from_ns`` the time from which the bit sticks (0 if
it is not given). Without ``+stuck_macro`` the models are unchanged. The bits chosen in the
testbench are ones that the function always writes as 0, so the chunks in the same run are not
affected. The ``mbist`` run passes BIST first and then runs it again with the staging and CSR
memories failing, and the ``bist_abort`` run has the hash and degree banks failing from the
start, so that every fail flag is seen both set and clear.

Scan
~~~~

Scan uses eight chains, seven on ``clk`` and one on ``pclk``, stitched by location after the
first global placement. Every flop on ``clk`` or ``pclk`` is a scan flop except the first stage
of each synchronizer and the two stages of each reset synchronizer, whose asynchronous set has
no scan twin in the kit. The TAP and the synchronizers that bring the BIST status to it run on
``tck`` and are not scanned. The integration notes (section Scan) list these flops and what the
scan test therefore does not reach. In ``shift`` mode ``clk`` and ``pclk`` run at 10 ns.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk 1 ns, pclk 10 ns, tck 40 ns
     - scan_en 0, scan_mode 0, collar select 0
   * - shift
     - clk 10 ns, pclk 10 ns, tck 40 ns
     - scan_en 1, scan_mode 1
   * - mbist
     - clk 1 ns, pclk 10 ns, tck 40 ns
     - scan_en 0, scan_mode 0, collar select 1

RTL freeze
----------

The RTL is frozen at commit 372912f. The outline that goes with it is a die of
463.212 x 94.230 um and a core of 461.052 x 92.070 um, sized at the starting utilization of
52% from the synthesized area, with the bands and macro places below. The flow settings hold
this die and core (``DIE_SIZE`` and ``CORE_SIZE``), so a change of synthesis can no longer move
the outline. The floorplan stage still reports the core that the derivation below would give
(``derived_core_size_um``) and the utilization at the frozen core, and the floorplan check fails
on any other die or core. A later RTL change needs a reason from a report, a review or a failing
test.

Floorplan
---------

The outline is a 5:1 strip between the sampler to the north and the feature loader to the
south. The core is sized from the synthesized area at the starting utilization of 52%:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   W = \sqrt{5 A_{core}}, \qquad H = A_{core} / W

The macros take 13,515.5 um2 (eight ``fakeram_256x64`` of 702 um2, two ``fakeram7_2048x39`` of
3,387 um2, four ``fakeregfile_128x64`` of 281 um2). At commit 0caabf6 synthesis gave 8,558 um2 of
cells, so the core is 461.1 x 92.1 um. The outline is frozen at RTL freeze.

Rows run along the strip in data flow order from north to south. The floorplan script finds
the macros by their masters and instance names and places them by rule.

.. list-table:: Bands, north to south (commit 0caabf6)
   :header-rows: 1
   :widths: 18 12 70

   * - Band
     - Height
     - Contents
   * - North
     - 15.7 um
     - Input registers under their pins, lanes with hash and replay queues
   * - Bank row
     - 20.7 um
     - Eight ``fakeram_256x64``, R90, one per slice, pins facing south
   * - Middle
     - 16.6 um
     - Arbiters, compare and bypass, allocator at the centre, reassembly, node map collector
   * - Memory row
     - 24.3 um
     - Staging (R270) and CSR (R90) ``fakeram7_2048x39`` with the four degree banks between
       them, 48.4 to 454.8 um
   * - South
     - 14.8 um
     - Scatter, degree logic and output packers, output registers under their pins

The west 40 um holds the clock entry, the reset synchronizers, the APB registers, the TAP, the
BIST sequencer and the crossings. East of it the lookup section is cut into eight slices of
52.6 um, and lane ``k``, its input pins and bank ``k`` share slice ``k``. The rotated macros
have their signal pins on M4 at one long edge. Each macro is placed so that every pin lies on
an M5 track and an M4 track, and the layout reads a copy of the kit's LEF whose M4 obstruction
and supply straps stop 0.096 um short of the pin edge, so that a via on a pin keeps the
wide-metal spacing of 0.072 um. The kit ships no layout of these macros, and what the real macro
holds in that strip is unknown.

Layer plan
~~~~~~~~~~

Signals use M1 to M7. Requests run on M6, and responses and the middle band's buses on M4
and M6. The review estimated about 920 wires on M6 at the centre against 840 tracks. Global
routing at commit 0caabf6 used 41.5% of the free M6 tracks at the centre (527 wires on 1,269),
44.9% of M4 and 39.3% of M2, well under the limit of 85%.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - row
     - Rails along the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - Vertical straps, reaching the macros' M4 supply pins
   * - M6
     - 0.288 um
     - 5.4 um
     - Horizontal straps, one pitch over the whole block since M6 is the only horizontal layer
       that crosses the macro rows
   * - M7
     - 0.544 um
     - 10.8 um
     - Vertical straps
   * - M8, M9
     - 1.6 um
     - 8.0 um
     - Power-only meshes, via arrays at every crossing

The pitch is the distance between two straps of one net. The M6 to M7 cuts are spaced at
0.078 um and the M8 to M9 cuts at 0.114 um, wider than the grid generator's own arrays, to meet
the via spacing rules.

Bump map
~~~~~~~~

The chip's bumps lie on a 50 um grid. Two rows cross the strip at 25 um above and below its
centre line, with bump centres every 50 um from x = 25 um, alternating VDD and VSS along each
row and between rows. A 461 um strip holds nine bumps of each rail. The IR analysis is fed at
those bumps and nowhere else, at points every 4 um on each M9 strap under each 16 um pad, 72
points a rail. Static drop scales with current, so the limit of 3% at 1.25 times power-virus
power is held as 2.4% at the simulated power. The integration notes give the placement rule
that keeps this phase in all sixteen copies.

Power virus
~~~~~~~~~~~

The power-virus workload is the lookup phase with every lane inserting fresh IDs and every bank
busy in every cycle. The testbench's ``power_virus`` run builds it in one chunk of 1,536 new
IDs. The first 80 beats put their keys on their home slots. Every later ID reads seven slots
that hold other keys, then the free slot behind them, and is inserted there, so it takes eight
reads and one write of a bank port. Its key is random apart from its home slot and step, which
are chosen for that probe sequence. All IDs of a beat share the step modulo 8, and lane ``k``
starts one bank after lane ``k-1``, so the eight lanes read eight different banks in every cycle
for as long as they stay in step. A slot counts as taken only when its key came eight or more
beats earlier, because a lane holds at most eight IDs and the key's write has then landed.

The testbench sends these beats one every nine cycles, which matches the 72 port cycles that
the eight IDs of a beat need from eight banks. The pacing keeps the lanes in step. With reads
in every cycle a bank has two of its four collector credits out, and an insert holds one more
until its pair has left on ``m_node``. That takes six cycles for banks 0 to 3 and seven for
banks 4 to 7, because when all banks insert together their pairs leave in the second beat. When
two inserts of one bank fall within that time, the bank runs out of credits for a cycle. Unpaced, the inserts bunch, the lanes of banks that get
their credits back first run ahead, and the lanes then meet in the banks, which leaves about 30%
of the bank cycles idle. Paced, all eight banks idle together in about one cycle of 120.

The first fresh beat waits until the fill has left on the node map, so that the lanes start
empty, and ``m_node_tready`` and ``m_csr_tready`` are held high. The window opens at the first
status snapshot taken after ten fresh beats and closes at the last snapshot taken before the
last beat is accepted. ``PERF_CYCLES`` gives the cycle of each snapshot. Sign-off takes the
power from this window. The run fails when the window holds no insert, or when the idle bank
cycles summed over the eight banks exceed 10% of its cycles. ``PERF_BANK_BUSY`` sums the banks,
so this bound also holds for each bank alone.

.. list-table:: Power-virus window, seed 1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Printed as
     - Value
   * - Window
     - ``virus_start_ns``, ``virus_end_ns``
     - 1,738.5 to 2,458.5 ns
   * - Length
     - ``virus_cycles``
     - 720 cycles
   * - Node map pairs sent in the window
     - ``virus_inserts``
     - 640
   * - Busy share of the bank cycles
     - ``virus_bank_busy_share``
     - 0.992

The SRAM models carry no power that the block can rely on, so each macro draws 4 mW for a
``fakeram_256x64``, 6 mW for a ``fakeram7_2048x39`` and 3 mW for a ``fakeregfile_128x64`` at
full rate, 56.0 mW for the 14, and every power and IR figure is an estimate. The power of the
block is that of its standard cells and these figures. The kit's Liberty views of the macros
still hold internal and leakage power, and sign-off's power analysis counts it and then adds
the stated figure to each instance. Its figure (``power_mw``) therefore counts the SRAMs twice,
and ``macro_power_mw`` is the sum of both parts.

.. list-table:: Power on the power-virus window at TT (release 1.0 sign-off run, commit 76061a4 on the layout of aaa1cee)
   :header-rows: 1
   :widths: 56 22 22

   * - Part
     - One copy
     - Sixteen copies
   * - Standard cells (clock network 9.8 mW, registers 9.4 mW, combinational 7.9 mW)
     - 27.1 mW
     - 0.43 W
   * - SRAMs at the stated figures
     - 56.0 mW
     - 0.90 W
   * - Power of the block (the two lines above)
     - 83.1 mW
     - 1.33 W
   * - SRAM Liberty views (22.9 mW in the hash banks, 22.1 mW in the degree banks, 5.6 mW in
       the staging and CSR memories)
     - 50.6 mW
     - 0.81 W
   * - Sign-off figure (``power_mw``, all of the above)
     - 133.7 mW
     - 2.14 W

Of the sign-off figure, 2.068 mW is leakage, 0.264 mW in the standard cells and 1.805 mW in
the SRAM Liberty views. The IR analysis runs at the sign-off figure, so its drop is
conservative by the Liberty part of 50.6 mW, all of it drawn by the macros.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge. An unloaded spine of five BUFx12f buffers takes it 253 um to
the centre of the strip, and a balanced tree of equal wire reaches the eight slice taps. A trunk
fed from the west end would put slice 7 up to 190 ps behind slice 0 at the slow corner. Below
each tap the tree builder makes a local tree with a skew bound of 20 ps, and the clock gates'
branches are built first so that the second pass balances them against free registers. The
SRAM clock pins are taken off before the tree and hung on a buffer at register depth after it.
``pclk`` and ``tck`` have small trees in the west block. At global route of the first
placement the slice taps lay within 6 ps of each other at SS and 4.7 ps at FF, and the port
registers within 43 ps of their mean at SS, against 50 ps allowed.

The local trees are built of LVT BUFx4, BUFx6f and BUFx8 cells, each gated tree from a BUFx12f
root, with the leaves aimed at 48 ps of slew at SS, 4/5 of the 60 ps allowed at the clock
pins. Each gated tree is held once built, so that the second pass balances the free branches
against it and does not take its buffers to SLVT, and every tree buffer is held against later
timing repair. The ECO moves the clock of a port register that lies more than 42 ps from the
mean at SS by one threshold of the clock gate ahead of it or the buffer that clocks it. In
release 1.1 the slice taps lie within 14.9 ps at SS, the port registers within 39.8 ps of the
mean, and skew within a slice reaches 121 ps at SS, against 78 ps in release 1.0. The 20 ps
bound is the tree builder's aim for each tree that it makes, not a bound across the gated and
free registers of a slice, and it is not met there in either release. ``make clock-report``
measures it tree by tree on the final layout: on release 1.1 the largest skew within one of
the 8 tap trees and 531 gate trees is 21.8 ps at SS, in one tap tree and one gate tree, and
14.5 ps at FF, so the aim is missed by 1.8 ps in two trees at SS. The skew within a slice is
an offset between trees that cover the same area, from free branches padded against the held
gated trees. The functional ECO of release 1.2 keeps the tree, so the fix waits for a release
that builds it again. The tree's 2,971 buffers draw 7.0 mW on the
power-virus window, against 9.4 mW for the 2,447 of release 1.0, 1,813 of them SLVT.

Scan chains are stitched one gated clock net at a time, so that consecutive flops share their
clock path. Stitched by location alone, 12,049 of 17,869 links joined different gate branches,
where the 5% derate on the unshared tree failed hold and cost 12,171 hold buffers; grouped, the
tree needed 3,039.
