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
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# The kit's model of this register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after the first global placement"
