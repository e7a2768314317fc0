Bacolod-SRU interface
=====================

Bacolod-SRU takes the edges of one sampled minibatch chunk as pairs of 32-bit global node IDs
and returns the chunk renumbered with dense local IDs. It returns the node map (global ID to
local ID) on one stream and the adjacency in compressed sparse row (CSR) form on another. This
document gives everything that you can observe at the ports and registers. It is written so
that you can verify the block from it alone.

Ports
-----

All ports are listed in the order of the module header of ``sru``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_edge_tvalid``, ``s_edge_tready``, ``s_edge_tlast``
     - in, out, in
     - 1
     - clk
     - Edge input handshake and end of chunk
   * - ``s_edge_tdata``
     - in
     - 256
     - clk
     - Four edges a beat
   * - ``s_edge_tkeep``
     - in
     - 32
     - clk
     - Edge presence, bit ``8e`` for edge ``e``
   * - ``m_node_tvalid``, ``m_node_tready``, ``m_node_tlast``
     - out, in, out
     - 1
     - clk
     - Node map handshake and end of chunk
   * - ``m_node_tdata``
     - out
     - 256
     - clk
     - Four node pairs a beat
   * - ``m_node_tkeep``
     - out
     - 32
     - clk
     - Pair presence, 8 bits a pair
   * - ``m_csr_tvalid``, ``m_csr_tready``, ``m_csr_tlast``
     - out, in, out
     - 1
     - clk
     - CSR handshake and end of chunk
   * - ``m_csr_tdata``
     - out
     - 128
     - clk
     - Eight 16-bit values a beat
   * - ``m_csr_tkeep``
     - out
     - 16
     - clk
     - Value presence, 2 bits a value
   * - ``m_csr_tuser``
     - out
     - 2
     - clk
     - Section of the beat
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``preset_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - Transfer done and error
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1
     - tck
     - IEEE 1149.1 test access port, 25 MHz
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Scan shift enable and scan test mode, both 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk, pclk
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

The three clocks are asynchronous to each other. Every port except the resets and the scan
controls is sampled or launched by the clock in its row.

Edge input
----------

Each beat accepted (``s_edge_tvalid`` and ``s_edge_tready`` high at a rising edge of ``clk``)
carries up to four edges. Edge ``e`` (0 to 3) has its source ID in ``tdata[64e+31:64e]`` and its
destination ID in ``tdata[64e+63:64e+32]``. The edge is present when ``tkeep[8e]`` is 1; the
other bits of ``tkeep`` are ignored. Present edges are numbered in order of ``e`` within a beat
and in order of beats within a chunk, starting at 0. This number is the edge index.

``s_edge_tlast`` marks the last beat of a chunk. A last beat with no present edge is legal, and
a chunk may consist of that beat alone (an empty chunk). Any other beat may carry no present
edge as well.

A present edge whose index is at or above the edge limit is consumed without lookup, is not
counted, and sets the chunk's edge-over flag. The edge limit is the smaller of ``EDGE_LIMIT``
and 2,048. The chunk's node limit is the smaller of ``NODE_LIMIT`` and 1,536. A global ID that
is not yet in the table when the node limit has been reached gets no local ID; this sets the
chunk's node-over flag, and every edge that has such an ID is dropped from the CSR.

``s_edge_tready`` is low while ``rst_n`` is low, without waiting for a clock edge. After reset
it stays low until the core has cleared its tables and received its configuration (see Resets).
Between chunks it is low until the tables of the previous chunk have been cleared, and while
``CTRL.ENABLE`` is 0. Around a memory BIST run it is low from the run request until the
``clk`` edge after the run sets done, whether or not the request is still set then. After the
falling edge of ``tck`` at which Update-DR sets the run request, a chunk can start at the latest
on the third rising edge of ``clk`` (the fourth when the request's synchronizer misses the
change). Within a chunk it falls only for back-pressure. Once the first beat of a chunk has
been accepted, the chunk is accepted to its last beat whatever the state of ``CTRL.ENABLE`` or
of a BIST request.

