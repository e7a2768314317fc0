Surviving mutants
=================

The whole sign-off run of the f8c5993 layout (record ``final-signoff``) caught 25 of 30 drawn
mutants, one short of the 85% that the specification's sign-off asks for. Each survivor got a
better test or an argument. The design and the draw were not changed.

.. list-table::
   :header-rows: 1
   :widths: 8 32 40 20

   * - Mutant
     - Place and change
     - What was done
     - Now
   * - 3
     - ``rtl/sru_bank.v:86``, the round-robin mask of bank 1's arbiter
     - The specification states the service order (section Bank arbitration). The ``hazards``
       run starts with ``bank_order``: lanes 2 and 3 each send two new keys of bank 1 on
       back-to-back beats from the pointer's reset position, and the order fixes their local
       IDs as 0, 1, 2 and 3 in a stated order. The mutant, like a fixed priority, swaps two.
     - caught
   * - 13
     - ``rtl/sru_reassembly.v:223``, bit 18 of the reassembly picker's search mask
     - The specification states the picker's order (section Reassembly picker). The case
       ``window_order`` in ``hazards`` sends 96 beats of hits with each lane on its own bank;
       once the window is full, the order admits exactly one beat every four cycles. The
       mutant gives gaps of 8, 1 and 3 cycles.
     - caught
   * - 19
     - ``u_mbist.status_sync[13]`` stuck at 0, the fail flag of the CSR memory
     - The macro models take ``+stuck_macro``, ``+stuck_bit`` and ``+stuck_from_ns``, which hold
       one data bit at 0 on reads in the named instances. ``mbist`` runs BIST a second time with
       the staging and CSR memories failing, and ``bist_abort`` with the hash and degree banks
       failing. Every BIST check compares all 18 status bits, so each fail flag is seen both set
       and clear.
     - caught
   * - 18
     - ``rtl/sru_backend.v:75``, ``lookup_done`` inverted in the capture of ``next_node_over``
     - No legal input shows it; argument below.
     - survives
   * - 26
     - ``rtl/sru_node_half.v:43``, ``empty`` of the high half without ``pair_valid``
     - No legal input shows it; argument below.
     - survives

The check then caught 28 of 30 (93.3%), and 17 of 20 control mutants (85%), with the bench's
twelve runs taking 16.3 s in all (``signoff run --only bench,mutants`` and ``--only
gatesim,mutants``, the latter passing the new runs on both netlists). The final sign-off record
gives the figures of the whole run.

Both conditions are redundant in every legal run, because the chunk controller's sequence keeps
the cases that they separate from ever meeting. The mutation check's proof gives up on them after
about a minute, since the argument needs an invariant over the whole chunk sequence rather than
a short unrolling.

Why mutant 18 cannot be shown
-----------------------------

The mutant inverts the condition of ``next_node_over``, so the register copies
``chunk_node_over`` in every cycle except the one with ``lookup_done`` high. The register is read
in one place only: ``out_node_over`` loads it when ``scatter_start`` is high, and from there it
reaches the CSR status beat, ``LAST_CHUNK`` and ``ERROR``. The node map status beat takes
``chunk_node_over`` directly. A port can therefore differ only if ``chunk_node_over`` changes
between ``lookup_done`` of a chunk and the ``scatter_start`` of the same chunk.

``chunk_node_over`` is the allocator's ``over`` register. It changes in three ways only.

1. It is set by an insert flag that gets no number. Every insert flag comes from a read granted to
   a lane lookup, one cycle before the bank answers the lane (stage 5 against stage 6). A lane
   stays busy until one cycle after it has registered its last answer, ``done_next`` needs every
   lane idle, and ``lookup_done`` is ``done_next`` registered. So no insert flag of a chunk comes
   after its ``lookup_done``, and no other chunk's lookup runs before the next ``chunk_start``.
2. It is cleared by ``chunk_start``. A chunk starts only through ``lookup_open``, which needs
   ``front == FRONT_IDLE``. ``front`` leaves that state at ``chunk_start`` and returns to it only
   in the cycle in which ``scatter_start`` of that chunk is raised (FRONT_READY, back end idle).
   So the next ``chunk_start`` comes at least one cycle after this chunk's ``scatter_start``.
3. It is cleared by the core reset, which clears ``next_node_over``, ``out_node_over`` and the
   chunk controller in the same edge, so no chunk is then in flight in either design.

A BIST run cannot fall in between either: it starts only when ``core_idle`` holds, which needs
``front`` and ``back`` idle, and it never drives the allocator. Between ``lookup_done`` and
``scatter_start`` there are at least the four drain cycles and the prefix, so the cycle before
``scatter_start`` is never the ``lookup_done`` cycle. At every ``scatter_start`` the mutant
register therefore holds the value that ``chunk_node_over`` has had since before ``lookup_done``,
which is the value the design captured.

