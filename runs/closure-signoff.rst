Whole sign-off run after the closure work
=========================================

``make gds`` built the layout of commit 1aa38c3 (flow of 72c038a, RTL frozen at 372912f), and
``signoff run signoff/sru.toml --record`` ran on it in 83 minutes on eight cores, beside other
work. The verdict::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Figures of this run
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value
     - Bar
   * - Setup slack, worst mode and corner
     - +30.6 ps
     - 0
   * - Hold slack, worst (FF)
     - +9.2 ps
     - 0
   * - Port registers from the mean clock arrival at SS
     - 37.8 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 28.4 ps
     - 60 ps
   * - Static drop, VDD / VSS, at virus power
     - 1.79% / 1.98% (2.24% / 2.47% at 1.25x)
     - 2.4% (3% at 1.25x)
   * - Power on the window over inserting lookup
     - 134.3 mW
     -
   * - Mutants caught, all / control
     - 93.3% / 85.0%
     - 85% / 70%
   * - Line and branch coverage
     - 97.6% / 96.5%
     - 90%
   * - Standard-cell area
     - 11,402 um2
     -

Setup fell from +56.9 ps on the f8c5993 layout to +30.6 ps, and hold from +12.9 to +9.2 ps,
since the repairs now add fewer cells and the ECO pads only failing ends. The IR maps of this
run were drawn as ``doc/figures/ir_vdd_after.png`` and ``ir_vss_after.png``; those files now hold
the maps of the released layout (record ``placement-repair``).

``make checks`` then passed the scan shift, four-state reset, Vt share and floorplan checks and
their faults, and failed one: ``FAIL: allocator slack 89.9 ps, at least 100 ps`` (DR-12), where
the f8c5993 layout had 130.2 ps. The setup margin lost by the smaller repairs falls on this
path too. Record ``allocator-margin`` gives the cause, the fix in the ECO and the whole run
that followed. Not run: the clock report,
``make check-views`` after the run, ``signoff run --release`` and ``make signoff`` in a fresh
clone.
