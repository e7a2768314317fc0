Power-virus window over inserting lookup
========================================

The power window of the ``power_virus`` run opened after the chunk's 1,536 inserts. Every ID
in it was past the node limit and made twelve reads, so the banks were read in every cycle but
no lane inserted: the allocator, the node collector, the node map stream, the bank and staging
writes and the degree updates stood idle, and the edge input took one beat in twelve cycles.
The specification's power virus is the lookup phase with every lane inserting fresh IDs and
every bank busy in every cycle.

The run now builds the window over inserting lookup (specification, section Power virus).
After a fill of 80 beats, every ID reads seven taken slots and the free one behind them and is
inserted there, the eight lanes read eight different banks in each cycle, and the beats come one
every nine cycles, so that the lanes stay in step. ``m_node_tready`` and ``m_csr_tready`` stay
high. The window holds 640 inserts in 720 cycles, and the banks are busy in 99.2% of their
cycles. No check needs a floor on the window's length, so the 2 us floor went.

Power and IR on one layout
--------------------------

``signoff run --only power,ir`` on the layout of f8c5993 (the sign-off layout of the record
``final-signoff``) with the old and the new window:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Old window (reads past the limit)
     - New window (inserts)
   * - Window
     - 2,262.5 to 5,809.5 ns
     - 1,738.5 to 2,458.5 ns
   * - Total power
     - 132.6 mW
     - 134.4 mW
   * - Clock network
     - 10.2 mW
     - 10.5 mW
   * - Registers
     - 8.8 mW
     - 9.3 mW
   * - Combinational cells
     - 6.9 mW
     - 8.0 mW
   * - Macros, their Liberty views and the stated full-rate figures
     - 106.6 mW
     - 106.6 mW
   * - Drop on VDD
     - 1.78% (12.5 mV)
     - 1.79% (12.5 mV)
   * - Drop on VSS
     - 1.96% (13.7 mV)
     - 1.98% (13.8 mV)

The macro row is the sum of two parts. Sign-off counts the internal and leakage power of the
kit's Liberty views of the 14 SRAMs (50.6 mW) and then adds the figures that the specification
states for full rate to each instance (56.0 mW). The macros are four fifths of the total in
either window, so the window moves the total by 1.4%. Under the specification's rule the SRAMs
draw the stated figures alone, which puts one copy at about 82 mW with the old window and 83.8 mW
with the new. The drop above is taken at the sign-off figure, 50.6 mW higher, and was not
analysed at the lower one.

The drop stays under the 2.4% that the specification's 3% at 1.25 times the power allows.
Scaled to 1.25 times the power, static drop being linear in current, the new window gives 2.24%
on VDD and 2.47% on VSS. All power and IR figures are estimates, since the SRAMs' power is the
stated figure and not a model of the macros. Release 1.0 draws 83.1 mW a copy under the rule
and 133.7 mW at sign-off, 1.33 W and 2.14 W for sixteen copies (specification, section Power
virus).

Power grid trials
-----------------

The hot-spot work of the record ``ir-hot-spot`` changed two things at once: M8 and M9 went from
1.6 um straps at 8 um to 2.0 um at 6 um and 3.0 um at 8 um, and the degree banks got M7 straps
at 5.4 um of their own. Each change was built alone on the flow of commit 72c038a (``make eco``
in a folder of its own with the grid settings on the command line, then ``make ir-trial``), and
the grid of commit 0caabf6 as well, all with the new window:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Grid
     - VDD
     - VSS
     - VDD at 1.25x
     - VSS at 1.25x
   * - 0caabf6: M8 and M9 1.6 um at 8 um, no degree straps
     - 3.18%
     - 3.15%
     - 3.98%
     - 3.94%
   * - M8 and M9 change alone
     - 2.32%
     - 2.55%
     - 2.90%
     - 3.19%
   * - degree-bank M7 straps alone
     - 2.74%
     - 2.75%
     - 3.42%
     - 3.44%
   * - both (the design)
     - see the final sign-off record
     -
     -
     -

The worst point is at a degree bank's supply pins in every trial. Neither change alone meets
2.4% on both rails. The wider top meshes take the larger share, because they carry the
current from the bumps, 45 um away, to the centre of the memory row; the straps shorten the M6
run from each bank pin to an M7 via.

The maps ``doc/figures/ir_vdd_before.png`` and ``ir_vss_before.png`` come from the 0caabf6
trial, ``ir_vdd_after.png`` and ``ir_vss_after.png`` from the whole run of the released layout
(commit aaa1cee, record ``placement-repair``; first drawn from the final sign-off run). All use one
scale from 0 to 24 mV with the limit of 16.8 mV marked, draw the rail's bump pads as white
squares, and mark the worst point with a magenta cross (``make ir-maps``).

.. image:: ../doc/figures/ir_vdd_before.png
   :width: 100%

.. image:: ../doc/figures/ir_vss_before.png
   :width: 100%
