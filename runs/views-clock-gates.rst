Clock gates in the hand-off constraints
=======================================

The read-back of the release 1.3 views (record ``mended-rtl``) failed in ``shift`` at SS: the
views read a worst hold slack of +32.8 ps where the sign-off run reads +16.4 ps. The shift
constraints hold ``scan_en`` at 1 by a case value on the port, and the port reaches the ``SE``
pin of all 531 clock gates through the scan-enable buffers. OpenROAD's timer disables the
``CLK`` to ``GCLK`` arc of a clock gate whose ``ENA`` or ``SE`` is held at 1, although the gate
is then open, so in a session that reads the hand-off file no register behind a clock gate is
timed. Both ends of the sign-off run's worst shift hold path
(``u_backend.u_degree.row_data[144]`` to the scan input of ``p1_local[168]``) sit behind gates.
The sign-off command times these registers, and the constraints in ``constraints/`` are right
for it.

The same happens in ``mbist``, where the collar select is held at 1 and reaches the ``ENA``
pins of the 14 collar clock gates through the OR with the core reset. There the worst slack
still matched sign-off, since the worst paths lie outside the collars.

Fix
---

``flow/views_sdc.tcl`` now lists the clock gates whose clock arc a constant disables, and moves
each case value that holds one of their enables at 1 off its port or pin. The value is set
instead on every other pin that it reaches through buffers and inverters. The gates' enable
pins, and the inputs of the combinational cell that drives an enable, are left free. The session
moves the values before it measures the slack and the port slacks that the read-back compares
with, and stops with an error if any gate is still closed. The head of each file says what was
moved.

================  ==========================================================================
Mode              Case values moved, in both corners
================  ==========================================================================
``func``          none; no gate is closed
``shift``         ``scan_en`` = 1 onto the ``SE`` pins of the 17,889 scan flops; the 531 gates'
                  ``SE`` pins left free
``mbist``         the collar select = 1 onto 334 pins; the one OR input that feeds the 14 collar
                  gates left free
================  ==========================================================================

The shift files grow from 0.25 MB to 1.9 MB, one ``set_case_analysis`` a scan flop.

The read-back (``scripts/readback_timing.tcl``) now also fails a mode and corner in which the
timer reports any clock gate's ``CLK`` to ``GCLK`` arc disabled by a constant, and
``make check-views-fault`` has a third damaged view: the fast shift constraints with the port
case value of ``scan_en`` added back.

Runs
----

Both runs used the layout, netlist and sign-off report of record ``mended-rtl`` (inputs of
commit 3680e31), which this change does not touch. The new read-back, run on the views that
``mended-rtl`` had written, refused them::

    [views] FAIL shift slow 531 clock gates pass no clock edge under the case values, such as u_backend.u_csr_output.u_pack_gate.u_icg
    [views] FAIL shift slow hold +32.8 ps, sign-off +16.4 ps, off +16.5 ps (limit 10)
    [views] FAIL shift fast 531 clock gates pass no clock edge under the case values, such as u_backend.u_csr_output.u_pack_gate.u_icg
    [views] pass shift fast hold +10.4 ps, sign-off +8.1 ps, off +2.3 ps (limit 10)

``make views check-views check-views-fault`` with the fix then passed::

    [stage] view_shift_slow_case_moved scan_en=1 to 17889 pins, 531 left free
    [stage] view_shift_slow_closed_gates 531 before, 0 after
    [stage] view_mbist_slow_case_moved u_mbist.u_bist_sel_buf/Y=1 to 334 pins, 1 left free
    [stage] view_mbist_slow_closed_gates 14 before, 0 after
    [views] pass shift slow: no clock gate is closed by a case value
    [views] pass shift slow hold +16.4 ps, sign-off +16.4 ps, off +0.0 ps (limit 10)
    [views] pass shift fast hold +8.1 ps, sign-off +8.1 ps, off +0.0 ps (limit 10)
    [views] pass mbist fast setup +249.1 ps, sign-off +251.5 ps, off -2.4 ps (limit 10)
    [views] PASS
    [views] FAIL shift fast 531 clock gates pass no clock edge under the case values, such as u_backend.u_csr_output.u_pack_gate.u_icg
    PASS: the read-back refused all three damaged views

.. list-table:: Read-back of the shift and mbist views, worst slack in ps
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Mode, corner
     - Sign-off hold
     - Hold, before
     - Hold, after
     - Closed gates, before / after
     - Ports with no timed path, before / after
   * - shift, SS
     - +16.4
     - +32.8
     - +16.4
     - 531 / 0
     - 674 / 67
   * - shift, FF
     - +8.1
     - +10.4
     - +8.1
     - 531 / 0
     -
   * - mbist, SS
     - +16.4
     - +16.4
     - +16.4
     - 14 / 0
     -
   * - mbist, FF
     - +9.5
     - +9.5
     - +9.5
     - 14 / 0
     -

Setup matched sign-off before and after, and all twelve mode and corner pairs are now within
2.4 ps of it (the largest, mbist setup at FF, was the same before). The 67 ports with no timed
path in shift after the fix are the 66 that have none in ``func`` either (63 bits of
``m_node_tdata`` and the three reset inputs) and ``scan_en``, which the shift constraints give
no delay.

Not checked: any timer other than OpenROAD's, and whether another timer passes clock edges
through a gate whose enable is held at 1 and would then have needed no move.
