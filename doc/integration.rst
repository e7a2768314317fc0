Bacolod-SRU integration notes
=============================

Bacolod-SRU is a hard block of 463.212 x 94.230 um in ASAP7, one flat level with 14 SRAM macros
that runs at 1.0 GHz. The accelerator carries sixteen copies, one for each sampling cluster,
and each copy sits in a strip between its sampler to the north and its feature loader to the
south. This guide tells you how to place and connect a copy, what it needs from the chip, and
what the hand-off views hold. What the ports and registers do is specified in the Bacolod-SRU
interface document, and the design itself in the Bacolod-SRU specification.

This guide describes release 1.2, commit 58c764a, which is signed off. Its figures come from
the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the release
commit with an empty build folder: the flow from the RTL to the routed database of release
1.1, the functional ECO of release 1.2 on that database, the whole sign-off run with the
release bars (SIGNOFF PASS), the project's own checks (``make checks clock-report``) and
``make views check-views``, recorded in ``release-1.2`` under ``runs/``.

What changed in release 1.2
---------------------------

Release 1.2 adds a freeze of the seven ``PERF`` counters, so that software can read a
consistent set while traffic runs. It is a functional ECO on the routed database of release
1.1: the outline, pins, macros, grid, clock tree and every cell of release 1.1 keep their
places, 110 cells were added and 50 that drove nothing were removed (record
``functional-eco``). For software:

- ``PERF_CTRL`` (0x03C) is now read and write. Bit 1, ``FREEZE``, holds the counters while it
  is 1. Bit 0, ``CLEAR``, keeps its meaning and reads 0.
- ``STATUS`` bit 5, ``PERF_FROZEN``, is 1 once every ``PERF`` value that a read can return was
  taken with the counters stopped.
- ``ID`` reads 0x53520002 (0x53520001 in releases 1.0 and 1.1).

To read a consistent set, write ``PERF_CTRL`` = 0x2, poll ``STATUS`` until bit 5 is 1 (at most 32
``pclk`` cycles), read the seven counters, and write ``PERF_CTRL`` = 0x0. Write 0x3 to clear and
freeze in one write. Do not assert ``rst_n`` alone while software reads frozen counters. The
interface document (section Counter freeze) gives the rules in full, with what each reset does
to the freeze.

Nothing changed at the pins: ports, pin shapes and places, clocks, memories and the test
access are those of release 1.1, and so is every port budget. The hand-off views were written
again from the patched layout. Their timing at the ports differs from release 1.1's only as the
release record shows.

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
west edge for the north and south pins and from the south edge for the west pins.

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
     - 89.3 to 415.7
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``m_node_*``
     - south
     - M5 and M7
     - 161.6 to 232.2
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``m_csr_*``
     - south
     - M5 and M7
     - 253.6 to 326.3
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
     - 4.2 to 7.7
     - ``tck``
     - 16 ns
     - 16 ns
   * - ``scan_in``, ``scan_out``
     - west
     - M6
     - 2.1 to 14.4
     - ``clk``, chain 7 ``pclk``
     - 30% of the period
     - 30% of the period
   * - ``clk``, ``pclk``, ``tck``, ``rst_n``, ``preset_n``, ``trst_n``, ``scan_en``, ``scan_mode``
     - west
     - M6
     - 5.4 to 68.5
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
     - 505.6 ps
     - 469.1 to 542.1 ps
     - 310.3 ps
     - 289.3 to 331.3 ps
   * - ``pclk``
     - 10 ns
     - 148.7 ps
     - 137.3 to 160.1 ps
     - 85.4 ps
     - 79.7 to 91.2 ps
   * - ``tck``
     - 40 ns
     - 138.7 ps
     - 128.4 to 149.1 ps
     - 83.4 ps
     - 77.7 to 89.1 ps

