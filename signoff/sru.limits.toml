# Bacolod-SRU, flat block in ASAP7: limits from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling at twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times power-virus power. Static drop is linear in
# current, so the same bar at the simulated power is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 1.0

# Core clock, 1.0 GHz in the functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Core clock as scan shift clock, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, 100 MHz, asynchronous to clk and tck
[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# TAP clock, 25 MHz, asynchronous to clk and pclk
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# Edge input stream from the sampler, north edge
[[timing.port]]
name = "s_edge_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Node map stream to the feature loader, south edge
[[timing.port]]
name = "m_node_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CSR stream to the feature loader, south edge
[[timing.port]]
name = "m_csr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB, west end, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TAP, west end, on tck
[[timing.port]]
name = "tms"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 16.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 16.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 16.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
# Power-virus workload: every lane inserts fresh IDs, every bank busy
workload = "test=power_virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# The SRAM models carry no power; full-rate figures per instance
[power.macro_mw]
fakeram_256x64 = 4.0
fakeram7_2048x39 = 6.0
fakeregfile_128x64 = 3.0

[routing]
# Signals on M1 to M7; M8 and M9 carry power from the bumps
top_layer = "M7"
top_supply_layer = "M9"

# Lookup throughput with random IDs and the table three-quarters full
[[goal]]
figure = "bench_lookup_ids_per_cycle"
min = 1.5

# Outline fixed at RTL freeze: die 463.212 x 94.230 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43650