Why mutant 26 cannot be shown
-----------------------------

The mutant drops ``|pair_valid`` from ``empty`` of the collector's high half, so a pair of banks 4
to 7 that enters an empty queue in this cycle is not counted. ``empty`` feeds two terms:
``push_status`` and ``node_map_idle``.

- ``push_status`` needs ``status_pending``, which is set in the cycle after ``lookup_done``. A
  pair leaves a bank in stage 6, the same cycle as the answer to its lane, and by point 1 above
  ``lookup_done`` comes at least three cycles after the last answer of the chunk. The next chunk
  starts only through ``lookup_open``, which needs ``node_map_idle`` and so ``status_pending``
  clear. ``status_pending`` and a pair of banks 4 to 7 are therefore never high in one cycle.
- ``node_map_idle`` is used only in ``lookup_open`` and ``core_idle``, and both also need
  ``front == FRONT_IDLE``. A pair exists only between the fifth cycle after ``chunk_start`` and
  ``lookup_done``, while ``front`` is FRONT_LOOKUP, so the dropped term never decides either.

A reset in mid-chunk clears the banks' ``pair_valid`` registers, the queues and
``status_pending`` in one edge, and a BIST request waits for ``core_idle``. Chunks at the node
limit only refuse numbers (no pair leaves for a refused insert), and chunks past the edge limit
only skip lookups, so neither changes the timing above.

What was run
------------

The bench's own runs already contain resets in mid-chunk (``resets``, ``random``), a BIST request
in mid-chunk (``bist_abort``), and node-limit and edge-limit chunks (``limits``, ``hazards``,
``random``). A monitor bound into a separate build of the bench, which is not kept in the project, shadowed
the mutant ``next_node_over`` and flagged every cycle with a high-half pair while
``status_pending`` was set or ``front`` was idle. Over the twelve runs it saw 130 scatter starts
and about 14,000 cycles with a pair of banks 4 to 7, and flagged none.

Release 1.2
-----------

Eight of the mutants drawn in the whole run of release 1.2 fell in the two modules that the
counter freeze changed, and seven were caught. The survivor, #95 of the draw, lets
``status_frozen`` in ``sru_config_link`` load on every ``pclk`` edge instead of on the
snapshot copy alone. It moves a change of ``PERF_FROZEN`` one or two ``pclk`` cycles ahead of
the copy that goes with it. Two APB reads are at least two cycles apart and ``prdata`` is
registered, and the wait for a fresh snapshot decides every case in which the bit rises, so
no read at the ports was found that tells the mutant from the design. A bench that read
``STATUS`` and a ``PERF`` register in turn after a reset did not catch it either, and it stays
a survivor of the bench, within the bars (28 of 30, 17 of 20).

A property proof now catches it at the register level. ``make check-perf-frozen`` proves on
the patched ``sru_config_link``, by k-induction from a free start state with ``scan_en`` at 0,
that whenever ``status_frozen`` is 1 the seven copies that the APB side returns equal the
counter values of a snapshot captured while the freeze had settled, with no increment queued
and no carry pending. ``make check-perf-frozen-fault`` plants mutant #95 in a copy, and the
proof fails on it. The failing trace that the target reports starts from a power-up value of
the snapshot's frozen bit, which the mutant loads into ``status_frozen`` after ``preset_n``
while the copies still hold 0; a run outside the target that ignored captures before the
first two ``clk`` edges failed in the case described above, a frozen snapshot whose flag
arrives one ``pclk`` edge before its copy. The same claim stated on ``STATUS.PERF_FROZEN``
itself was not decided: from a free start state the mutant fails through handshake states that
no reset clears, and a 45-step bounded run from a drained reset did not reach
``PERF_FROZEN`` = 1 even on the design, so it shows nothing. The sign-off command's mutant
count is that of the bench and still lists #95 as a survivor.

Seven variants of the freeze logic made by hand were also run with the bench. Four were
caught (no restart of the wait on a reload, ``CLEAR`` ignored while frozen, ``FREEZE`` kept
through ``preset_n``, and the core's freeze kept through ``rst_n``, the last only by a bench
check that the corrected specification no longer asks for). Three were not: no settle
register, no wait for the transfer's acknowledge, and a wait that ends at the snapshot's
request instead of its copy. With ``clk`` ten times faster than ``pclk``, no APB sequence was
found that shows them; they stay listed as a weakness of the bench.


Mended RTL
----------

The draw of the whole run on the first layout of the mended RTL (commit 79fe7df, bench of
07f2aa4) put 27 of 30 and 16 of 20 caught, within the bars. Two survivors were new, both in the
BIST sequencer, and each got a test at the ports (commit b4c5e01):

