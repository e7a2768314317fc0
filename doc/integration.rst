Bacolod-SRU integration notes
=============================

Bacolod-SRU is a hard block of 463.212 x 94.230 um in ASAP7, one flat level with 14 SRAM macros
that runs at 1.0 GHz. The accelerator carries sixteen copies, one for each sampling cluster,
and each copy sits in a strip between its sampler to the north and its feature loader to the
south. This guide tells you how to place and connect a copy, what it needs from the chip, and
what the hand-off views hold. What the ports and registers do is specified in the Bacolod-SRU
interface document, and the design itself in the Bacolod-SRU specification.

This guide describes release 1.3, which is signed off. Its figures come from the release run
in a fresh clone of commit 5061f8d (record ``release-1.3``), ``make signoff
SIGNOFF_FLAGS=--release``: the flow from the RTL to the GDS, the sign-off command with the
release bars, the project's own checks (``make checks clock-report``) and the hand-off views
with their read-back. All of them passed (SIGNOFF PASS, 30 checks passed), and every figure
equalled that of the whole run of record ``mended-rtl``.

What changed in release 1.3
---------------------------

Release 1.3 mends three faults of release 1.2 that tests at the ports found. Each needed a
change to the RTL, so the block was laid out again by the flow from the RTL, with a new
placement, clock tree and routing, instead of being patched. There is no functional ECO in
release 1.3. The counter freeze of release 1.2, which was a patch on the routed database, is
now part of the RTL. The records ``release-1.2-defects`` and ``mended-rtl`` under ``runs/``
give the causes, the tests and the layout runs.

