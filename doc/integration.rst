Bacolod-SRU integration notes
=============================

The accelerator carries sixteen copies of Bacolod-SRU, one per sampling cluster. This document
tells you what the chip must provide around each copy and what the hand-off views contain. The
ports and registers are described in the Bacolod-SRU interface document.

Placement in the chip
---------------------

The block is a 5:1 strip. The sampler lies to the north and the feature loader to the south.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - North
     - ``s_edge_*``, spread over the eight 50 um slices east of the west block, lane by lane
   * - South
     - ``m_node_*`` and ``m_csr_*``
   * - West
     - ``clk``, ``rst_n``, ``pclk``, ``preset_n``, APB, TAP and scan pins
   * - East
     - None

Signal pins and routing use M1 to M7. M8 and M9 carry only the block's power mesh, and the chip
connects to it from its bumps. Keep chip signals off M8 and M9 over the block.

Bump phase
~~~~~~~~~~

The chip's bump grid has a 50 um pitch. The block is placed so that two bump rows cross it at
25 um above and below its centre line, with bump centres every 50 um along each row starting
25 um from the west edge, alternating VDD and VSS along each row and between rows. The
block's IR analysis is fed at those bumps and nowhere else, so every copy must be placed with
this phase. A copy placed at another phase has its own drop and must be analysed again.

The static drop of the block is held to 2.4% at power-virus power, which is 3% at 1.25 times
that power. The chip's own drop from the package to the bumps adds to it, so the chip's IR
budget must leave the block its 3%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz
     - Enters on the west edge; the block's own tree balances the slices. 100 MHz in scan shift.
   * - ``pclk``
     - 100 MHz
     - Asynchronous to ``clk`` and ``tck``
   * - ``tck``
     - 25 MHz
     - Asynchronous; the sixteen TAPs share it on a daisy chain

The resets are asynchronous in assertion and are synchronized inside the block. Hold
``rst_n`` low for at least 4 ``clk`` cycles and ``preset_n`` for at least 4 ``pclk`` cycles.
``trst_n`` resets the TAP alone. The block accepts no edge until it has cleared its tables and
received its configuration, which takes at most 300 core cycles plus 8 ``pclk`` cycles after
``rst_n`` rises, with ``pclk`` running.

Port timing
-----------

The budgets count from the mean arrival of the block's clock at its registers.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Ports
     - Input delay
     - Output delay
     - Driver and load
   * - ``s_edge_*``
     - 400 ps
     - 400 ps
     - BUFx2, 4 fF
   * - ``m_node_*``, ``m_csr_*``
     - 500 ps
     - 500 ps
     - BUFx2, 4 fF
   * - ``apb_*``
     - 4.5 ns
     - 4.5 ns
     - BUFx2, 4 fF
   * - ``tms``, ``tdi``, ``tdo``
     - 16 ns
     - 16 ns
     - BUFx2, 4 fF

``tdo`` changes on the falling edge of ``tck``. ``s_edge_tready`` falls as soon as ``rst_n``
falls, and ``apb_pready`` as soon as ``preset_n`` falls, without a clock edge.

Test
----

In the TAP chain the block is one of sixteen; its instruction register is 8 bits wide and both
all zeros and all ones select BYPASS, so a disabled TAP loaded with all zeros passes data in one
bit. Memory BIST of the 14 SRAMs runs through the TAP instructions MBIST_CTRL and
MBIST_STATUS. Scan has eight chains, seven on ``clk`` and one on ``pclk``, shifted at up to
100 MHz with ``scan_mode`` and ``scan_en`` high. The TAP flops are not on a chain.

Hand-off views
--------------

``make views`` writes the views from the final routed database into ``build/final``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``sru.gds``
     - Layout, with the SRAMs as their abstracts
   * - ``sru.lef``
     - Abstract with pins and obstructions
   * - ``sru_slow.lib``, ``sru_fast.lib``
     - Timing models at SS and FF, each written alone
   * - ``sru.v``
     - Final netlist with scan
   * - ``sru_slow.spef``, ``sru_fast.spef``
     - Parasitics
   * - ``sru.sdc``
     - Functional constraints without drivers

The SRAM models carry no power, and their timing has only a typical view, so every power and IR
figure is an estimate built on 4 mW for each ``fakeram_256x64``, 6 mW for each
``fakeram7_2048x39`` and 3 mW for each ``fakeregfile_128x64`` at full rate.
