Release 1.0
===========

Release 1.0 is commit 76061a4. Its layout is the one built from commit aaa1cee, signed off in
record ``placement-repair``; the commits between them change records and documents only, and
no input of any flow stage.

The release run
---------------

The release ran in a fresh clone of the repository beside its own build folder, a link to an
empty folder outside the checkout, with the thread count of the flow left at its default of 8.

1. At aaa1cee, ``make gds`` rebuilt everything from the RTL in 10.5 minutes. The DEF and the
   final netlist came out byte for byte equal to those of the build behind the whole run of
   record ``placement-repair`` (sha256 of the netlist ``cf9b48d3...``).
2. ``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=12`` then ran the sign-off command with
   the release bars. It ended in 57 minutes with::

       PASS  faults       4 of 4 items passed, 55 s
       FAIL  record       21 of 22 items passed, 0 s
               fail setup_slack_ns: 0.051065, recorded as 0.029725 (within 0.02)
       SIGNOFF FAIL sru (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

   Every check of the design passed; the release compares the figures with
   ``runs/signoff.csv`` of its own commit, and aaa1cee still held those of the run of 953eec8,
   whose setup slack was 21 ps lower. The release commit must carry the figures of its own
   layout, so the release moved to 76061a4, which adds that record and nothing else.
3. The clone was moved to 76061a4. ``make gds`` there found every stage up to date (no stage's
   inputs changed), ``make views NUM_THREADS=3`` wrote the hand-off views, and ``make signoff
   SIGNOFF_FLAGS=--release NUM_THREADS=12`` ran the sign-off command with the release bars, the
   project's own checks and the read-back of the views.

So the build folder of the release started empty at aaa1cee, and the sign-off that releases it
ran at 76061a4 on that same build.

Verdict
-------

The sign-off run of step 3, with the release bars, in 66 minutes on 12 cores, beside the
views on three::

    PASS  slack        63 of 63 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing stands in ``signoff/pending``. The record check compared the 20 figures of
``runs/signoff.csv`` and found each within its tolerance.

Figures
-------

Every figure of the release run equals the one in the README and in ``runs/signoff.csv``
(whole run of record ``placement-repair``, the same layout), to the digits written there:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release run
     - README and ``runs/signoff.csv``
     - Bar
   * - Setup slack, worst (func, SS)
     - +51.065 ps
     - +51.1 ps, 0.051065 ns
     - 0
   * - Hold slack, worst (FF)
     - +8.844 ps
     - +8.8 ps, 0.008844 ns
     - 0
   * - Port registers from the mean clock arrival at SS
     - 39.2 ps
     - 39.2 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 27.8 ps
     - 27.8 ps (record)
     - 60 ps
   * - Static drop, VDD / VSS, at virus power (estimate)
     - 1.787% / 1.974%
     - 1.79% / 1.97%
     - 2.4%
   * - The same at 1.25 times that power, scaled (estimate)
     - 2.23% / 2.47%
     - 2.23% / 2.47%
     - 3%
   * - Power on the window over inserting lookup, sign-off figure (estimate)
     - 133.72 mW
     - 133.7 mW, 133.721
     -
   * - Mutants caught, all / control
     - 28 of 30, 17 of 20
     - 93.3%, 85.0%
     - 85% / 70%
   * - Line and branch coverage
     - 97.6% / 96.5%
     - 97.6% / 96.5%
     - 90%
   * - Die area
     - 43,648 um2
     - 43,648 um2
     - at most 43,650 um2
   * - Standard-cell area, placed cells
     - 11,481 um2, 63,914
     - 11,481 um2, 63,914 (runs table)
     -

The power figure counts the SRAMs twice. Of its 133.72 mW, 27.09 mW is drawn by the standard
cells, 50.63 mW by the kit's Liberty views of the SRAMs, and 56.0 mW is the stated full-rate
figures that sign-off adds to each SRAM instance (``build/signoff/sru/power/instances.tsv``,
with ``macro_power_mw`` 106.63 mW the sum of the last two). Under the specification's rule the
SRAMs draw the stated figures alone, and one copy draws 83.1 mW, 1.33 W for sixteen, against
133.7 mW and 2.14 W at the sign-off figure. The IR drop above is taken at the sign-off figure.

Project checks
--------------

``make signoff`` went on with ``make checks clock-report CLOCK_REPORT_STAGE=eco`` and then
``make views check-views check-views-fault`` (views up to date), 79 minutes in all with the
sign-off run. Every check passed, with the same figures as beside the run of record
``placement-repair``::

    check_floorplan: all passed
    scan_shift: PASS scan_chains_passed 8 of 8, 17877 flops
    scan_shift: PASS the simulation caught the broken chain 0 (scan_chains_passed 7 of 8)
    reset_x: PASS unknown_control_outputs 0 (seeds 1 2 3)
    reset_x: PASS the check refused the copy without the reset of m_csr_tvalid
    vt_share: PASS slvt_pct 9.6 (limit 25), lvt_pct 34.5, rvt_pct 55.9
    PASS: allocator slack at final 147.9 ps, at least 100 ps
    [clock] pass slow: slice taps 283.6 to 292.9 ps, spread 9.3 ps (limit 20.0)
    [clock] pass slow: 621 port registers 425.1 to 497.7 ps, furthest 38.1 ps from the mean (limit 50.0)
    [clock] PASS

``make check-allocator-placed`` was not part of it; it read 135.6 ps on this placement in record
``placement-repair``.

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
     - 98,109,910
     - ``325a1058f8224a3e76c99ec8e6018caf62038c18143ab6660ea13be51ddc11b7``
   * - ``sru.lef``
     - 140,050
     - ``fc0bce72e0ffd1bc1b17b360e94ec25160212544f0df424b4f5d07b92a67242b``
   * - ``sru.v``
     - 9,059,935
     - ``cf9b48d3532dcd64fa0af085eff17f1748c636dff71bec1b5891d3a62e5eb380``
   * - ``sru.def``
     - 87,138,823
     - ``8f73bd5e832a2abd9e51d2966705f44a8e63f4a3cf3f7811e3fa19d560220050``
   * - ``sru_slow.lib``
     - 647,474
     - ``2b94e2abc1c7e41607b7e886b857a792f064b1592490411d47539ef6649aac59``
   * - ``sru_fast.lib``
     - 645,760
     - ``a208efa9f0a5bbc1a3afbea37713dddc3c7514b6ec842e8e5dc9301d4dfde08a``
   * - ``sru_slow.spef``
     - 119,658,833
     - ``ea77082dc418142c4ab8474a5d840e9a57225db066b0102a8e467065df0f11f6``
   * - ``sru_fast.spef``
     - 119,658,833
     - ``93820cd48e4eb2adcb9b574c0fb2d7c485ad51cbf42a2e79e46d07b6e16b4714``
   * - ``sru_func_slow.sdc``
     - 251,413
     - ``7a14bc804fece9290c2cee2344ffc53422c14ef7edef0ce5c62e839a2ef49a49``
   * - ``sru_func_fast.sdc``
     - 251,733
     - ``5a105622b9e446775a02f9592e42d2d96540a621a1b4e67f411f173ddfbc45f6``
   * - ``sru_shift_slow.sdc``
     - 250,919
     - ``d764cbb71184bb74359969857ae7eec3c74ea6e1eac8e1819bb42cfc80a6d6bd``
   * - ``sru_shift_fast.sdc``
     - 251,696
     - ``6f7b1851a867839ccde9b85e92f5a99580cbfb0176530005ac4843e27a5e8025``
   * - ``sru_mbist_slow.sdc``
     - 251,403
     - ``11834f43097ff47bda233aefa43090e52ba5ad0c0f2cc0f06985ed5bc2b68acc``
   * - ``sru_mbist_fast.sdc``
     - 251,742
     - ``7093830ae50ff33f72322cb2c8f6595f037c3af595996bd43553639ae147203f``

The netlist holds the scan chains, the clock tree and the tie cells, without fill, decap and
tap cells; the DEF and the GDS hold them all. The GDS holds the SRAMs as empty cells. The two
SPEF files hold the same parasitics under their own corner names, since the kit has one set of
extraction rules.

Read-back of the views
----------------------

``make check-views`` read every view back in fresh sessions against the release run's
report::

    [views] sign-off report build/signoff/sru/report.json (PASS) judged this DEF
    [views] pass LEF: 839 pins match the netlist's ports
    [views] pass GDS cell sru, 463.212 x 94.23 um, labels on all 839 ports
    [views] pass func slow setup +51.1 ps, sign-off +51.1 ps, off +0.0 ps (limit 10)
    [views] pass func fast hold +8.8 ps, sign-off +8.8 ps, off +0.0 ps (limit 10)
    [views] pass shift slow hold +36.1 ps, sign-off +34.0 ps, off +2.1 ps (limit 10)
    [views] pass shift fast hold +7.0 ps, sign-off +8.8 ps, off -1.9 ps (limit 10)
    [views] pass mbist fast setup +269.9 ps, sign-off +269.8 ps, off +0.2 ps (limit 10)
    [views] PASS

All twelve mode and corner figures passed, the largest offset 2.1 ps. ``make
check-views-fault`` refused the damaged copy (the slow functional constraints under the fast
name, and an abstract without ``scan_out[7]``)::

    [views] FAIL LEF lacks 1 ports: {scan_out[7]}
    [views] FAIL func fast setup +82.3 ps, sign-off +269.8 ps, off -187.5 ps (limit 10)
    [views] FAIL func fast hold -108.8 ps, sign-off +8.8 ps, off -117.6 ps (limit 10)
    PASS: the read-back refused both damaged views

Not run
-------

- Simulation of the GDS or of the SPEF-annotated netlist with delays; the gate-level runs of
  the sign-off command are zero-delay.
- The views at the typical corner, which sign-off times but the hand-off leaves out.
- The DRC deck on the 376 windows of the die that it did not draw (94 of 470 ran).
- Timing of the SRAMs beyond their typical views, and their power beyond the stated figures:
  every power and IR figure is an estimate.
- A timer other than OpenROAD's on the views.
