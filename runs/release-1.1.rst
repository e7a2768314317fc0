Release 1.1
===========

Release 1.1 is commit 1a31af4. Its layout is the one built from commit 080a864 and signed off
in record ``power-recovery``; commit 1a31af4 adds that record and ``runs/signoff.csv`` and
changes no input of any flow stage. Release 1.0 (commit 76061a4, layout of aaa1cee) can still
be built from its own commit. Before the release the locked files were copied again from
their source; the copy changed nothing.

The release run
---------------

The release ran in a fresh clone of the repository beside its own build folder, a link to an
empty folder outside the checkout, with the thread count of the flow left at its default of 8.

1. At a69587c, ``make gds`` built everything from the RTL into the empty folder.
2. The clone followed the flow's last two changes: at 3a5d305 and at 080a864 ``make gds``
   rebuilt the stages from the clock tree on, since their inputs had changed; synthesis to
   placement had the same inputs and stood. The DEF and the final netlist came out byte for
   byte equal to those of the build behind the whole run of record ``power-recovery``
   (sha256 of the netlist ``5714403f...``, of the DEF ``b102eac6...``).
3. ``make views NUM_THREADS=3`` wrote the hand-off views at 080a864.
4. At 1a31af4, ``make gds`` found every stage up to date, and ``make signoff
   SIGNOFF_FLAGS=--release NUM_THREADS=12`` ran the sign-off command with the release bars,
   the project's own checks and the read-back of the views.

Verdict
-------

The sign-off run of step 4, with the release bars, in 62 minutes on 12 cores::

    PASS  slack        63 of 63 items passed
    PASS  clocks       33 of 33 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing stands in ``signoff/pending``. The record check passed its 23 items against
``runs/signoff.csv`` and found each within its tolerance; every figure below equals the one of
the whole run of record ``power-recovery`` on the same layout.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.0
     - Bar
   * - Standard-cell power on the virus window (``power_mw - macro_power_mw``, estimate)
     - 23.92 mW
     - 27.09 mW
     - 24.4 mW
   * - Leakage at TT, of it in standard cells (estimate)
     - 1.855 mW, 0.050 mW
     - 2.068 mW, 0.264 mW
     - 1.99 mW
   * - Power of one copy, SRAMs at the stated figures alone (estimate)
     - 79.9 mW (1.28 W for sixteen)
     - 83.1 mW (1.33 W)
     -
   * - Sign-off power figure (``power_mw``, estimate)
     - 130.55 mW
     - 133.72 mW
     -
   * - Setup slack at SS, ``func`` / ``mbist`` / ``shift``
     - +36.7 / +36.7 / +63.4 ps
     - +51.1 / +94.7 / +228.2 ps
     - 0; 20 ps in ``func`` and ``mbist``
   * - Hold slack, worst (FF)
     - +8.8 ps
     - +8.8 ps
     - 0
   * - Port registers from the mean clock arrival at SS
     - 39.2 ps
     - 39.2 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 32.0 ps
     - 27.8 ps
     - 60 ps
   * - Static drop, VDD / VSS, at the sign-off power (estimate)
     - 1.773% / 1.960%
     - 1.787% / 1.974%
     - 2.4%
   * - The same at 1.25 times that power, scaled (estimate)
     - 2.22% / 2.45%
     - 2.23% / 2.47%
     - 3%
   * - SLVT share of the final cells (``make check-vt-layout``)
     - 2.2%
     - 9.6%
     - 25%
   * - Allocator round trip at the final stage
     - 139.0 ps
     - 147.9 ps
     - 100 ps
   * - Mutants caught, all / control
     - 28 of 30, 17 of 20
     - the same
     - 85% / 70%
   * - Line and branch coverage
     - 97.6% / 96.5%
     - the same
     - 90%
   * - Die area
     - 43,648 um2
     - 43,648 um2
     - at most 43,650 um2
   * - Standard-cell area, placed cells
     - 11,310 um2, 63,708
     - 11,481 um2, 63,914
     -

``make power-breakdown`` on this layout's whole run (``runs/power-breakdown-1.1.txt``) gives
the clock tree buffers 7.01 mW against 9.37 mW, the registers 9.01 mW against 9.37 mW and
the hold cells 0.42 mW (4,840 cells) against 0.67 mW (5,853 cells).

Worst paths
-----------