- #2, the ``WAIT_GRANT`` case match stuck at 1 in the logic of ``request_q``. When a grant meets
  an abort in any state, the mutant drops the request without the release, so chunk control
  keeps its grant and the input never reopens. ``bist_abort`` now aborts a run in the march and
  sets the request again while the aborted run settles; the mutant fails with "no new run
  started" and a chunk that never completes.
- #91, ``after_reset`` inverted. The mutant samples the run request a settle window after the
  core reset instead of in its first cycle. ``resets`` now clears a request held through
  ``rst_n`` shortly after the reset and sets one that was low through it; the mutant fails both.

A copy of the check then caught 28 of 30 and 17 of 20, both new tests included. The other
survivors are those of release 1.2: #18 and #26 (above), #96, which is #95 of release 1.2 and
is caught by ``make check-perf-frozen``, and two in control logic that the release 1.2 record did
not name:

- #103, ``lookup_done`` stuck at 1 in the capture of ``next_nodes`` in ``sru_backend``. The
  register then copies the allocator's count in every cycle. The argument for #18 holds for it
  word for word, with the count in place of ``chunk_node_over``: no insert of a chunk comes
  after its ``lookup_done``, and the next ``chunk_start`` comes after this chunk's
  ``scatter_start``, so the count does not change in between.
- #102, ``~collar_we`` stuck at 1 in the read enable of degree bank 2 in BIST. The macro then
  also reads on the collar's write cycles. The collar compares read data only in the cycle
  after a read command, and a read command's data reaches the compare before the read of the
  following write lands, so the extra reads are never compared. In function the select is 0
  and the term is not used.

Both were reasoned from the RTL, not run; no test at the ports was found that shows either.

A fault outside the draw
------------------------

The sign-off command does not draw this one-line fault: the word address of ``PERF_STALL`` in
``sru_apb`` declared three bits wide (``localparam [2:0] ADDR_PERF_STALL = 4'hE``). The value
truncates to 6, which the read-data case already decodes as ``CHUNKS``, so a read of 0x038
falls to the default and returns 0.

The ``apb`` run ends with two stall counts that catch it. The testbench counts the
``clk`` cycles with ``s_edge_tvalid`` high and ``s_edge_tready`` low at the ports, from a
``CLEAR`` to the read, while full beats go in back to back, and reads the register 40 ``pclk``
cycles after the last status beat. For one chunk sent to an idle core the register must equal
the count. For three chunks in a row each first beat waits behind the chunk ahead, and the ports
do not show when that chunk leaves lookup. The register must then lie between the stalls inside
the chunks plus the first five cycles of each wait (a probe takes seven) and the stalls inside
plus each wait up to the node map status beat of the chunk ahead. Both cases fail when the
input never stalled.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - Case
     - Counted at the ports
     - ``PERF_STALL``
     - With the fault
   * - One chunk
     - 139
     - 139
     - 0, fails
   * - Three chunks
     - 405 inside the chunks, waits of 579 and 591 with 17 and 20 before the status beat ahead,
       bounds 415 to 442
     - 438
     - 0, fails

The figures are those of seed 1, the same in the RTL run and on both netlists of ``gatesim``.
With the fault planted in a scratch copy of the RTL, which was not kept, ``signoff run --only
bench`` failed ``apb`` alone, with both messages::

    ERROR stall_single: PERF_STALL reads 0, expected the 139 stall cycles counted at the input
    ERROR stall_queued: PERF_STALL reads 0, expected 415 to 442 from the stall cycles counted at the input
    FAIL  bench        16 of 17 items passed, 167 s

Seeds 2 and 3 passed on the design, in one-off runs of ``apb``.

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` then passed on the release
1.3 layout, rebuilt from an empty build folder::

    PASS  bench        17 of 17 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  gatesim      24 of 24 items passed, 901 s
    PASS  mutants      2 of 2 items passed, 918 s

Coverage stays at 98.7% of lines and 97.2% of branches, and the draw's survivors are the same
five (18, 26, 96, 102 and 103). The wall times that the bench's twelve runs report add up to
34.6 s in this run (``apb`` 1.9 s), close to the 40 s in which the sign-off command asks all
runs together to finish. The new counts add about 0.2 s to ``apb``.

The upper bound rests on an argument, not a statement of the specification: the node map
status beat carries the chunk's node count, which is known only once every ID has its result,
so the chunk has left lookup by then. In the RTL the last counted cycle falls three cycles
before that beat. ``PERF_STALL`` is counted from a registered flag and ``PERF_CYCLES`` from
the lookup state itself, so at a ``CLEAR`` or ``FREEZE`` edge the two take events one cycle
apart. That lies within the take-up that the interface document gives and no check covers it.
