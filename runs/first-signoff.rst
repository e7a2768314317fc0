First whole sign-off run
========================

``signoff run signoff/sru.toml`` ran on the routed design of commit 0caabf6 in 45 minutes on
eight cores. It passed 22 checks, among them bench, coverage, gate simulation, equivalence,
rtl, LVS, routing, electrical, clocks, sdc, constrained, exceptions and the throughput goal,
and failed seven::

    FAIL  structure  constant_output: 63 ... m_node_tdata[107] ...; unread_input: 50 ... apb_paddr[0] ...
    FAIL  crossings  unlisted/func: 4169 crossings with no [[crossing]] entry
    FAIL  slack      hold/func/FF: -0.003329 ns, s_edge_tdata[110] to u_lookup.u_lanes.lane[3].u_lane.stage0_key[14]
    FAIL  ir         drop/VDD: 3.1446 % (at most 2.4), 22 mV at u_backend.u_degree.bank[3].u_degree_ram.u_ram
    FAIL  drc        rule/V0.M1.AUX.3: 2 ... at (33.02, 69.79), (56.28, 12.29)
    ERROR mutants    ... test=throughput of sru_tb does not pass on the RTL as Yosys reads it
    ERROR record     runs/signoff.csv has no row for sru

Setup passed in every mode at both corners with 55 ps at SS. Power was 130.3 mW at the virus
workload, with the SRAMs at their stated full-rate figures.

Causes and fixes:

- structure: the zero extension of the local IDs and the input bits that the specification
  ignores (``tkeep`` bits other than ``8e``, ``apb_pwdata`` above bit 11, ``apb_paddr[1:0]``)
  are listed under ``[[allow]]`` with that reason.
- crossings: the handshakes, snapshot registers, reset synchronizers and the TAP reset are
  listed by scheme. The reset pins reach the core's flops through the asynchronous assertion of
  the synchronizers.
- slack: two input-port paths missed hold at FF by 3.3 ps. The scripted ECO on the routed
  database (commit 85c2d99) added 1,189 cells and left hold at +13.2 ps at FF and setup at
  +52.3 ps at SS, by the flow's own extraction.
- mutants: the column packer's indexed part-select reads differently once Yosys has written it.
  Commit 372912f writes the field by a loop over its positions; synthesis gave the same netlist.
- ir: the drop is worst over the degree banks in the centre of the memory row. The maps from
  this run are ``doc/figures/ir_vdd_before.png`` and ``ir_vss_before.png``; the hot-spot work is
  recorded separately.
- drc: two markers in the 94 windows that the deck checked, both beside filler cells.
  V0.M1.AUX.3 asks that each V0 be exactly as wide as the M1 over it, with M1 edges lying on the
  via's own edges. At both places the cell's M1 crosses its V0 as a horizontal stub exactly as
  tall as the via, and the detailed router, which then started at M1, had joined two V1 vias
  over that stub with a vertical M1 jog 18 nm wide and 58 nm long. The merged M1 therefore ran
  past the V0 on all four sides, with no edge on the via. Commit d0a230e starts detailed routing
  and the ECO at M2. A run of the structure, crossings, drc and slack checks on the layout
  routed that way checked the same 94 windows, found the router reaching both cells through a V1
  away from the V0, and passed drc.

  The deck checks only 94 of the die's 470 windows of 10 um, so the sign-off runs say nothing of
  the rest. In the final layout the routed DEF holds no M1 wire or patch. The router's only M1
  is the 18 by 22 nm bottom pad of the 216,143 V1 vias in signal nets, which could break the
  rule only where a V1 sits straight on the V0 of such a stub. To cover the unchecked windows,
  the rule was run alone in KLayout on the whole GDS of the final sign-off run, in flat 20 um
  tiles. It found no marker among the 4.7 million V0 shapes, in 3 minutes on four threads, and
  the same script found both markers in the first run's windows.
