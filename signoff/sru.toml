# Bacolod-SRU sign-off configuration, flat block
include = "signoff/sru.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/final/sru.def"
gds = "build/final/sru.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/sru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sru_mbist.sdc"]

# Macros
# The layout reads a copy of each kit LEF made at build time by flow/macro_lef.py, with the M4
# obstruction and supply straps pulled back 0.096 um from the pin edge so that a via pad on a
# pin keeps the wide-metal spacing. The kit ships no layout of these macros; what lies inside
# that strip of the real macro is unknown.
[[macro]]
name = "fakeram_256x64"
lef = "build/flow/macros/fakeram_256x64.lef"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
lef = "build/flow/macros/fakeram7_2048x39.lef"
model = ["tb/models/fakeram7_2048x39.v"]

# The kit's model of this register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/macros/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after the first global placement"

# Ports the specification's budgets leave out
# Chain 7 shifts on pclk and the others on clk; the tester takes 30% of the shift clock's
# period on each side.
[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls are driven like the other ports.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "preset_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

# In scan shift the functional ports keep the budgets of function.
[[timing.port]]
name = "s_edge_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_node_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_csr_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Structure
[[allow]]
what = "constant_output"
names = [
    "m_node_tdata[107]", "m_node_tdata[108]", "m_node_tdata[109]", "m_node_tdata[110]", "m_node_tdata[111]", "m_node_tdata[112]",
    "m_node_tdata[113]", "m_node_tdata[114]", "m_node_tdata[115]", "m_node_tdata[116]", "m_node_tdata[117]", "m_node_tdata[118]",
    "m_node_tdata[119]", "m_node_tdata[120]", "m_node_tdata[121]", "m_node_tdata[122]", "m_node_tdata[123]", "m_node_tdata[124]",
    "m_node_tdata[125]", "m_node_tdata[126]", "m_node_tdata[127]", "m_node_tdata[171]", "m_node_tdata[172]", "m_node_tdata[173]",
    "m_node_tdata[174]", "m_node_tdata[175]", "m_node_tdata[176]", "m_node_tdata[177]", "m_node_tdata[178]", "m_node_tdata[179]",
    "m_node_tdata[180]", "m_node_tdata[181]", "m_node_tdata[182]", "m_node_tdata[183]", "m_node_tdata[184]", "m_node_tdata[185]",
    "m_node_tdata[186]", "m_node_tdata[187]", "m_node_tdata[188]", "m_node_tdata[189]", "m_node_tdata[190]", "m_node_tdata[191]",
    "m_node_tdata[235]", "m_node_tdata[236]", "m_node_tdata[237]", "m_node_tdata[238]", "m_node_tdata[239]", "m_node_tdata[240]",
    "m_node_tdata[241]", "m_node_tdata[242]", "m_node_tdata[243]", "m_node_tdata[244]", "m_node_tdata[245]", "m_node_tdata[246]",
    "m_node_tdata[247]", "m_node_tdata[248]", "m_node_tdata[249]", "m_node_tdata[250]", "m_node_tdata[251]", "m_node_tdata[252]",
    "m_node_tdata[253]", "m_node_tdata[254]", "m_node_tdata[255]",
]
reason = "the high 21 bits of each node map pair are the zero extension of the 11-bit local ID; field 0 carries the status beat's marker instead"

[[allow]]
what = "unread_input"
names = [
    "s_edge_tkeep[1]", "s_edge_tkeep[2]", "s_edge_tkeep[3]", "s_edge_tkeep[4]", "s_edge_tkeep[5]", "s_edge_tkeep[6]",
    "s_edge_tkeep[7]", "s_edge_tkeep[9]", "s_edge_tkeep[10]", "s_edge_tkeep[11]", "s_edge_tkeep[12]", "s_edge_tkeep[13]",
    "s_edge_tkeep[14]", "s_edge_tkeep[15]", "s_edge_tkeep[17]", "s_edge_tkeep[18]", "s_edge_tkeep[19]", "s_edge_tkeep[20]",
    "s_edge_tkeep[21]", "s_edge_tkeep[22]", "s_edge_tkeep[23]", "s_edge_tkeep[25]", "s_edge_tkeep[26]", "s_edge_tkeep[27]",
    "s_edge_tkeep[28]", "s_edge_tkeep[29]", "s_edge_tkeep[30]", "s_edge_tkeep[31]", "apb_pwdata[12]", "apb_pwdata[13]",
    "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
    "apb_paddr[0]", "apb_paddr[1]",
]
reason = "tkeep marks whole edges, so only bit 8e of each edge is read; no register has a field above bit 11, and APB addresses are word aligned"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_link.config_ack", "u_config_link.config_request", "u_config_link.reload_request", "u_config_link.snapshot_ack", "u_config_link.snapshot_request", "u_mbist.aborted", "u_mbist.busy", "u_mbist.done", "u_mbist.fail_status", "u_mbist.pass", "u_reset_apb.reset_stage2", "u_tap.run_bit"]
reason = "handshake requests and acknowledges, the APB side's reset that holds off the configuration capture, and BIST status bits, each through a two-flop synchronizer; the BIST results change only while done has been low for 1,023 clk cycles and at least 1,023 cycles before done rises, the core reset included, so they are stable while done is read"

[[crossing]]
scheme = "qualified"
from = ["u_config_link.snap_status", "u_config_link.snap_frozen", "u_config_link.snap_last_chunk", "u_config_link.snap_error", "u_config_link.snap_chunks", "u_config_link.snap_counts", "u_config_link.xfer_clear", "u_config_link.xfer_freeze", "u_config_link.xfer_node_limit", "u_config_link.xfer_enable", "u_config_link.xfer_edge_limit"]
reason = "held snapshot and transfer registers, captured on the other side only when the synchronized acknowledge or request of the handshake says they are stable; the core takes a request only while it does not see the APB side's reset, whose first pclk edge clears a request level left from before it, so the transfer registers were loaded for every request taken; the counter freeze (xfer_freeze to cfg_freeze) and its settled mark (snap_frozen to status_frozen) travel in these two handshakes"

# The reset synchronizers assert asynchronously through their clear pins, so the pins reach
# every register's synchronous reset input. Release is synchronized by the two flops, and a
# reset lasts at least four cycles, so a register that samples the asserting edge late takes
# its reset value one edge later.
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
to = ["u_reset_core.reset_stage*", "u_reset_apb.reset_stage*"]
modes = ["func", "mbist"]
reason = "release through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion through the synchronizer's clear pins to every register's synchronous reset; held at least four cycles, so a late sample takes effect one edge later"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 resets the TAP asynchronously; it is released in Test-Logic-Reset with tms high, where no TAP register changes at the next edge"

# Faults in the project's own checks
# Each damages a built file of the copy and runs the check on it. The floorplan
# check keeps make from rebuilding the placement, which the copy does not hold.
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py"
command = "make check-scan"
says = "scan_shift: FAIL scan_chains_passed 7 of 8"
needs = ["build/final/sru.v"]

[[fault]]
name = "csr_valid_unknown"
build = "python3 tests/faults/csr_valid_unknown.py"
command = "make check-reset-netlist"
says = "reset_x_tb: m_csr_tvalid unknown"
needs = ["build/final/sru.v"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_over_limit.py"
command = "make check-vt-layout"
says = "vt_share: FAIL slvt_pct"
needs = ["build/final/sru.v"]

[[fault]]
name = "hash_bank_turned"
build = "python3 tests/faults/hash_bank_turned.py"
command = "make check-floorplan -o build/flow/detail_place.odb"
says = "FAIL  u_lookup.u_banks.bank"
needs = ["build/flow/floorplan.def", "build/flow/detail_place.def"]

# Power recovery of release 1.1
# Standard-cell power on the power-virus window at most 10% under release
# 1.0's 27.09 mW, and leakage at the power corner under 1.99 mW, of which
# the SRAM views' 1.805 mW is fixed. Setup at SS keeps 20 ps in the modes
# at speed while slack is spent on power.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 24.4

[[goal]]
figure = "leakage_power_mw"
max = 1.99

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.020

# IR feed points at the chip's bumps
[power]
# Generated by scripts/bump_sources.py from the final DEF; feed points on every M9
# strap under each 16 um bump pad of the chip's bump map.
sources.VDD = [["M9", 30.116, 16.115], ["M9", 30.116, 20.115], ["M9", 30.116, 24.115], ["M9", 30.116, 28.115], ["M9", 22.116, 16.115], ["M9", 22.116, 20.115], ["M9", 22.116, 24.115], ["M9", 22.116, 28.115], ["M9", 126.116, 16.115], ["M9", 126.116, 20.115], ["M9", 126.116, 24.115], ["M9", 126.116, 28.115], ["M9", 118.116, 16.115], ["M9", 118.116, 20.115], ["M9", 118.116, 24.115], ["M9", 118.116, 28.115], ["M9", 230.116, 16.115], ["M9", 230.116, 20.115], ["M9", 230.116, 24.115], ["M9", 230.116, 28.115], ["M9", 222.116, 16.115], ["M9", 222.116, 20.115], ["M9", 222.116, 24.115], ["M9", 222.116, 28.115], ["M9", 326.116, 16.115], ["M9", 326.116, 20.115], ["M9", 326.116, 24.115], ["M9", 326.116, 28.115], ["M9", 318.116, 16.115], ["M9", 318.116, 20.115], ["M9", 318.116, 24.115], ["M9", 318.116, 28.115], ["M9", 430.116, 16.115], ["M9", 430.116, 20.115], ["M9", 430.116, 24.115], ["M9", 430.116, 28.115], ["M9", 422.116, 16.115], ["M9", 422.116, 20.115], ["M9", 422.116, 24.115], ["M9", 422.116, 28.115], ["M9", 78.116, 66.115], ["M9", 78.116, 70.115], ["M9", 78.116, 74.115], ["M9", 78.116, 78.115], ["M9", 70.116, 66.115], ["M9", 70.116, 70.115], ["M9", 70.116, 74.115], ["M9", 70.116, 78.115], ["M9", 182.116, 66.115], ["M9", 182.116, 70.115], ["M9", 182.116, 74.115], ["M9", 182.116, 78.115], ["M9", 174.116, 66.115], ["M9", 174.116, 70.115], ["M9", 174.116, 74.115], ["M9", 174.116, 78.115], ["M9", 278.116, 66.115], ["M9", 278.116, 70.115], ["M9", 278.116, 74.115], ["M9", 278.116, 78.115], ["M9", 270.116, 66.115], ["M9", 270.116, 70.115], ["M9", 270.116, 74.115], ["M9", 270.116, 78.115], ["M9", 382.116, 66.115], ["M9", 382.116, 70.115], ["M9", 382.116, 74.115], ["M9", 382.116, 78.115], ["M9", 374.116, 66.115], ["M9", 374.116, 70.115], ["M9", 374.116, 74.115], ["M9", 374.116, 78.115]]
sources.VSS = [["M9", 82.116, 16.115], ["M9", 82.116, 20.115], ["M9", 82.116, 24.115], ["M9", 82.116, 28.115], ["M9", 74.116, 16.115], ["M9", 74.116, 20.115], ["M9", 74.116, 24.115], ["M9", 74.116, 28.115], ["M9", 178.116, 16.115], ["M9", 178.116, 20.115], ["M9", 178.116, 24.115], ["M9", 178.116, 28.115], ["M9", 170.116, 16.115], ["M9", 170.116, 20.115], ["M9", 170.116, 24.115], ["M9", 170.116, 28.115], ["M9", 282.116, 16.115], ["M9", 282.116, 20.115], ["M9", 282.116, 24.115], ["M9", 282.116, 28.115], ["M9", 274.116, 16.115], ["M9", 274.116, 20.115], ["M9", 274.116, 24.115], ["M9", 274.116, 28.115], ["M9", 378.116, 16.115], ["M9", 378.116, 20.115], ["M9", 378.116, 24.115], ["M9", 378.116, 28.115], ["M9", 370.116, 16.115], ["M9", 370.116, 20.115], ["M9", 370.116, 24.115], ["M9", 370.116, 28.115], ["M9", 26.116, 66.115], ["M9", 26.116, 70.115], ["M9", 26.116, 74.115], ["M9", 26.116, 78.115], ["M9", 18.116, 66.115], ["M9", 18.116, 70.115], ["M9", 18.116, 74.115], ["M9", 18.116, 78.115], ["M9", 130.116, 66.115], ["M9", 130.116, 70.115], ["M9", 130.116, 74.115], ["M9", 130.116, 78.115], ["M9", 122.116, 66.115], ["M9", 122.116, 70.115], ["M9", 122.116, 74.115], ["M9", 122.116, 78.115], ["M9", 226.116, 66.115], ["M9", 226.116, 70.115], ["M9", 226.116, 74.115], ["M9", 226.116, 78.115], ["M9", 218.116, 66.115], ["M9", 218.116, 70.115], ["M9", 218.116, 74.115], ["M9", 218.116, 78.115], ["M9", 330.116, 66.115], ["M9", 330.116, 70.115], ["M9", 330.116, 74.115], ["M9", 330.116, 78.115], ["M9", 322.116, 66.115], ["M9", 322.116, 70.115], ["M9", 322.116, 74.115], ["M9", 322.116, 78.115], ["M9", 426.116, 66.115], ["M9", 426.116, 70.115], ["M9", 426.116, 74.115], ["M9", 426.116, 78.115], ["M9", 418.116, 66.115], ["M9", 418.116, 70.115], ["M9", 418.116, 74.115], ["M9", 418.116, 78.115]]
