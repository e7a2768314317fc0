Functional ECO of release 1.2: the counter freeze
=================================================

Release 1.2 adds ``PERF_CTRL.FREEZE`` and ``STATUS.PERF_FROZEN`` (interface document, section
Counter freeze) as a change to a block whose layout is frozen. The RTL and flow of release 1.1
stay as they are, and the change is a patch (``eco/rtl.patch``) that make applies to a copy of
the RTL. The patch adds ten registers to ``u_apb`` and ``u_config_link``: ``FREEZE`` and its copy
in the transfer register on ``pclk``, the three bits of the wait for a fresh snapshot and the
copied mark on ``pclk``, and the core's copy, two settle stages and the snapshot's mark on
``clk``. No port, clock or memory changes.

The start
---------

``make`` rebuilds the routed database of release 1.1 from the RTL with the flow of commit
1a31af4, unchanged, at 8 threads. Its timing ECO writes the DEF and netlist into
``build/release-1.1``, and the patch stage starts only when both match the sha256 of the
release record (``eco/release-1.1.sha256``: ``5714403f...`` for the netlist, ``b102eac6...``
for the DEF). The patched RTL is synthesized in full with the settings of release 1.1
(49,427 cells, 17,987 registers against 49,349 and 17,977), and ``make equiv-eco`` proves that
netlist equal to the patched RTL. It is the sign-off's ``files.synth``.

The patch
---------

``eco/functional_eco.tcl`` is one stage on the routed database (``make functional-eco``). It
finds every object by query and prints its progress as ``[stage]`` and ``[eco]`` lines.