Node map stream
---------------

Each local ID that a chunk numbers leaves as one pair. Field ``f`` (0 to 3) of a beat holds the
global ID in ``tdata[64f+31:64f]`` and the local ID, zero-extended, in ``tdata[64f+63:64f+32]``.
``tkeep[8f+7:8f]`` is ``8'hFF`` for each field that holds a pair, and fields fill from ``f = 0``
upward, so that ``tkeep`` is ``32'h000000FF``, ``32'h0000FFFF``, ``32'h00FFFFFF`` or
``32'hFFFFFFFF``. A beat is sent as soon as one pair is ready, so beats are often partial. With
``m_node_tready`` high, the pair of a new ID that meets no contention is sent 8 cycles after
its edge beat is accepted. A beat holds four pairs, so when more than four new IDs of one edge
beat are ready together, the others are sent a cycle later.
``tlast`` is 0 on pair beats.

After the last pair of a chunk comes one status beat with ``tlast`` = 1 and
``tkeep`` = ``32'h000000FF``. Its field 0 holds the status word in the low half and
``32'hFFFFFFFF`` in the high half, which no pair can hold. All other bits are zero. Every chunk,
including an empty one, ends with exactly one status beat.

.. list-table:: Status word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [11:0]
     - Nodes numbered (N)
   * - [23:12]
     - Edges admitted, that is present edges below the edge limit
   * - [24]
     - Node-over: some ID found no local ID
   * - [25]
     - Edge-over: some present edge was at or above the edge limit
   * - [31:26]
     - Zero

The local IDs of a chunk are exactly 0 to N-1, each given to one global ID, and each distinct
global ID of the chunk that got a number appears in exactly one pair. Which new ID gets which
number, and the order of the pairs, are free. This holds in particular when several lanes meet
the same new ID in one cycle, when a lookup is replayed, and when a read meets an insert of the
same key that is still pending. A verification model must therefore accept any bijection onto
0 to N-1 and check the CSR against the numbering that the node map gives.

CSR stream
----------

A CSR beat carries eight 16-bit values. Value ``f`` is ``tdata[16f+15:16f]``, and
``tkeep[2f+1:2f]`` is ``2'b11`` where the value is used, filling from ``f = 0`` upward. Only the
last beat of each section may be partial. A chunk's CSR leaves in three sections, named by
``m_csr_tuser``.

.. list-table:: CSR sections
   :header-rows: 1
   :widths: 10 30 60

   * - tuser
     - Section
     - Content
   * - 0
     - Row offsets
     - O[0] to O[N], N+1 values. O[0] = 0 and O[l+1] = O[l] + the in-degree of local ID l.
   * - 1
     - Column indices
     - C[0] to C[K-1], where K = O[N] is the number of kept edges. No beat if K = 0.
   * - 2
     - Status
     - One beat with ``tlast`` = 1 and ``tkeep`` = ``16'h003F``. Value 0 is the status word
       [15:0], value 1 the status word [31:16], value 2 is K. The other values are zero.

An edge is kept when both of its IDs have local IDs. The columns of row l,
C[O[l]] to C[O[l+1]-1], are the source local IDs of the kept edges whose destination is l, in
edge index order. Dropped edges appear in no degree and no column.

Order between chunks
--------------------

Each stream carries the chunks in their input order and never interleaves two chunks. A chunk's
node map can run ahead of its CSR, and the next chunk's input and node map can start while the
previous chunk's column indices are still being sent. You can stall either output stream for
any time. ``m_node`` back-pressure stops new numbering and then the input; ``m_csr``
back-pressure holds the next chunk's CSR until the previous chunk's status beat has been
accepted, and then the input. Data, keep, user and last of every stream hold their values while
valid is high and ready is low.

