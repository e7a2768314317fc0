Hand-off views and their read-back
==================================

The hand-off views are written from the sign-off DEF and the final netlist, and ``make
check-views`` reads each back in a fresh session and compares its slack with sign-off. The
first trials ran on the layout of ``final-signoff`` and the last on the layout built from
commit 1aa38c3, against ``signoff run --only slack`` on that same DEF.

Port delays made plain
----------------------

The mode constraints take each port budget against a register near the mean clock arrival,
and the timer writes that back as ``-reference_pin`` on the register's clock pin. The plain
delay is the budget plus that register's clock arrival, so the arrival taken matters. On the ``final-signoff`` layout, with its sign-off parasitics, func at
SS, the slack through each of the 1,672 port ends was compared with the one under the
reference pin:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arrival added to the delay
     - Ports off by over 1 ps
     - Largest offset
     - Worst setup / hold
   * - Late for ``-max``, early for ``-min``
     - 0
     - 0.002 ps
     - +56.9 / +36.0 ps
   * - Mean of early and late
     - 1,436
     - 35.6 ps
     - +60.1 / +36.0 ps
   * - Early for output ``-max``, late for output ``-min``
     - 838
     - 71.3 ps
     - +56.9 / +32.0 ps

Sign-off gave +56.9 / +36.0 ps, so the first rule is kept. The arrival differs by corner
(``clk`` late at 511.7 ps at SS and 319.9 ps at FF on the present layout), and the worst setup
path at both corners is an input path from ``m_csr_tready``. A single file for both corners
therefore fails: the fault copy that reads the slow corner's functional constraints at FF gave
+41.4 ps of setup and -111.6 ps of hold against +233.2 and +9.2 ps. Each mode now has one file
for each corner.

Two more faults showed in the read-back. The 1 ns bound from the reset pins ignores clock
latency, and under the reference pin it ignored the output delay's latency too. Once that
latency is part of the plain output delay, the path from ``rst_n`` to ``s_edge_tready`` gained
it back, and shift at FF read +547.8 ps of setup against +435.6 ps at sign-off (the bound is
the worst path in shift, where ``clk`` runs at 10 ns). The file now bounds that path alone,
shortened by the latency. And the first sessions read the flat DEF, in which the TAP's and
the synchronizers' instance names hold a '/' of their own, so over a thousand of their
parasitic entries were not found (``STA-1648``) and hold at FF read 11.7 ps against 12.9 ps.
The constraints and models are now written from the netlist, whose hierarchy finds them.

.. list-table:: Read-back on the layout of commit 1aa38c3, worst slack in ps
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func
     - SS
     - +30.6
     - +30.6
     - +29.1
     - +29.1
   * - func
     - FF
     - +233.2
     - +233.2
     - +9.2
     - +9.2
   * - shift
     - SS
     - +222.9
     - +222.9
     - +30.9
     - +29.1
   * - shift
     - FF
     - +433.4
     - +433.4
     - +9.9
     - +9.2
   * - mbist
     - SS
     - +30.9
     - +30.6
     - +29.1
     - +29.1
   * - mbist
     - FF
     - +233.6
     - +233.2
     - +9.2
     - +9.2

The largest offset is 1.8 ps, in shift hold at SS, against the 10 ps allowed. The ``mbist``
and ``shift`` files take their reference register in their own mode, a few picoseconds from
the functional one, while sign-off gave the same figures in func and mbist.

Not checked: the views at the typical corner, which sign-off times but the hand-off leaves
out, and any timer other than OpenROAD's. The sign-off run behind the table checked slack
alone, so the layout's other checks stand as the last whole run left them.

After the whole run of 953eec8
------------------------------

``make views`` rebuilt every view from the layout of 953eec8, and ``make check-views`` read them
back against the report of that layout's whole sign-off run (SIGNOFF PASS, record
``allocator-margin``)::

    [views] sign-off report build/signoff/sru/report.json (PASS) judged this DEF
    [views] pass LEF: 839 pins match the netlist's ports
    [views] pass sru_slow.lib: arcs on 724 pins, none missing
    [views] pass sru_fast.lib: arcs on 724 pins, none missing
    [views] pass GDS cell sru, 463.212 x 94.23 um, labels on all 839 ports
    [views] pass func slow setup +29.7 ps, sign-off +29.7 ps, off -0.0 ps (limit 10)
    [views] pass func fast hold +9.2 ps, sign-off +9.2 ps, off +0.0 ps (limit 10)
    [views] pass shift slow hold +30.9 ps, sign-off +29.1 ps, off +1.8 ps (limit 10)
    [views] pass mbist slow setup +30.8 ps, sign-off +29.7 ps, off +1.0 ps (limit 10)
    [views] PASS

All twelve mode and corner figures passed; the largest offset is again 1.8 ps, in shift hold at
SS. Each Liberty model is written in a session with its own corner alone. ``make
check-views-fault`` then refused the damaged copy of these views (the slow corner's functional
constraints under the fast name, and an abstract without ``scan_out[7]``)::

    [views] FAIL func fast setup +40.5 ps, sign-off +233.4 ps, off -192.9 ps (limit 10)
    [views] FAIL func fast hold -110.8 ps, sign-off +9.2 ps, off -119.9 ps (limit 10)
    [views] FAIL: 4 findings
    PASS: the read-back refused both damaged views