1. ``eco/cone_diff.py`` compares the release 1.1 netlist with the new one at every register
   input and output port, scan pins and scan outputs aside. Random simulation with 4,096
   words (a quarter of the bits each at one in two, one in two, seven in eight and one in
   eight) found 44 changed inputs. z3 then proved the other 39,403 inputs equal, and found two
   more that simulation had missed, ``config_pending`` and ``read_data[5]``: both differ only
   for an APB write or read of one address. The 46 are the data and clock pins of the ten new
   registers and 26 inputs of existing ones (22 counter increments, three read data bits and
   the configuration transfer's pending flag). For each of the 46 changed inputs the script walks
   the new cone back until it meets a signal that the old logic already has, and z3 proves
   each such signal equal. Six signals that simulation took for equal were refused by the
   proof, and their logic was built anew. The plan has 85 gates and 10 registers.
2. The stage creates the registers as scan flops and the gates under the prefix ``eco12_``,
   connects them, reconnects the 26 changed inputs of existing registers, and removes the 50
   gates and buffers that then drive nothing.
3. Where the old logic holds a signal on several nets, such as the buffered copies of the core
   reset, each new pin takes the copy nearest to its cell (17 of 33 pins moved). The first
   attempt took the first copy, the reset tree's root: the extra load cost the path from
   ``rst_n`` through that tree 43 ps at SS, and the worst setup of the layout fell from +29.7
   to -13.3 ps by the stage's own extraction.
4. An input of a new gate whose driver lies more than 40 um away gets a BUFx4 at the driver
   (14 buffers). The new counter gates sit beside the configuration link, while the lanes' and
   banks' event registers that they read lie along the strip; the old logic had buffered
   those wires, and its buffers went with it. Without them the sign-off run read 600 ps of
   slew at SS on seven pins, against 320 ps allowed. A trial that let ``repair_design`` buffer
   the changed nets instead moved 217 locked cells and lost 79 ps of setup, and was dropped.
5. Each new register takes the clock leaf net of the nearest register of its own clock (a
   buffer of the ``clk`` or ``pclk`` tree, or behind the snapshot's clock gate), 0.4 to 3.7 um
   away, and goes into the scan chain of the nearest scan flop of its clock, ahead of it.
6. Hold is repaired on the changed inputs and the new scan paths only, with the repair of
   record ``hold-repair-paths``: one end was under the 10 ps margin, and one BUFx2 lifted it
   from 1.7 to 11.8 ps. No setup repair was needed (worst +128.8 ps on those ends). The timer
   keeps the extracted parasitics of unchanged nets and estimates the changed ones.
7. Fill and decap cells within 4 um and one and a half rows of each new cell are taken out
   (1,167), the new cells are legalized with every other cell locked (at most 3.7 um from
   their place), and the gaps are filled again (1,220 cells under the prefix
   ``ECO12_FILLER_``).
8. The 232 nets with a changed pin lose their wires and are routed again incrementally; the
   router ends with no violation.

.. list-table:: Stage figures (``build/flow/logs/functional_eco.log``)
   :header-rows: 1
   :widths: 40 20

   * - Figure
     - Value
   * - ``cells_added``
     - 110 (85 gates, 10 registers, 14 input buffers, 1 hold cell)
   * - ``cells_removed``
     - 50
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 232
   * - Fill and decap cells out, in
     - 1,167, 1,220
   * - Worst setup, hold of the patched ends
     - +117.2 ps, +11.5 ps
   * - Worst setup at SS, hold at FF, whole layout
     - +29.7 ps, +10.4 ps (as before the patch)

The new flops are all on the chains: ``make check-scan`` shifts 8 of 8 chains with 17,887
flops, four more on chain 2 (now 2,505) and six more on chain 7 (now 378).

The worst setup path through a patched cell at SS, by the stage's extraction, is a reset
input path under the 1 ns bound of the constraints::

    Startpoint: preset_n (input port)
    Endpoint: u_config_link.freeze_wait[0]$_DFFE_PP_
     ...
     112.4  446.5 ^ rebuffer7792/Y (BUFx2_ASAP7_75t_R)
      78.5  525.0 ^ eco12__075435_/Y (AND2x2_ASAP7_75t_R)
     ...
      76.0  854.7 ^ eco12__075448_/Y (AO331x1_ASAP7_75t_R)
       0.4  855.1 ^ u_config_link.freeze_wait[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     1000.0 1000.0   max_delay
            117.2   slack (MET)

.. figure:: ../doc/figures/sru_eco_patch_small.png

   The patched cells (red) lie in the south band of the west end, beside the configuration
   link (``make eco-picture``).

Sign-off
--------

The whole run of the sign-off command with ``--record`` on the patched layout (stage inputs of
commit b1f57c3; 86 minutes at 12 threads) ended as below. The hand-off views written after it
failed their read-back: four gates that the patch took from inside a synchronizer module of
the new netlist kept the slash of that hierarchy in their flat names (such as
``eco12_u_config_link.u_snapshot_ack_sync/_06_``), and the SPEF readers took their nets for
hierarchical ones. Commit 6975122 writes those names with an underscore and changes nothing
else in the patch; the release run of record ``release-1.2`` judged that layout. ::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS sru: 30 passed; not applicable: antenna, rebuilt, levels, record

The record was taken again at commit 58c764a, on the layout of 6975122 with the testbench that
prints the two freeze times as notes (``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=14``, 39 minutes): SIGNOFF PASS, 30 passed, with the same figures as above.
``runs/signoff.csv`` holds that run.

``frozen`` counts 110 cells added, 50 removed, none resized or moved, and 314 nets with
other wires (the stage counts 232 nets whose pins changed; the check also counts nets whose
wires the router moved beside them). Its except list names the 50 removed cells and the ten
new sinks of the clock tree. ``crossings`` takes ``xfer_freeze`` to ``cfg_freeze`` and
``snap_frozen`` to ``status_frozen`` under the two handshakes, as listed in
``signoff/sru.toml``.

.. list-table:: Release 1.2 against release 1.1 (whole runs, estimates where marked)
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Release 1.2
     - Release 1.1
     - Bar
   * - Cells placed (sign-off), standard-cell area
     - 63,768, 11,318 um2
     - 63,708, 11,310 um2
     -
   * - Synthesized cells, registers
     - 49,413, 17,987
     - 49,335, 17,977
     -
   * - Cells by kind after the ECO: synthesized, setup repair, hold (scan, macro, data), other
     - 48,264, 5,633, 261 / 687 / 3,893, 473
     - 48,303, 5,644, 260 / 687 / 3,893, 364
     -
   * - Setup at SS, ``func`` / ``mbist`` / ``shift``
     - +36.6 / +36.6 / +62.1 ps
     - +36.7 / +36.7 / +63.4 ps
     - +20 ps
   * - Hold at FF
     - +8.8 ps
     - +8.8 ps
     - 0
   * - Allocator round trip at the final stage (``make check-allocator``)
     - 139.0 ps
     - 139.0 ps
     - 100 ps
   * - Port registers from the mean arrival at SS, clock-pin slew at TT
     - 39.2 ps, 32.0 ps
     - 39.2 ps, 32.0 ps
     - 50 ps, 60 ps
   * - Standard-cell power on the virus window (estimate)
     - 23.93 mW
     - 23.92 mW
     - 24.4 mW
   * - Leakage at TT, of it in standard cells (estimate)
     - 1.855 mW, 0.0505 mW
     - 1.855 mW, 0.050 mW
     - 1.99 mW
   * - Static drop, VDD / VSS (estimate)
     - 1.77% / 1.96%
     - 1.773% / 1.960%
     - 2.4%
   * - SLVT share of the final cells
     - 2.2%
     - 2.2%
     - 25%
   * - Lookup throughput (bench)
     - 1.908 IDs a cycle
     - 1.908
     - 1.5
   * - Freeze: longest write to ``PERF_FROZEN`` (bench), back after ``rst_n``
     - 17 ``pclk`` cycles, 155 ns
     -
     - 32 cycles

``make checks clock-report CLOCK_REPORT_STAGE=functional_eco`` passed on the patched layout:
scan shift on 8 of 8 chains (17,887 flops), four-state reset, Vt share, floorplan, the
allocator, and the clock tree, whose slice taps lie within 14.9 ps at SS and port registers
within 39.7 ps of the mean. Skew within one built tree is at most 21.8 ps at SS and 14.5 ps
at FF, as in release 1.1, since the ECO keeps the tree.

Not checked
-----------

- Simulation and proof compare the two netlists' register inputs with the scan pins and scan
  outputs left out; the chains are checked by ``make check-scan``.
- The stage's own timing uses its extraction; the figures above that come from the sign-off
  run are marked as such.