Configuration and status registers
----------------------------------

The registers are on an APB3 slave clocked by ``pclk``. Every transfer completes in its first
access cycle, so ``apb_pready`` is high whenever the APB side is out of reset. ``apb_pslverr``
is 1 for an access to an unmapped address (a read returns 0 and a write is ignored) and for a
write to a read-only register. Addresses are byte addresses of 32-bit registers, and
``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53520002
     - Block identifier. The low 16 bits give the revision: 2 from release 1.2, which added
       the counter freeze, and 1 before it.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ENABLE, 1 lets chunks start. Other bits read 0.
   * - 0x008
     - ``NODE_LIMIT``
     - RW
     - 1536
     - [11:0]. The core uses the smaller of this and 1,536. Other bits read 0.
   * - 0x00C
     - ``EDGE_LIMIT``
     - RW
     - 2048
     - [11:0]. The core uses the smaller of this and 2,048. Other bits read 0.
   * - 0x010
     - ``STATUS``
     - RO
     -
     - [0] CLEAN, [1] LOOKUP_BUSY, [2] BACKEND_BUSY, [3] BIST_BUSY, [4] CONFIG_VALID,
       [5] PERF_FROZEN (see Counter freeze and the table below)
   * - 0x014
     - ``ERROR``
     - RW1C
     - 0
     - [0] NODE_OVER, [1] EDGE_OVER, set by a chunk when its CSR status beat is accepted (the
       event that ``CHUNKS`` counts), cleared by writing 1. A chunk's error can show one
       status copy before ``CHUNKS`` and ``LAST_CHUNK`` count the chunk.
   * - 0x018
     - ``CHUNKS``
     - RO
     - 0
     - [15:0] chunks whose CSR status beat has been accepted
   * - 0x01C
     - ``LAST_CHUNK``
     - RO
     - 0
     - Status word of the last chunk counted in ``CHUNKS``
   * - 0x020
     - ``PERF_CYCLES``
     - RO
     - 0
     - Core cycles with a chunk in lookup, the extent of ``STATUS.LOOKUP_BUSY``
   * - 0x024
     - ``PERF_IDS``
     - RO
     - 0
     - IDs of admitted edges looked up, over-limit answers included, so two for each admitted
       edge
   * - 0x028
     - ``PERF_BANK_BUSY``
     - RO
     - 0
     - Cycles in which a hash bank read or wrote, summed over the eight banks. Sweep writes
       count, so the register reads 2,048 after the sweep that follows reset.
   * - 0x02C
     - ``PERF_REPLAY_ARB``
     - RO
     - 0
     - Lookups that lost arbitration to another lane
   * - 0x030
     - ``PERF_REPLAY_COLL``
     - RO
     - 0
     - Probes that found another key
   * - 0x034
     - ``PERF_REPLAY_CREDIT``
     - RO
     - 0
     - Lookups refused for want of a node map credit
   * - 0x038
     - ``PERF_STALL``
     - RO
     - 0
     - Core cycles in lookup with ``s_edge_tvalid`` high and ``s_edge_tready`` low. This
       includes the first beat of the next chunk waiting while the previous chunk is still in
       lookup.
   * - 0x03C
     - ``PERF_CTRL``
     - RW
     - 0
     - [0] CLEAR, writing 1 clears all ``PERF`` counters, reads 0. [1] FREEZE, 1 holds the
       counters (see Counter freeze). Other bits read 0.

``CTRL``, ``NODE_LIMIT`` and ``EDGE_LIMIT`` are the configuration. A write to any of them sends
all three to the core through a synchronized handshake. A chunk uses the values that the core
held when its first beat was accepted, so change them only between chunks. The status
registers are copied from the core continuously, and a value that you read is at most 16
``pclk`` cycles old. After ``preset_n`` rises they read 0 until the first copy arrives, at most
10 ``pclk`` cycles later while ``rst_n`` is high, and otherwise only after ``rst_n`` has risen.
The ``PERF`` counters are 32 bits wide and wrap. ``rst_n`` clears the counters, ``CHUNKS`` and
``LAST_CHUNK``. An error that a chunk raises within 10 ``pclk`` cycles
before ``rst_n`` or ``preset_n`` asserts, or while ``preset_n`` is low, may not reach ``ERROR``.

