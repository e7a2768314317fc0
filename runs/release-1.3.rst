Release 1.3
===========

Release 1.3 is the RTL of record ``mended-rtl`` laid out by the flow, with the hand-off
constraints of record ``views-clock-gates``. The release run built it in a fresh clone of commit
5061f8d; the commits after it change documents and records only. Before the run the locked
files were compared with their source, and nothing had changed.

The release run
---------------

The clone's build folder was a link to an empty folder outside the checkout, so every stage ran
from the RTL. The flow ran at its default of 8 threads, at which record ``mended-rtl`` was
built, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12`` ran from 18:16 to 19:43:

1. The flow from the RTL to the GDS took 13 minutes.
2. The sign-off command with the release bars took 40 minutes.
3. ``make checks clock-report`` and ``make views check-views check-views-fault`` took 35
   minutes.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  bench        17 of 17 items passed, 538 s
    PASS  slack        63 of 63 items passed, 997 s
    PASS  gatesim      24 of 24 items passed, 1966 s
    PASS  drc          3 of 3 items passed, 2011 s
    PASS  mutants      2 of 2 items passed, 2276 s
    PASS  ir           2 of 2 items passed, 2343 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 58 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` compared the run's figures with those of record ``mended-rtl`` in
``runs/signoff.csv`` and found all 23 equal. ``signoff/pending`` is empty. Antenna has no rules
in the kit, no view is listed for ``rebuilt``, no macro is a hardened block for ``levels``, and
the configuration freezes nothing for ``frozen``.

The project's checks passed: scan shift on 8 of 8 chains with 17,889 flops, the four-state
reset with seeds 1 to 3, the Vt share (SLVT 2.4% placed), the floorplan, the allocator round trip
at 125.8 ps, the proofs of the counter clear and the frozen view, and each of their faults. The
clock report passed::

    [clock] pass slow: slice taps 272.5 to 284.5 ps, spread 12.0 ps (limit 20.0)
    [clock] pass slow: 622 port registers 460.0 to 514.8 ps, furthest 41.2 ps from the mean (limit 50.0) at u_lookup.u_lanes.u_edge_input.perf_stall$_SDFF_PP0_/CLK
    [clock] PASS

The read-back of the views passed in all twelve mode and corner pairs, and
``make check-views-fault`` refused all three damaged views::

    [views] pass shift slow: no clock gate is closed by a case value
    [views] pass shift slow hold +16.4 ps, sign-off +16.4 ps, off +0.0 ps (limit 10)
    [views] pass mbist fast setup +249.1 ps, sign-off +251.5 ps, off -2.4 ps (limit 10)
    [views] PASS
    PASS: the read-back refused all three damaged views

Repeatability
-------------

The DEF, the final netlist and the GDS came out byte for byte equal to those of the project's
own build, from which record ``mended-rtl`` was made:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - sha256, both builds
   * - ``sru.def``
     - ``78cc4932a94a37b5f83eed344b37b6ee3137330c315de763aa6c97e73654bd34``
   * - ``sru.v``
     - ``99bcbb8cfb3cde5030ac5fa13ebae6697dc7a0b7fb573c6f379673311b9b1ec0``
   * - ``sru.gds``
     - ``b6570880627dfe9daa2359abd15d2f261b3dbf84f4a007c64101ed4c3f4d115f``

So did the LEF, both Liberty models and four of the six constraints files. The other two
(``func`` and ``shift`` at the slow corner) hold the same commands, but the timer wrote the
derates of two SRAM cells in another order. The SPEF files differ only in their date line.

Figures
-------

Every figure of the release run equals that of record ``mended-rtl``: setup at SS +24.4 ps in
``func``, +40.6 ps in ``mbist`` and +49.2 ps in ``shift``, hold at FF +8.1 ps, port registers
within 40.4 ps of the mean arrival, clock-pin slew 34.7 ps at TT, standard-cell power 24.245 mW
on the virus window and leakage 1.859 mW at TT (estimates), static drop 1.97% at most
(estimate), 64,496 placed cells with 11,409 um2 of standard-cell area, mutants 93.3% and 85.0%,
and 1.559 IDs a cycle in the lookup window near three quarters full.

Typical-corner views
--------------------

The release run wrote and read back the views at SS and FF. The views now have a TT corner as
well (``sru_typ.lib``, ``sru_typ.spef`` and ``sru_MODE_typ.sdc``). ``make views check-views
check-views-fault input-hold`` in the project's build folder, on the same layout, rewrote all
views and read them back; the SS and FF figures were those of the release run, and TT
matched sign-off::

    [views] pass sru_typ.lib: arcs on 724 pins, none missing
    [views] pass func typ setup +180.8 ps, sign-off +180.8 ps, off +0.0 ps (limit 10)
    [views] pass func typ hold +13.5 ps, sign-off +13.5 ps, off +0.0 ps (limit 10)
    [views] pass shift typ setup +303.7 ps, sign-off +303.7 ps, off +0.0 ps (limit 10)
    [views] pass shift typ hold +13.5 ps, sign-off +13.5 ps, off +0.0 ps (limit 10)
    [views] pass mbist typ setup +182.6 ps, sign-off +180.8 ps, off +1.8 ps (limit 10)
    [views] pass mbist typ hold +13.5 ps, sign-off +13.5 ps, off +0.0 ps (limit 10)
    [views] PASS
    PASS: the read-back refused all three damaged views

The input hold table of the integration notes gains the TT column from ``make input-hold``.

Other DRC windows
-----------------

The sign-off command runs the kit's DRC deck on 94 of the die's 470 windows, drawn by its seed.
After the release run, ``signoff run signoff/sru.toml --only drc --seed N`` ran on the same GDS
in the project's build folder with seeds 2, 3 and 4, each in its own output folder::

    PASS  drc          3 of 3 items passed, 903 s
            note: the deck ran on 94 of the die's 470 windows; --seed draws others

All three passed with no violation, as did the release run's draw. Counted by the centre of each
window's layout, the four draws covered 229 distinct windows of the 470. The other 241 were not
checked.

Testbench checks added after the release run
--------------------------------------------

The testbench then gained checks of statements that the interface document now makes: the pair
latency of a new ID in a quiet core (8 cycles, every beat position towards every home bank),
``PERF_IDS`` (two IDs for each admitted edge), ``PERF_CYCLES`` against the input's span and
pauses, ``ERROR`` once ``CHUNKS`` counts a chunk, the input's reopening at done with the run
request still set, a run request cleared in the closing settle window (the run ends with pass
and no abort), Test-Logic-Reset by ``tms`` and by ``trst_n`` clearing the request, and the
``s_edge_tready`` bound counted from a ``preset_n`` released 400 ns and 1.3 us after ``rst_n``.
The bench items stay 17. On the release layout in the project's build
folder, ``signoff run --only lock,design,bench,coverage,mutants,gatesim`` passed with all of
these checks::

    PASS  coverage     3 of 3 items passed, 253 s
    PASS  bench        17 of 17 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 732 s
    PASS  gatesim      24 of 24 items passed, 889 s

The mutant draw and its five survivors, the coverage and the bench figures were those of the
release run. A release run with these checks was not made.

Later still, ``apb`` gained two counts of ``PERF_STALL`` against the input stalls counted at
the ports (record ``mutant-survivors``, section A fault outside the draw). On a machine that
held no earlier build, ``make gds`` from an empty build folder at 8 threads rebuilt the DEF,
the final netlist and the GDS with the sha256 sums above in 12 minutes, and the same six
checks passed on that layout with the new counts::

    PASS  bench        17 of 17 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  gatesim      24 of 24 items passed, 901 s
    PASS  mutants      2 of 2 items passed, 918 s

Coverage, the mutant survivors and the bench figures again equal those of the release run.

Not checked
-----------

The CI of the landing commit is not part of this run. The views are read back in OpenROAD's
timer only, and the TT views were not part of the release run. Power and IR drop remain estimates, as the README lists.