.. list-table:: What you see at the ports and registers
   :header-rows: 1
   :widths: 20 36 44

   * - Case
     - Release 1.2
     - Release 1.3
   * - BIST run requested by Update-DR
     - Chunks offered up to about 1,025 ``clk`` cycles after Update-DR were still accepted, and
       the run waited for them.
     - A chunk can start at the latest on the third rising edge of ``clk`` after the falling
       ``tck`` edge of Update-DR (the fourth when the request's synchronizer misses the change).
       The input then stays closed until done is set, and reopens at done.
   * - Power-up, with ``rst_n`` released before the first ``pclk`` edge
     - The core could take a configuration that the APB side never sent (limits, ``ENABLE`` and
       ``FREEZE`` from transfer registers without reset).
     - The core takes no configuration while it sees ``preset_n`` low. After a power-up it waits
       for the values that the APB side sends after ``preset_n`` rises, and ``s_edge_tready``
       stays low until they have arrived.
   * - MBIST_STATUS across ``rst_n``
     - The reset cleared done and pass on one edge, and with the request held done and aborted
       rose on one edge, so a capture could read done 1 with pass 0 and no fail flag.
     - Pass, aborted and the fail flags change only 1,023 ``clk`` cycles clear of a change of
       done, also across ``rst_n``. The reset clears busy and done at once and the results 1,023
       cycles after it ends.

A new run requested before the previous one has set done starts as soon as done is set, so
done is then 1 for a single ``clk`` cycle, which a capture can miss. Section Memory BIST gives
the sequence that avoids this.

Software sees the registers of release 1.2, and the counter freeze works as before:

- ``PERF_CTRL`` (0x03C) is read and write. Bit 1, ``FREEZE``, holds the counters while it is 1.
  Bit 0, ``CLEAR``, clears them and reads 0.
- ``STATUS`` bit 5, ``PERF_FROZEN``, is 1 once every ``PERF`` value that a read can return was
  taken with the counters stopped.
- ``ID`` reads 0x53520002, as in release 1.2 (0x53520001 in releases 1.0 and 1.1).

``ID`` and IDCODE (0x15352001) did not change, so software cannot tell release 1.3 from release
1.2 by either of them.

To read a consistent set of counters, write ``PERF_CTRL`` = 0x2, poll ``STATUS`` until bit 5 is
1 (at most 32 ``pclk`` cycles), read the seven counters, and write ``PERF_CTRL`` = 0x0. Write
0x3 to clear and freeze in one write. Do not assert ``rst_n`` alone while software reads frozen
counters. The interface document (section Counter freeze) gives the rules in full, with what
each reset does to the freeze.

The outline, the macros, the power grid and the bump map are placed by the same scripts as in
release 1.2, and the ports, the clocks and every port budget are those of release 1.2. The pins
keep their edges, layers and regions, but the pin placer ran again on the new netlist and
moved some of them along their edge (section Pins and port budgets). Every standard cell, the
clock tree, the routing and the hand-off views are new, so use only the views of release 1.3
with this release.

Placement
---------

Place every copy in orientation R0. A mirrored or turned copy puts the streams on the wrong
edges and breaks the bump phase below.

The chip's bumps lie on a 50 um grid, and the block's IR analysis is fed at its own bumps and
nowhere else. Place each copy so that a bump column lies 25 um east of its west edge and its
horizontal centre line lies midway between two bump rows. Two rows then cross the block, at
22.115 um and 72.115 um above its south edge, with nine bumps of each rail. VDD and VSS
alternate along each row and between the rows, and the bump at x = 25 um in the southern row
is VDD. On a chip-wide checkerboard of VDD and VSS, you keep this phase when you move a copy by
100 um along a row or across the rows, or by 50 um in both directions at once. A copy placed at
any other phase has a different drop and must be analysed again.

Pins and port budgets
---------------------

Every pin lies on the block's edge. The spans give the pin centres along the edge, from the
west edge for the north and south pins and from the south edge for the west pins, as placed in
the release 1.3 layout. They differ from the spans given for release 1.2 by up to 11.2 um, so
take the pin places from the abstract of this release.

.. list-table::
   :header-rows: 1
   :widths: 24 9 10 17 10 15 15

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Clock
     - Input delay
     - Output delay
   * - ``s_edge_*``
     - north
     - M5, ``s_edge_tready`` on M7
     - 89.3 to 422.1
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``m_node_*``
     - south
     - M5 and M7
     - 166.1 to 221.0
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``m_csr_*``
     - south
     - M5 and M7
     - 253.6 to 325.5
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``apb_*``
     - west
     - M6
     - 3.1 to 76.6
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
   * - ``tms``, ``tdi``, ``tdo``
     - west
     - M6
     - 5.1 to 6.8
     - ``tck``
     - 16 ns
     - 16 ns
   * - ``scan_in``, ``scan_out``
     - west
     - M6
     - 2.1 to 14.1
     - ``clk``, chain 7 ``pclk``
     - 30% of the period
     - 30% of the period
   * - ``clk``, ``pclk``, ``tck``, ``rst_n``, ``preset_n``, ``trst_n``, ``scan_en``, ``scan_mode``
     - west
     - M6
     - 5.0 to 60.9
     -
     -
     -

An input delay is the latest arrival after the clock edge that you must meet, and an output
delay is the time that the block leaves you before the next edge. Both count from the mean
arrival of the block's clock at its own registers, which is given below. The minimum delay of
every port is 0, so you must hold each input until that mean arrival. The block was signed off
with a BUFx2 of the RVT library driving each input and 4 fF on each output. The scan budgets
are 30% of the shift period on each side, 3 ns at 100 MHz, for chain 7 on ``pclk`` as well.

``s_edge_tready`` falls as soon as ``rst_n`` falls, and ``apb_pready`` as soon as ``preset_n``
falls, without a clock edge. The path from ``rst_n`` to ``s_edge_tready`` is bounded to 600 ps,
the 1 ns bound of the reset pins less the 400 ps budget. The path from ``preset_n`` to
``apb_pready`` is not timed.
Reset the APB master with the same pin, because it must sample ``apb_pready`` only after its
own reset ends.

Clocks
------

The three clocks are asynchronous to each other, and every crossing between them is inside
the block. Each enters on the west edge. ``clk`` then runs on an unloaded spine to the centre
of the strip and a balanced tree to the eight slices.

.. list-table:: Clock arrival at the block's registers (``make views`` in the release run)
   :header-rows: 1
   :widths: 10 14 14 16 14 16

   * - Clock
     - Period
     - Mean at SS
     - Budget reference at SS
     - Mean at FF
     - Budget reference at FF
   * - ``clk``
     - 1 ns, 10 ns in shift
     - 509.1 ps
     - 473.1 to 545.2 ps
     - 309.3 ps
     - 288.4 to 330.1 ps
   * - ``pclk``
     - 10 ns
     - 126.4 ps
     - 116.1 to 136.6 ps
     - 74.8 ps
     - 69.4 to 80.3 ps
   * - ``tck``
     - 40 ns
     - 164.2 ps
     - 152.3 to 176.1 ps
     - 99.7 ps
     - 93.0 to 106.5 ps

The mean is taken over every register that the clock reaches, without the SRAMs and clock
gates, in the functional mode. The port budgets count from the register nearest that mean,
whose early and late arrival (with the 5% derate) are the reference columns. The arrivals
differ from release 1.2's because the clock tree is new.

The ``clk`` registers lie between 448.3 and 574.9 ps at SS and between 270.6 and 345.6 ps at
FF, the eight slice taps within 12.0 ps of each other at SS, and the 622 registers on port
paths within 41.2 ps of the mean at SS and 25.4 ps at FF (``make clock-report``, with the
router's own extraction). Sign-off reads the furthest port register 40.4 ps from the mean at
SS, against its limit of 50 ps. Within one slice the registers spread over up to 105.0 ps at
SS (slice 1), an offset between the trees of the slice's tap and clock gates. Within one tree
the skew is at most 18.7 ps at SS and 11.5 ps at FF, under the 20 ps that the tree builder aims
at. The tree is built of LVT buffers to a leaf slew of 48 ps at SS, and the clock-pin slew is
at most 34.7 ps at TT against the 60 ps allowed. Sign-off uses 30 ps of setup and 8 ps of hold
uncertainty on every clock, with 5% on-chip variation and 10% on the SRAMs' own delays.

Input hold
~~~~~~~~~~

The timing models give every timed input a hold arc against the rising edge of its clock at
the block's clock pin (``hold_rising`` in ``sru_slow.lib``, ``sru_typ.lib`` and
``sru_fast.lib``). The table
takes the latest arc of each group of inputs and subtracts the mean clock arrival given under
Clocks. A negative figure is the time by which the input may change before that mean arrival.
``make input-hold`` prints the table from the views in ``build/final``, and ``VIEW_DIR`` names
another folder of views.

.. list-table:: Hold beyond the mean clock arrival, from the hold arcs of the release 1.3 models
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Inputs
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``s_edge_tdata``
     - ``clk``
     - -114.0
     - -77.3
     - -59.5
   * - ``s_edge_tkeep``
     - ``clk``
     - -108.4
     - -78.3
     - -59.3
   * - ``s_edge_tvalid``
     - ``clk``
     - -181.2
     - -127.4
     - -95.9
   * - ``s_edge_tlast``
     - ``clk``
     - -193.2
     - -135.2
     - -99.6
   * - ``m_node_tready``
     - ``clk``
     - -156.1
     - -102.8
     - -74.7
   * - ``m_csr_tready``
     - ``clk``
     - -157.3
     - -101.8
     - -72.4
   * - ``apb_paddr``
     - ``pclk``
     - -129.8
     - -88.7
     - -63.9
   * - ``apb_pwdata``
     - ``pclk``
     - -78.3
     - -54.0
     - -39.5
   * - ``apb_psel``
     - ``pclk``
     - -99.6
     - -66.9
     - -47.0
   * - ``apb_penable``
     - ``pclk``
     - -238.9
     - -156.3
     - -110.4
   * - ``apb_pwrite``
     - ``pclk``
     - -150.9
     - -99.8
     - -71.7
   * - ``tms``
     - ``tck``
     - -255.0
     - -166.2
     - -112.9
   * - ``tdi``
     - ``tck``
     - -188.9
     - -123.4
     - -83.2

The arcs are nominal. They hold neither the 5% on-chip variation nor the 8 ps hold
uncertainty of sign-off, and they were written with sharp edges on every pin. Two timings of
the final netlist with its parasitics take the variation and the uncertainty in, and in both
the minimum input delay of 0 counts from the early arrival of the reference register. That
arrival lies before the mean, by 36.0 ps at SS and 20.9 ps at FF on ``clk``, 10.3 and 5.4 ps
on ``pclk``, and 11.9 and 6.7 ps on ``tck``.

- Sign-off, with a BUFx2 driving every input, reads its worst hold slack on a path from an
  input at +58.9 ps at SS (``s_edge_tkeep[8]``) and +17.3 ps at FF (``s_edge_tdata[25]`` into
  lane 0).
- The session that writes the models, without the port drivers, reads its worst hold slack at
  +16.4 ps at SS and +8.1 ps at FF. Both are on paths between registers, so every input path
  has at least that much.

Held until the mean arrival, an input therefore meets hold in the session without drivers by
at least 26.7 ps at SS and 13.5 ps at FF (on ``pclk``, whose reference lies closest to its
mean). That session also clocks the registers from a sharp edge, which reaches them earlier
than the BUFx2 of the means does. Release 1.2 measured that offset on ``clk`` at 13.9 ps at SS
and 6.5 ps at FF and took it off its margins. With an offset that large taken off, the margins
above are 12.8 ps at SS and 7.0 ps at FF. The offset was not measured again for release 1.3,
because the session that measured it was not kept as a script. Hold every input until the
mean arrival, because the arcs alone leave out the block's own variation.

The resets, ``scan_en`` and ``scan_mode`` have no arc, nor have the inputs that nothing reads
(``apb_paddr[1:0]``, 20 bits of ``apb_pwdata`` and 28 bits of ``s_edge_tkeep``). The models also
carry arcs on ``scan_in``, which matter in shift mode only and are left out of the table.

Resets
------

Each reset acts on its own clock domain alone. All three assert asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Resets the core, the BIST sequencer and the core side of both crossings. A chunk in
       progress is lost and its streams stop at the next edge, and a BIST run is aborted.
       MBIST_STATUS reads busy and done 0 from the reset on and keeps its results until 1,023
       ``clk`` cycles after the reset ends. After it rises the core clears its tables (256
       cycles) and reloads the configuration, and ``s_edge_tready`` rises at most 300 ``clk``
       cycles plus 8 ``pclk`` cycles after the later of ``rst_n`` and ``preset_n`` rises, with
       ``pclk`` running.
   * - ``preset_n``
     - 4 ``pclk`` cycles
     - Returns the APB registers to their reset values and sends them to the core when it
       rises. The core takes no configuration while it sees ``preset_n`` low, so after both
       resets ``s_edge_tready`` rises only once these values have arrived. A chunk in progress
       keeps the values it started with. ``apb_pready`` is low while it is low and for two
       ``pclk`` edges after it rises.
   * - ``trst_n``
     - the cell's pulse width
     - Resets the TAP to Test-Logic-Reset, which selects IDCODE, and clears the BIST run
       request, which aborts a run that has not yet taken its result.

Test access port
----------------

The block has one IEEE 1149.1 TAP, which is one of sixteen on the chip's daisy chain, as in the
multi-TAP chain of the paper Multi-TAP Architecture for IP Core Testing and Debugging on
Network-On-Chip (Section II). ``tdo`` changes on the falling edge of ``tck`` and is 0 outside
Shift-IR and Shift-DR, so it needs no tristate on the chain. Registers shift least significant
bit first.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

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
     - Captures 0x15352001, the same in all sixteen copies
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

The instruction register is 8 bits long and Capture-IR loads ``8'b00000001``. Because both all
zeros and all ones select BYPASS, you can park the fifteen other copies by loading zeros into
their instruction registers, and each then adds one bit to every data scan. A copy is told from
the others by its place on the chain only.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 14 SRAMs at the core clock, so ``clk`` and ``rst_n`` must be running
and released. Run it through the TAP as follows.

1. Load MBIST_CTRL into this copy's instruction register and BYPASS into the others, and shift
   a 1 into the request. Any chunk that has started finishes first. A new chunk can still start
   up to the third rising edge of ``clk`` after the falling ``tck`` edge of Update-DR (the
   fourth when the request's synchronizer misses the change), and none starts after that until
   the run has set done.
2. Wait for the run. On an idle core a run takes about 22,600 ``clk`` cycles from Update-DR
   to done: 20,480 of march (10 operations on each of 2,048 addresses), two settle windows of
   1,023 cycles and the hand-over. In the RTL testbench a chunk held at the input of an idle
   core started 22,588 ``clk`` cycles (22.6 us) after Update-DR, as the run set done. Captures of MBIST_STATUS back to back, 920 ns
   apart, read pass 23.5 us after the request.
3. Load MBIST_STATUS and capture its 18 bits until done is 1 and busy is 0. Pass is 1 when no
   fail flag is set. Flag 4+i is hash bank i (0 to 7), flag 12 the staging memory, flag 13 the
   CSR memory and flags 14 to 17 the degree banks 0 to 3.
4. Shift a 0 into MBIST_CTRL. A new run needs the request cleared and set again. The input
   has reopened at done already, whether or not the request is still set.

Pass, aborted and the fail flags change only after done has been 0 for 1,023 ``clk`` cycles,
and done rises at least 1,023 cycles after they last changed, so each capture reads one
consistent status while ``tck`` runs at 1 MHz or faster. This also holds across ``rst_n``.

Clearing the request, by a scan or by ``trst_n``, aborts the run when it comes before the run
has taken its result, 16 ``clk`` cycles after the march ends. The block then clears its memories
and reports done with aborted set. A request cleared later leaves the run to end as it would
have. ``rst_n`` aborts a run at any time. After ``rst_n`` the results
clear 1,023 cycles after the reset ends, and with the request held through the reset, aborted
is then set and done follows 1,023 cycles later. If you set the request again before the
previous run has set done, the new run starts as soon as done is set, and done is then 1 for a
single ``clk`` cycle, which your captures can miss. After an abort, capture MBIST_STATUS until it
reads done before you request the next run. The status also shows in the APB ``STATUS``
register (BIST_BUSY). The final netlist passes BIST in the gate-level runs of the whole
sign-off run.

Scan
----

The block has eight chains, stitched by location, which hold 17,889 of its 17,990 flops.
Chain 6 has an odd number of inversions, so it shifts out the complement of the bits shifted
in. The other chains do not invert.

.. list-table:: Chains of release 1.3 (``make check-scan`` in the release run)
   :header-rows: 1
   :widths: 16 26 14 14

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 5
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 2,502 each
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk``
     - 2,499
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``pclk``
     - 378

Set ``scan_mode`` to 1 for the whole test. The reset synchronizers then pass ``rst_n`` and
``preset_n`` straight to their domains, so your tester controls the resets directly. Set
``scan_en`` to 1 to shift, with ``clk`` and ``pclk`` at up to 100 MHz, and to 0 for the capture
cycle. Shift is closed at 10 ns in the ``shift`` mode. ``scan_en`` reaches its 17,889 flops
through a buffer tree of three levels. In normal operation both pins must stay at 0, since the
functional constraints hold them there.

The other 101 flops are plain ``DFFHQNx1`` and ``DFFASRHQNx1`` cells, which the scan stage
leaves off the chains (its figure ``unscanned_flops``). Flops on ``tck`` stay with the TAP. A
synchronizer's first stage samples a signal of another clock domain, whose value at capture the
test cannot predict. The kit has no scan flop with an asynchronous set or reset.

.. list-table:: Flops off the chains (final netlist of release 1.3)
   :header-rows: 1
   :widths: 22 30 8 40

   * - Group
     - Instances
     - Flops
     - Reason
   * - TAP
     - ``u_tap``: state, instruction and its shift register, data shift register, run request,
       ``tdo``
     - 54
     - On ``tck``, and reset asynchronously by ``trst_n``
   * - BIST status synchronizers
     - ``u_mbist.status_sync[0]`` to ``[17]``, both stages
     - 36
     - On ``tck``
   * - Synchronizer first stages on ``clk`` and ``pclk``
     - The six synchronizers of ``u_config_link`` and ``u_mbist.u_request_sync``
     - 7
     - First stage of a synchronizer
   * - Reset synchronizers
     - ``u_reset_core`` and ``u_reset_apb``, both stages
     - 4
     - Set asynchronously by ``rst_n`` or ``preset_n``

The 58 flops of the TAP and the reset synchronizers are the ``DFFASRHQNx1`` cells, and the 43
synchronizer flops are the ``DFFHQNx1`` cells. Release 1.3 adds one of them, the first stage of
``u_config_link.u_apb_reset_sync``, which brings the APB side's reset to the core. The scan
test therefore does not reach the following:

- The TAP's state machine, its instruction and data registers, the run request and the
  ``tdo`` flop, with the logic that only feeds them.
- The BIST status path from the status flops on ``clk`` through both synchronizer stages to
  the TAP's data register.
- The first stages of the seven synchronizers on ``clk`` and ``pclk``, the logic in front of
  them, and their connection to the second stages, which are on the chains.
- The reset synchronizers' flops and the path through them, because ``scan_mode`` passes
  ``rst_n`` and ``preset_n`` around them. Their release after two clock edges is not tested.
- Faults on the data, set and clear pins of the 58 ``DFFASRHQNx1`` flops, which include the
  branches of ``trst_n``, ``rst_n`` and ``preset_n`` into them.

Reading IDCODE and a BIST run through the TAP exercise the TAP and the BIST crossings, but
only as a function, not fault by fault.

Power
-----

The block's grid has M1 and M2 rails, straps on M5, M6 and M7, and power-only meshes on M8
(2.0 um at 6.0 um) and M9 (3.0 um at 8.0 um). The chip's bumps land on the M9 straps, which
are the VDD and VSS pins of the abstract. Keep the chip's own M8 and M9 off the block.

The requirement allows 3% of static drop on each rail at 1.25 times power-virus power, and the
block was held to 2.4% at the simulated power, which is the same limit. That is the block's
share alone. The drops of the levels add, so the chip's drop from the package to the block's
bumps comes on top, and the chip's IR budget must leave the block its 3%.

.. list-table:: Power on the power-virus window at TT (release run, estimates)
   :header-rows: 1
   :widths: 56 22 22

   * - Part
     - One copy
     - Sixteen copies
   * - Standard cells (clock network 7.9 mW, registers 9.0 mW, combinational 7.4 mW)
     - 24.2 mW
     - 0.39 W
   * - SRAMs at their stated full-rate figures
     - 56.0 mW
     - 0.90 W
   * - Power of the block (the two lines above)
     - 80.2 mW
     - 1.28 W
   * - SRAM Liberty views (22.9 mW in the hash banks, 22.1 mW in the degree banks, 5.6 mW in
       the staging and CSR memories)
     - 50.6 mW
     - 0.81 W
   * - Sign-off figure (all of the above)
     - 130.9 mW
     - 2.09 W

The SRAM models carry no power that the block can rely on, so the power of a copy is that of
its standard cells and the stated figures of its 14 SRAMs (4 mW for each hash bank, 6 mW for the
staging and the CSR memory each, 3 mW for each degree bank), 80.2 mW. Budget your supply for
that figure. Sign-off's power analysis also counts the internal and leakage power that the
kit's Liberty views of the SRAMs hold, and adds the stated figures on top, so its figure of
130.9 mW counts the SRAMs twice. The IR analysis below runs at the sign-off figure, which makes
its drop conservative by the Liberty part of 50.6 mW. The drop at 80.2 mW was not analysed.
Release 1.2 drew 23.9 mW in its standard cells and 79.9 mW a copy, and release 1.0 drew
27.1 mW and 83.1 mW. The files ``power-breakdown-1.0.txt`` to ``power-breakdown-1.3.txt`` under
``runs/`` give the parts of each release by kind of cell.

.. list-table:: Static drop at the sign-off figure (release run)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Static drop on VDD and VSS at 130.9 mW
     - 1.78% and 1.97% of 0.7 V (12.4 and 13.8 mV, at degree banks 3 and 0), estimate
   * - Static drop on VDD and VSS at 1.25 times that power
     - 2.22% and 2.46%, scaled from the line above, estimate

The drop was brought under the limit at its cause, the supply of the degree banks in the
middle of the memory row: wider M8 and M9 meshes carry the current from the bumps, and M7
straps of their own cover the degree banks. The maps below show the drop before that work (the
grid of commit 0caabf6, 3.18% on VDD and 3.15% on VSS at 1x, records ``power-virus-window`` and
``ir-hot-spot``) and in release 1.0 (the whole run of commit aaa1cee, record
``placement-repair``), under the same power-virus window. All four maps share one scale from 0
to 24 mV with the 2.4% limit of 16.8 mV marked, draw the rail's bumps as white squares and mark
the worst point with a magenta cross. They are estimates, as every IR figure here. The maps were
not drawn again for release 1.3, whose grid and bumps are those of release 1.2.

.. image:: figures/ir_vdd_before.png
   :width: 100%

.. image:: figures/ir_vdd_after.png
   :width: 100%

.. image:: figures/ir_vss_before.png
   :width: 100%

.. image:: figures/ir_vss_after.png
   :width: 100%

SLVT cells make up 2.4% of the final cells, against at most 25%, which keeps the leakage of
sixteen copies down (``make check-vt-layout`` in the release run). The flow's last
stage moves every cell with setup slack to spare to a higher threshold. The standard cells of a
copy leak 0.054 mW, 0.9 mW for sixteen (0.264 mW in release 1.0). The sign-off figure holds
1.859 mW of leakage, 1.805 mW of it in the SRAM Liberty views.

Keep-outs and routing layers
----------------------------

The block routes signals on M2 to M7 and clocks on M4 to M7, and its grid uses M1 to M9. The
abstract therefore blocks every layer from M1 to M9 over the whole block, so you must route
nothing across it and reach its pins from outside the outline only. Inside the outline the
block keeps a margin of 1.08 um between its edge and its rows.

Hand-off views
--------------

``make views`` writes the views into ``build/final``, and ``make check-views`` reads each of
them back in a fresh session. The parasitics and the abstract come from the sign-off DEF, and
the constraints and timing models from the final netlist with those parasitics, one corner a
session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``sru.gds``
     - Layout, with the SRAMs as empty cells, since the kit ships no layout of them
   * - ``sru.lef``
     - Abstract: outline, signal pins, VDD and VSS on M9, and M1 to M9 blocked
   * - ``sru.v``
     - Final netlist with the scan chains, the clock tree and the tie cells. Fill, decap and
       tap cells are left out.
   * - ``sru_slow.lib``, ``sru_typ.lib``, ``sru_fast.lib``
     - Timing models at SS, TT and FF in the functional mode, each written in a session with
       only its own corner loaded and without the port drivers
   * - ``sru_slow.spef``, ``sru_typ.spef``, ``sru_fast.spef``
     - Parasitics. The kit has one set of extraction rules, so the three files hold the same
       values.
   * - ``sru_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``, ``mbist``) at each corner (``slow``,
       ``typ``, ``fast``)

Each constraints file reads alone in any timer. It sources nothing, and its port delays and
case settings are plain numbers. A port delay counts from the clock edge at the clock port and
holds the budget plus the arrival of the reference register at that corner, so there is one
file for each corner. The head of each file names the register and its arrival. Where the 1 ns
bound from a reset pin reaches an output (``rst_n`` to ``s_edge_tready``), the file adds a
bound for that path alone, shortened by the same arrival, because the bound ignores clock
latency.

OpenROAD's timer passes no clock edge through a clock gate whose enable is held at 1 by a case
value, although the gate is then open, so the registers behind it would go untimed. The files
therefore hold such a value on the pins that it reaches, not on its port or driver pin, and
leave the gates' enables free. In ``shift``, ``scan_en`` = 1 stands on the ``SE`` pins of the
17,889 scan flops (one command each), and in ``mbist`` the collar select = 1 stands on the 334
pins that it drives, bar the OR input that enables the 14 collar clock gates. The head of each
file says so.

The timing models have no arcs on ``scan_en`` and ``scan_mode``, which the functional mode
holds, nor on inputs that nothing reads (such as ``apb_paddr[1:0]``) and outputs that a tie
cell drives. They carry arcs on ``scan_in``, which matter in shift alone.
Time scan shift with the netlist and the ``shift`` constraints instead.

The read-back compares the netlist's ports with the pins of the abstract, the models and the
layout, and checks that the models time every other port. It reads each constraints file with
the netlist and its parasitics, checks that every command took hold and every loaded net has
parasitics, and compares the worst setup and hold slack with the sign-off report of the same
DEF. A mode and corner passes when both differ from sign-off by at most 10 ps, 1% of the core
period, in every mode. The slack through each port must also stay within 10 ps of the slack
under the original constraints. The read-back also fails when the timer reports a clock
gate's clock arc disabled by a constant. ``make check-views-fault`` repeats the read-back on a damaged copy,
whose fast functional constraints are the slow corner's, whose fast shift constraints hold
``scan_en`` on its port again, and whose abstract lacks ``scan_out[7]``, and passes only when
all three faults are refused.

.. list-table:: Read-back against sign-off, worst slack in ps (release run, TT after it)
   :header-rows: 1
   :widths: 10 10 14 14 14 14 24

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
     - Read-back
   * - func
     - SS
     - +24.4
     - +24.4
     - +16.4
     - +16.4
     - pass
   * - func
     - TT
     - +180.8
     - +180.8
     - +13.5
     - +13.5
     - pass
   * - func
     - FF
     - +251.5
     - +251.5
     - +8.1
     - +8.1
     - pass
   * - shift
     - SS
     - +49.2
     - +49.2
     - +16.4
     - +16.4
     - pass
   * - shift
     - TT
     - +303.7
     - +303.7
     - +13.5
     - +13.5
     - pass
   * - shift
     - FF
     - +381.9
     - +381.9
     - +8.1
     - +8.1
     - pass
   * - mbist
     - SS
     - +40.6
     - +40.6
     - +16.4
     - +16.4
     - pass
   * - mbist
     - TT
     - +182.6
     - +180.8
     - +13.5
     - +13.5
     - pass
   * - mbist
     - FF
     - +249.1
     - +251.5
     - +9.5
     - +9.5
     - pass

Every check of the read-back passed on the views of release 1.3, and every mode and corner
matched sign-off within 2.4 ps. The release run wrote and read back the SS and FF views; the
TT views were added afterwards and read back on the same layout (record ``release-1.3``). The views written before the case values were moved (record
``mended-rtl``) read hold in ``shift`` at SS 16.5 ps off sign-off, with 531 clock gates closed,
and record ``views-clock-gates`` gives the change.

What was not checked
--------------------

- The SRAMs have typical timing views only, derated by 10% at both corners, and their power is
  the stated full-rate figure, so every power and IR figure is an estimate. The GDS holds no
  layout of them.
- The IR figures are static and hold only at the bump phase above.
- The timing models cover the functional mode alone. Scan capture is not a signed-off mode,
  and shift is timed only at 10 ns.
- The DRC deck of the kit ran on 94 of the die's 470 windows in the release run, and on 229
  distinct windows with three more draws, all clean. The other 241 were not checked.
- No bench run aims a ``CLEAR`` at the cycle in which a counter's low half wraps. A property
  proof on the counters (``make check-perf-clear``) covers that cycle instead.
- The tests of the three mends run in zero-delay simulation, which cannot split the status bits
  of MBIST_STATUS, and in their runs every ``tck`` edge falls on a rising edge of ``clk``. A
  settle window that is too short and edges that do not line up are therefore not fully tested
  (record ``release-1.2-defects``).
- The timing models were written without the port drivers. That session reads no negative
  hold slack (+16.4 ps at SS and +8.1 ps at FF, between registers), where release 1.2's read
  -9.8 and -4.7 ps on inputs. The sharp-edge offset of the clock pins was not measured again
  (section Input hold).
- Two of the 30 mutants drawn over all modules and three of the 20 in control logic survive the
  testbench (release run), within the bars of 85% and 70%.