The mean is taken over every register that the clock reaches, without the SRAMs and clock
gates, in the functional mode. The port budgets count from the register nearest that mean,
whose early and late arrival (with the 5% derate) are the reference columns. The ``clk``
registers lie between 448 and 572 ps at SS and between 274 and 354 ps at FF, the eight slice
taps within 14.9 ps of each other, and the registers on port paths within 39.8 ps of the mean
(``make clock-report`` in the release run, with the router's own extraction). The tree is
built of LVT buffers to a leaf slew of 48 ps at SS; the clock-pin slew is at most 32.0 ps at
TT against the 60 ps allowed. Sign-off uses
30 ps of setup and 8 ps of hold uncertainty on every clock, with 5% on-chip variation and 10%
on the SRAMs' own delays.

Input hold
~~~~~~~~~~

The timing models give every timed input a hold arc against the rising edge of its clock at
the block's clock pin (``hold_rising`` in ``sru_slow.lib`` and ``sru_fast.lib``). The table
takes the latest arc of each group of inputs and subtracts the mean clock arrival given under
Clocks. A negative figure is the time by which the input may change before that mean arrival.
``make input-hold`` prints the table from the views in ``build/final``, and ``VIEW_DIR`` names
another folder of views.

.. list-table:: Hold beyond the mean clock arrival, from the hold arcs of the release 1.2 models
   :header-rows: 1
   :widths: 40 12 24 24

   * - Inputs
     - Clock
     - SS (ps)
     - FF (ps)
   * - ``s_edge_tdata``
     - ``clk``
     - -66.2
     - -43.3
   * - ``s_edge_tkeep``
     - ``clk``
     - -123.7
     - -61.1
   * - ``s_edge_tvalid``
     - ``clk``
     - -119.2
     - -69.1
   * - ``s_edge_tlast``
     - ``clk``
     - -250.3
     - -116.0
   * - ``m_node_tready``
     - ``clk``
     - -135.0
     - -73.0
   * - ``m_csr_tready``
     - ``clk``
     - -136.4
     - -66.7
   * - ``apb_paddr``
     - ``pclk``
     - -133.8
     - -64.6
   * - ``apb_pwdata``
     - ``pclk``
     - -93.6
     - -45.7
   * - ``apb_psel``
     - ``pclk``
     - -103.2
     - -46.4
   * - ``apb_penable``
     - ``pclk``
     - -190.6
     - -93.0
   * - ``apb_pwrite``
     - ``pclk``
     - -172.4
     - -80.6
   * - ``tms``
     - ``tck``
     - -204.1
     - -96.6
   * - ``tdi``
     - ``tck``
     - -203.1
     - -91.9

The arcs are nominal. They hold neither the 5% on-chip variation nor the 8 ps hold
uncertainty of sign-off, and they were written with sharp edges on every pin. The final
netlist was timed with its parasitics under the functional constraints without the port
drivers, as in the session that writes the models (on the layout of release 1.1, whose input
paths on ``clk`` the ECO of release 1.2 left as they were; the arcs above are the same in both).
At the worst input, ``s_edge_tdata[97]`` into lane 3, variation and uncertainty make the hold
39.5 ps later than its arc at SS and 27.0 ps later at FF. The means under Clocks were measured with a BUFx2 driving the clock pin,
and with a sharp edge on ``clk`` the registers are clocked 13.9 ps earlier at SS and 6.5 ps
earlier at FF. With all of this taken in, every input that is held until the mean arrival
meets hold by at least 12.8 ps at SS and 9.7 ps at FF. Keep to that rule, because the arcs
alone leave out the block's own variation.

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
       progress is lost and its streams stop at the next edge, and a BIST run is aborted. After
       it rises the core clears its tables (256 cycles) and reloads the configuration, and
       ``s_edge_tready`` rises at most 300 ``clk`` cycles plus 8 ``pclk`` cycles later, with
       ``pclk`` running.
   * - ``preset_n``
     - 4 ``pclk`` cycles
     - Returns the APB registers to their reset values and sends them to the core when it
       rises. A chunk in progress keeps the values it started with. ``apb_pready`` is low while
       it is low and for two ``pclk`` edges after it rises.
   * - ``trst_n``
     - the cell's pulse width
     - Resets the TAP to Test-Logic-Reset, which selects IDCODE, and clears the BIST run
       request, which aborts a run.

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
   a 1 into the request. Any chunk that has started finishes first, and no new one starts.
2. Wait for the run. The march takes 20,480 ``clk`` cycles (10 operations on each of 2,048
   addresses), and with the settle windows on both sides (1,023 cycles each) and the sweep that
   clears the tables afterwards a run on an idle core takes about 22,900 cycles, 23 us at
   1 GHz. The RTL testbench passed a run in 29.0 us from the request, polling every 2 us
   (release run).
3. Load MBIST_STATUS and capture its 18 bits until done is 1 and busy is 0. Pass is 1 when no
   fail flag is set. Flag 4+i is hash bank i (0 to 7), flag 12 the staging memory, flag 13 the
   CSR memory and flags 14 to 17 the degree banks 0 to 3.
4. Shift a 0 into MBIST_CTRL. A new run needs the request cleared and set again.

Clearing the request during a run aborts it, and ``trst_n`` or ``rst_n`` does the same. The
block then clears its memories and reports done with aborted set. The status also shows in the
APB ``STATUS`` register (BIST_BUSY). The final netlist passes BIST in the gate-level runs of
the release run.

Scan
----

The block has eight chains, stitched by location, which hold 17,887 of its 17,987 flops. The
ten flops that release 1.2 added are on the chains, each ahead of the nearest scan flop of its
clock: four on chain 2 and six on chain 7.

.. list-table:: Chains of release 1.2 (``make check-scan``)
   :header-rows: 1
   :widths: 16 26 14 14

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0, 1, 3, 4, 5
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 2,501 each
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk``
     - 2,505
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
cycle. Shift is closed at 10 ns in the ``shift`` mode. ``scan_en`` reaches its 17,887 flops
through a buffer tree of three levels. In normal operation both pins must stay at 0, since the
functional constraints hold them there.

The other 100 flops are plain ``DFFHQNx1`` and ``DFFASRHQNx1`` cells, which the scan stage
leaves off the chains (its figure ``unscanned_flops``). Flops on ``tck`` stay with the TAP. A
synchronizer's first stage samples a signal of another clock domain, whose value at capture the
test cannot predict. The kit has no scan flop with an asynchronous set or reset.

.. list-table:: Flops off the chains (final netlists of releases 1.0 to 1.2)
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
     - The five synchronizers of ``u_config_link`` and ``u_mbist.u_request_sync``
     - 6
     - First stage of a synchronizer
   * - Reset synchronizers
     - ``u_reset_core`` and ``u_reset_apb``, both stages
     - 4
     - Set asynchronously by ``rst_n`` or ``preset_n``

The 58 flops of the TAP and the reset synchronizers are the ``DFFASRHQNx1`` cells, and the 42
synchronizer flops are the ``DFFHQNx1`` cells. The scan test therefore does not reach the
following:

- The TAP's state machine, its instruction and data registers, the run request and the
  ``tdo`` flop, with the logic that only feeds them.
- The BIST status path from the status flops on ``clk`` through both synchronizer stages to
  the TAP's data register.
- The first stages of the six synchronizers on ``clk`` and ``pclk``, the logic in front of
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

.. list-table:: Power on the power-virus window at TT (release run of release 1.1, estimates)
   :header-rows: 1
   :widths: 56 22 22

   * - Part
     - One copy
     - Sixteen copies
   * - Standard cells (clock network 7.5 mW, registers 9.0 mW, combinational 7.4 mW)
     - 23.9 mW
     - 0.38 W
   * - SRAMs at their stated full-rate figures
     - 56.0 mW
     - 0.90 W
   * - Power of the block (the two lines above)
     - 79.9 mW
     - 1.28 W
   * - SRAM Liberty views (22.9 mW in the hash banks, 22.1 mW in the degree banks, 5.6 mW in
       the staging and CSR memories)
     - 50.6 mW
     - 0.81 W
   * - Sign-off figure (all of the above)
     - 130.5 mW
     - 2.09 W

The SRAM models carry no power that the block can rely on, so the power of a copy is that of
its standard cells and the stated figures of its 14 SRAMs (4 mW for each hash bank, 6 mW for the
staging and the CSR memory each, 3 mW for each degree bank), 79.9 mW. Budget your supply for
that figure. Sign-off's power analysis also counts the internal and leakage power that the
kit's Liberty views of the SRAMs hold, and adds the stated figures on top, so its figure of
130.5 mW counts the SRAMs twice. The IR analysis below runs at the sign-off figure, which makes
its drop conservative by the Liberty part of 50.6 mW. The drop at 79.9 mW was not analysed.
Release 1.0 drew 27.1 mW in its standard cells, 83.1 mW a copy under the same rule and 133.7
mW at the sign-off figure; ``runs/power-breakdown-1.0.txt`` and ``runs/power-breakdown-1.1.txt``
give the parts by kind of cell.

.. list-table:: Static drop at the sign-off figure (release run)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Static drop on VDD and VSS at 130.5 mW
     - 1.77% and 1.96% of 0.7 V, estimate
   * - Static drop on VDD and VSS at 1.25 times that power
     - 2.22% and 2.45%, scaled from the line above, estimate

The drop was brought under the limit at its cause, the supply of the degree banks in the
middle of the memory row: wider M8 and M9 meshes carry the current from the bumps, and M7
straps of their own cover the degree banks. The maps below show the drop before that work (the
grid of commit 0caabf6, 3.18% on VDD and 3.15% on VSS at 1x, records ``power-virus-window`` and
``ir-hot-spot``) and in release 1.0 (the whole run of commit aaa1cee, record
``placement-repair``), under the same power-virus window. All four maps share one scale from 0
to 24 mV with the 2.4% limit of 16.8 mV marked, draw the rail's bumps as white squares and mark
the worst point with a magenta cross. They are estimates, as every IR figure here.

.. image:: figures/ir_vdd_before.png
   :width: 100%

.. image:: figures/ir_vdd_after.png
   :width: 100%

.. image:: figures/ir_vss_before.png
   :width: 100%

.. image:: figures/ir_vss_after.png
   :width: 100%

SLVT cells make up 2.2% of the final cells, against at most 25%, which keeps the leakage of
sixteen copies down (``make check-vt-layout`` in the release run): the ECO takes every cell
with setup slack to spare to a higher threshold. The standard cells of a copy leak 0.050 mW,
0.8 mW for sixteen (release 1.0: 0.264 mW). The sign-off figure holds 1.855 mW of leakage,
1.805 mW of it in the SRAM Liberty views.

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
   * - ``sru_slow.lib``, ``sru_fast.lib``
     - Timing models at SS and FF in the functional mode, each written in a session with only
       its own corner loaded and without the port drivers
   * - ``sru_slow.spef``, ``sru_fast.spef``
     - Parasitics. The kit has one set of extraction rules, so both files hold the same values.
   * - ``sru_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``, ``mbist``) at each corner (``slow``,
       ``fast``)

