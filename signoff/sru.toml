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
