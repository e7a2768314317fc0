# Synthesis of the sru block

set_thread_count $::env(NUM_THREADS)

# Read the slow corner, macros last
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(WC_MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef -library $lef
}

# Bar cells without a scan twin and flops of the other thresholds
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use -quiet $::env(SYNTH_DONT_USE_CELLS)

# Keep registers as written and with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the synchronizers and the TAP as modules for the scan swap
set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Gate clocks only where it pays for the design
set_clock_gating -auto -cells $::env(SYNTH_CLOCK_GATE_CELL)

synthesize -stages $::env(SYNTH_STAGES_DIR)

report_results
report_estimate -path_count 5
write_netlist $::env(SYNTH_NETLIST)

# Hold the SLVT share of cells to its limit
set cells [get_cells -hierarchical *]
set slvt [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *]
set share [expr {100.0 * [llength $slvt] / [llength $cells]}]
puts [format "SLVT cells: %d of %d (%.1f%%)" [llength $slvt] [llength $cells] $share]
if {$share > $::env(SYNTH_SLVT_MAX_PCT)} {
  file delete $::env(SYNTH_NETLIST)
  error "SLVT share of [format %.1f $share]% is over $::env(SYNTH_SLVT_MAX_PCT)%"
}