The worst setup path of ``func`` at SS, the same in ``mbist``; it carries no hold cell::

    Startpoint: u_lookup.u_lanes.u_edge_input.beat_present[0]$_SDFFE_PP0P_
    Endpoint: u_lookup.u_lanes.lane[5].u_lane.free_pick[7]$_SDFF_PP0_
    0.5414 ^ ...beat_present[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    1.3461   data arrival time
    1.4218 ^ ...lane[5].u_lane.free_pick[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    1.3828   data required time
    0.0367   slack (MET)

The worst setup path of ``shift`` at SS is the 1 ns bound from ``rst_n``::

    Startpoint: rst_n (input port)
    Endpoint: u_lookup.u_lanes.lane[4].u_lane.rsp_hold_valid$_SDFF_PP0_
    0.9086   data arrival time
    0.9720   data required time (max_delay 1.0 less library setup 0.028)
    0.0634   slack (MET)

The worst hold path at FF, the same in every mode, runs from an edge-stream input behind the
port buffer and three hold cells that the branch repair put on that input's own branch::

    Startpoint: s_edge_tdata[24] (input port clocked by clk)
    Endpoint: u_lookup.u_lanes.lane[0].u_lane.stage0_key[24]$_DFF_P_
    0.2893   input external delay, from the register nearest the mean arrival
    0.3554   data arrival time
    0.3328 ^ ...lane[0].u_lane.stage0_key[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.3466   data required time
    0.0088   slack (MET)

Project checks
--------------

``make signoff`` went on with ``make checks clock-report CLOCK_REPORT_STAGE=eco`` and then
``make views check-views check-views-fault`` (views up to date). Every check passed::

    check_floorplan: all passed
    scan_shift: PASS scan_chains_passed 8 of 8, 17877 flops
    scan_shift: PASS the simulation caught the broken chain 0 (scan_chains_passed 7 of 8)
    reset_x: PASS unknown_control_outputs 0 (seeds 1 2 3)
    reset_x: PASS the check refused the copy without the reset of m_csr_tvalid
    vt_share: PASS slvt_pct 2.2 (limit 25), lvt_pct 7.3, rvt_pct 90.5
    PASS: allocator slack at final 139.0 ps, at least 100 ps
    [clock] pass slow: slice taps 288.2 to 303.1 ps, spread 14.9 ps (limit 20.0)
    [clock] pass slow: 621 port registers 464.3 to 540.7 ps, furthest 39.8 ps from the mean (limit 50.0)
    [clock] PASS

``make check-allocator-placed`` was not part of it; the placement is that of release 1.0,
where it read 135.6 ps.

Views
-----

``make views`` wrote these into ``build/final`` of the clone. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - File
     - Bytes
     - sha256
   * - ``sru.gds``
     - 98,646,814
     - ``63410d3df4eab528687218baa22f88af9d30bcd13aad99a55c453d82521a3601``
   * - ``sru.lef``
     - 140,050
     - ``fc0bce72e0ffd1bc1b17b360e94ec25160212544f0df424b4f5d07b92a67242b``
   * - ``sru.v``
     - 9,192,540
     - ``5714403fa53754ce68b2331d16ff1cc9e4b7202b3ee6da1df5a7712542e6effd``
   * - ``sru.def``
     - 87,681,759
     - ``b102eac62b67e0de30d86cb5dc74d8156e57c691b5d1dfc176fa5aca43a2658a``
   * - ``sru_slow.lib``
     - 647,174
     - ``85c30e775d3385fceb8f673facc777e92f539f26573c4192f674b46290bab4a2``
   * - ``sru_fast.lib``
     - 645,330
     - ``6852f4c101cfa65e2eea2b254a45eefe9c838e629b7dc9794a34f5557aa994a7``
   * - ``sru_slow.spef``
     - 120,818,440
     - ``d59a4b6342ff466e5cb1d697e807d3aef7b9792c7f5ba77caa1bae5aa262ef96``
   * - ``sru_fast.spef``
     - 120,818,440
     - ``86193eef96b6b02f8bb53ffe3b7f9881ae3c979133bd80728084b49f453b0847``
   * - ``sru_func_slow.sdc``
     - 251,844
     - ``9465182214308d34edeb16087ab4619093abb36e1d43d73698e84624c2decd6a``
   * - ``sru_func_fast.sdc``
     - 251,762
     - ``633409a7a804d5d0b59da7176841e8c0e170eb79510b615648f0487dcf47cbb4``
   * - ``sru_shift_slow.sdc``
     - 251,778
     - ``d7faef35f18222cdfc1baedf4d203541915dc59ab15976b90ac40f7cf696e9f0``
   * - ``sru_shift_fast.sdc``
     - 251,698
     - ``804e3ce0332bd398e28b7d93c533d6ee3baf18458eb7989e3ac2fee3e3adb591``
   * - ``sru_mbist_slow.sdc``
     - 251,810
     - ``aefc0010dc0838dfbb39afc5733dab4773b22ba0d6598b9f009d2f85f617b262``
   * - ``sru_mbist_fast.sdc``
     - 251,773
     - ``08b7d5fd6759995363f7acfc7e777b6ca671e88bc100452236f30d75cbd9ba1d``

The netlist holds the scan chains, the clock tree and the tie cells, without fill, decap and
tap cells; the DEF and the GDS hold them all. The GDS holds the SRAMs as empty cells. The LEF
equals release 1.0's, since the outline, pins and blockages are unchanged.

Read-back of the views
----------------------

``make check-views`` read every view back in fresh sessions against the release run's
report::

    [views] sign-off report build/signoff/sru/report.json (PASS) judged this DEF
    [views] pass LEF: 839 pins match the netlist's ports
    [views] pass GDS cell sru, 463.212 x 94.23 um, labels on all 839 ports
    [views] pass func slow setup +36.7 ps, sign-off +36.7 ps, off -0.0 ps (limit 10)
    [views] pass func fast hold +8.8 ps, sign-off +8.8 ps, off +0.0 ps (limit 10)
    [views] pass shift fast hold +9.5 ps, sign-off +8.8 ps, off +0.7 ps (limit 10)
    [views] pass mbist fast setup +253.5 ps, sign-off +253.2 ps, off +0.2 ps (limit 10)
    [views] PASS

All twelve mode and corner figures passed, the largest offset 0.7 ps. ``make
check-views-fault`` refused the damaged copy (the slow functional constraints under the fast
name, and an abstract without ``scan_out[7]``)::

    PASS: the read-back refused both damaged views

What was not run
----------------

- No ``signoff run --release`` ran in the main checkout; the release bars were applied once,
  in the clone, by ``make signoff``. A first attempt to write the record and apply the release
  bars in one run was refused by the command (``SIGNOFF ERROR: CI and releases compare figures
  with the record; write it in a run of your own``).
- The DRC deck ran on 94 of the die's 470 windows, as in every whole run.
- Power and IR drop rest on the SRAMs' stated figures and typical-only views, and are
  estimates. The drop at 79.9 mW, the power of a copy under the specification's rule, was not
  analysed.
- The views are timed at SS and FF only and read back in OpenROAD's timer only.