The ``STATUS`` bits other than ``PERF_FROZEN`` have the following extents in the core, and the
register shows them with the copy's delay.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bit
     - 1 while
   * - ``CLEAN``
     - Both table sweeps have ended and no chunk or BIST run has started since. It falls one
       cycle after a chunk's first beat is accepted, or when the core hands the macros to a BIST
       run.
   * - ``LOOKUP_BUSY``
     - From the acceptance of a chunk's first beat until every ID of the chunk has its result,
       pauses of the input included.
   * - ``BACKEND_BUSY``
     - From the cycle after a chunk's lookup ends until the cycle after its CSR status beat has
       been accepted, except for one cycle between the prefix sum and the scatter. In that cycle,
       and in the cycle before the bit rises, a copy can show both busy bits 0 in the middle of a
       chunk, so use ``CHUNKS`` to tell that a chunk has ended.
   * - ``BIST_BUSY``
     - From the cycle after the core takes a BIST run request until the run sets done.
   * - ``CONFIG_VALID``
     - The core holds a configuration. It is 0 from ``rst_n`` until the core has taken the
       reloaded configuration. No copy is taken while ``rst_n`` is low, so the register keeps the
       copy from before the reset until the first copy after it.

Counter freeze
~~~~~~~~~~~~~~

The seven ``PERF`` registers are copied from one core snapshot at a time, but a read of all
seven takes 14 ``pclk`` cycles and can span several copies. To read a consistent set while
traffic runs, freeze the counters:

1. Write ``PERF_CTRL`` = 0x2 (``FREEZE`` = 1).
2. Read ``STATUS`` until ``PERF_FROZEN`` (bit 5) is 1. This takes at most 32 ``pclk`` cycles
   after the write.
3. Read the ``PERF`` registers. Every value that a read returns from then on comes from one
   snapshot, taken with the counters stopped, until ``PERF_CTRL`` is written again or a reset
   asserts. A core reset (``rst_n``) during the reads is not seen by the driver in every case,
   so the chip's reset control must not assert ``rst_n`` alone while software reads frozen
   counters.
4. Write ``PERF_CTRL`` = 0x0 to let the counters run again.

While the core holds ``FREEZE`` = 1, the seven counters keep their values and events are not
counted. Events in the cycles between the write and the moment the core takes the new value
(at most 12 ``pclk`` cycles) are still counted. ``CHUNKS``, ``LAST_CHUNK``, ``ERROR`` and the
other ``STATUS`` bits are not frozen. Writing 0 lets the counters count again from the values
they hold. A write of 1 to ``CLEAR`` clears the counters whatever ``FREEZE`` is. It sets both
16-bit halves of every counter and the carry between them to 0 in one ``clk`` cycle, ahead of
any increment. To clear frozen counters and keep them frozen, write 0x3: they then stay at 0
until ``FREEZE`` is written 0. A write of 0x1 also writes ``FREEZE`` = 0 and lets them run.

The configuration transfer carries the values that the registers hold when it starts, and
``CLEAR`` when any write since the last transfer set it. A write made while a transfer is in
flight waits for it, so writes made within a few ``pclk`` cycles of each other are merged. For
example, 0x2, 0x0 and 0x2 written two cycles apart can reach the core as 0x2 alone, and the
counters then never run in between. A ``CLEAR`` written in the 10 ``pclk`` cycles before
``preset_n`` asserts may be lost.

