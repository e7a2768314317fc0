IR hot spot at the degree banks
===============================

The first sign-off run (commit 0caabf6, record ``first-signoff``) read the static drop at the
simulated power-virus power, fed at the 72 points a rail under the nine bumps of each rail::

    fail drop/VDD: 3.1446 % (at most 2.4), 22 mV at u_backend.u_degree.bank[3].u_degree_ram.u_ram (269.208, 22.012)
    fail drop/VSS: 3.1097 % (at most 2.4), 21.8 mV at u_backend.u_degree.bank[0].u_degree_ram.u_ram (233.52, 33.836)

The maps of that run are ``doc/figures/ir_vdd_before.png`` and ``ir_vss_before.png``. The worst
drop lay over the four degree banks in the centre of the memory row, about 45 um from the
nearest VDD bumps. Each bank drew 12.2 mA in the IR run. Two parts made up the 22 mV:

- About 8 mV at the bank. Only one VDD M6 strap crosses bank 3's 44 M4 supply pins (one VSS
  strap for bank 0), and it reaches M7 at three vias 10.8 um apart. The drop runs along the
  0.288 um strap, through the M6 to M7 vias, and up the via stacks from M4 to M6.
- About 14.5 mV in the meshes. Standard cells beside the banks already sat at 2.07%. The current
  spreads to the banks through M8 and M9 straps 1.6 um wide at 8 um, 20% of the area per net.

The fix keeps M6 at its pitch, as the layer plan requires, and puts the metal on M7 to M9. M8
went to 2.0 um at 6.0 um and M9 to 3.0 um at 8.0 um, and the degree banks got a macro grid of
their own with M7 straps at 5.4 um, half the core pitch. A trial with M7 straps of 0.416 um at
2.7 um left one V4 cut-spacing violation at bank 3 and was dropped.

.. list-table:: Rebuilt layout, sign-off power and IR only
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before (0caabf6)
     - After (trial of f8c5993)
   * - Drop on VDD
     - 3.14%
     - 1.78%
   * - Drop on VSS
     - 3.11%
     - 1.96%
   * - Worst standard cell, VDD
     - 2.07%
     - 1.25%
   * - M6 used at the centre
     - 41.5%
     - 43.4%
   * - Global-route overflow
     - 29 edges
     - 37 edges
   * - Detailed-route violations
     - 0
     - 0
   * - Setup at SS / hold at FF after the ECO
     - +47.1 / +10.5 ps
     - +42.2 / +13.5 ps

The M8 and M9 change alone and the M7 straps alone were not tried. The drops at 1.25 times the
power are 2.2% and 2.45%, under the 3% of the specification. The SRAM power is the stated
full-rate figure, so these are estimates.
