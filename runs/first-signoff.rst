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
- drc: two markers in the 94 windows that the deck checked, both beside filler cells. Not yet
  diagnosed.