A snapshot is never taken between the wrap of a counter's low half and the carry into its high
half, so a value read never lags by 65,536. Memory BIST accesses are not counted in
``PERF_BANK_BUSY``. The table sweep after every BIST run is counted (2,048) while the counters
run.

``PERF_FROZEN`` is 1 only when ``FREEZE`` is 1, and only once every ``PERF`` value that a read can
return was taken with the counters stopped, after the last write to ``PERF_CTRL`` took effect
in the core. Any write to ``PERF_CTRL`` sets it to 0 at the next ``pclk`` edge, even one that
leaves ``FREEZE`` at 1, and it rises again once a fresh snapshot of the stopped counters has
been copied. A reload of the configuration after ``rst_n`` sets it to 0 in the same way. It
falls to 0 together with the copy of any snapshot that was taken while the counters could
count. Every write to ``PERF_CTRL`` sends the configuration to the core as a write to ``CTRL``
does, with the same values.

The bounds above count from the last write to ``PERF_CTRL``, with no reset in between. After
``rst_n`` rises, the core takes the reloaded ``FREEZE`` within 300 ``clk`` cycles plus 8 ``pclk``
cycles, and ``PERF_FROZEN`` is 1 again at most 32 ``pclk`` cycles later.

The freeze and the resets are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Event
     - Effect on the freeze
   * - ``rst_n`` alone
     - The core's copy of ``FREEZE`` returns to 0 and the counters to 0, so events after the
       reset are counted until the reload. ``FREEZE`` keeps its value. The core then reloads the
       configuration, and with ``FREEZE`` = 1 it stops the counters again, at most 300 ``clk``
       cycles plus 8 ``pclk`` cycles after ``rst_n`` rises. The table sweep after the reset is
       then counted only up to that point, so ``PERF_BANK_BUSY`` holds between 0 and 2,048.
       ``PERF_FROZEN`` falls when the reload starts, or earlier with the copy of a snapshot taken
       after the reset, and rises again once the reloaded freeze has a fresh snapshot copied.
       While ``rst_n`` is low no snapshot is taken, so the ``PERF`` registers and ``STATUS``
       bits 0 to 4 keep the last copy from before the reset, and a read in the first ``pclk``
       cycle after ``rst_n`` rises returns it. ``PERF_FROZEN`` can fall while ``rst_n`` is
       still low, since the reload starts during the reset. A write to ``PERF_CTRL`` in that cycle is carried by the reload
       transfer or by the one after it.
   * - ``preset_n`` alone
     - ``FREEZE`` and ``PERF_FROZEN`` return to 0 and the ``PERF`` registers read 0 until the
       first copy. The APB side then sends the configuration with ``FREEZE`` = 0, so the
       counters run again from the values that they held. The core's counters are not cleared.
   * - ``trst_n`` and BIST
     - No effect. A BIST run neither changes ``FREEZE`` nor starts the counters. A frozen
       ``PERF_BANK_BUSY`` therefore does not count the run's accesses or the sweeps after it. A
       freeze written during a run takes effect as at any other time.
   * - Scan test
     - ``FREEZE`` and the core's copy are scan flops, so a scan test leaves them at any value.
       Assert both ``rst_n`` and ``preset_n`` after scan test.

The first access after a reset behaves as after any reset: with ``preset_n``, the first access
in the cycle after ``apb_pready`` rises reads ``PERF_CTRL`` as 0. A write of ``FREEZE`` in that
cycle is taken, and it is sent to the core after the update that follows the reset.

Test access port
----------------