Each constraints file reads alone in any timer. It sources nothing, and its port delays and
case settings are plain numbers. A port delay counts from the clock edge at the clock port and
holds the budget plus the arrival of the reference register at that corner, so there is one
file for each corner. The head of each file names the register and its arrival. Where the 1 ns
bound from a reset pin reaches an output (``rst_n`` to ``s_edge_tready``), the file adds a
bound for that path alone, shortened by the same arrival, because the bound ignores clock
latency.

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
under the original constraints. ``make check-views-fault`` repeats the read-back on a damaged
copy, whose fast functional constraints are the slow corner's and whose abstract lacks
``scan_out[7]``, and passes only when both faults are refused.

.. list-table:: Read-back against sign-off, worst slack in ps (release run of release 1.2)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func
     - SS
     - +36.6
     - +36.6
     - +29.6
     - +29.6
   * - func
     - FF
     - +253.2
     - +253.2
     - +8.8
     - +8.8
   * - shift
     - SS
     - +62.1
     - +62.1
     - +30.3
     - +29.6
   * - shift
     - FF
     - +408.5
     - +408.5
     - +9.5
     - +8.8
   * - mbist
     - SS
     - +36.6
     - +36.6
     - +30.3
     - +29.6
   * - mbist
     - FF
     - +253.4
     - +253.2
     - +8.7
     - +8.8

What was not checked
--------------------

- The SRAMs have typical timing views only, derated by 10% at both corners, and their power is
  the stated full-rate figure, so every power and IR figure is an estimate. The GDS holds no
  layout of them.
- The IR figures are static and hold only at the bump phase above.
- The timing models cover the functional mode alone. Scan capture is not a signed-off mode,
  and shift is timed only at 10 ns.
- The DRC deck of the kit ran on a sample of the windows of the die in each whole run.
- The functional ECO of release 1.2 was judged by the whole sign-off run and the project's
  checks on the patched layout. No bench run aims a ``CLEAR`` at the cycle in which a
  counter's low half wraps; a property proof on the counters (``make check-perf-clear``)
  covers that cycle instead.
- The timing models were written without the port drivers: that session reads hold slack of
  -9.8 ps at SS and -4.7 ps at FF against the constraints' minimum input delay (-8.9 and
  -4.7 ps in release 1.1). Section Input hold gives what each input needs.
- Two of the 30 mutants drawn over all modules and three of the 20 in control logic survive the
  testbench (release run), within the bars of 85% and 70%.