The TAP follows IEEE 1149.1 with an 8-bit instruction register. The block is one of sixteen
TAPs on a daisy chain, so both all zeros and all ones select BYPASS. ``tdo`` changes on the
falling edge of ``tck`` and is 0 outside the Shift-IR and Shift-DR states. Registers shift
least significant bit first. Capture-IR loads ``8'b00000001``. Test-Logic-Reset, reached by
``trst_n`` or by five cycles of ``tms`` high, selects IDCODE and clears the BIST run request.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x00, 0xFF
     - BYPASS
     - 1
     - Captures 0
   * - 0x01
     - IDCODE
     - 32
     - Captures 0x15352001 (version 1, part 0x5352, manufacturer field 0)
   * - 0x02
     - MBIST_CTRL
     - 1
     - Update-DR writes the run request, Capture-DR reads it back
   * - 0x03
     - MBIST_STATUS
     - 18
     - Capture only: [0] busy, [1] done, [2] pass, [3] aborted, [17:4] fail flags
   * - others
     - BYPASS
     - 1
     - Captures 0

Memory BIST runs March C- on all 14 SRAM macros at the core clock. Fail flag bit 4+i belongs to
hash bank i (0 to 7), bit 12 to the staging memory, bit 13 to the CSR memory and bits 14 to 17
to degree banks 0 to 3. Setting the run request starts a run. The core first stops starting new
chunks and finishes the chunk it has started, with both of its output streams. It then tests
the macros, clears them, and sets done, with pass when no flag is set. Clearing the request
before the run has taken its result, 16 ``clk`` cycles after the march ends, aborts the run,
also while the core still finishes a chunk. The core then clears the macros and sets done and
aborted. A request cleared later leaves the run to end as it would have. Chunks can start again
once done is set. The status holds until the next run, and a new run needs the request to be
cleared and set again. Pass, aborted and the fail flags change only after done has
been 0 for 1,023 ``clk`` cycles, and done rises at least 1,023 cycles after they last changed, so
each capture reads one consistent status while ``tck`` runs at 1 MHz or faster. A new run requested
before the previous one has set done starts as soon as it does, so done is then 1 for a single
``clk`` cycle, which a capture can miss. MBIST_STATUS does not read 0 until a first run: pass,
aborted and the fail flags have no value at power-up until they clear 1,023 ``clk`` cycles after
``rst_n`` rises. Resets gives the status across ``rst_n``.

Resets
------

Each reset acts on its own clock domain alone.

``rst_n`` resets the core, including the BIST sequencer and the core side of both crossings.
A chunk in progress is lost, and its output streams stop at the next clock edge without
completing. A BIST run is aborted. MBIST_STATUS shows busy and done 0 from the reset on, and
pass, aborted and the fail flags keep their values until 1,023 ``clk`` cycles after ``rst_n``
rises. They then clear, and when the run request was held through the reset, aborted is set and
done follows 1,023 cycles later. After ``rst_n`` rises, the core clears its tables
(256 cycles) and asks the APB side for the configuration. ``s_edge_tready`` rises when both are
done, at most 300 core cycles plus 8 ``pclk`` cycles after the later of ``rst_n`` and
``preset_n`` rises. Hold ``rst_n`` low for at least 4 ``clk`` cycles.

``preset_n`` returns the APB registers to their reset values. When it rises, the APB side sends
these values to the core, so that both copies agree again. The core takes no configuration
while ``preset_n`` is low, so after both resets it waits for these values. A chunk in progress continues with
the values it started with. ``apb_pready`` is low while ``preset_n`` is low, without waiting for a
clock edge, and for two ``pclk`` edges after it rises. Hold ``preset_n`` low for at least 4
``pclk`` cycles.

``trst_n`` resets the TAP alone and clears the BIST run request, which aborts a run that has
not yet taken its result (see Test access port). It is
asynchronous and needs no clock.

Scan
----

``scan_mode`` = 1 puts the block in scan test. The reset synchronizers then pass ``rst_n`` and
``preset_n`` straight to their domains. ``scan_en`` = 1 shifts all chains. There are eight chains,
``scan_in[i]`` to ``scan_out[i]``; chains 0 to 6 run on ``clk`` and chain 7 on ``pclk``, each at
up to 100 MHz in shift. The TAP is not on a chain. Hold both pins at 0 in normal operation.
