# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

read_stage scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
global_connect

# Repair slew, capacitance and fan-out, then legalize
estimate_parasitics -placement
repair_design

# The allocator round trip keeps at least 100 ps of setup slack at SS from
# the first placement on (design review DR-12). Setup is repaired here with
# ideal clocks: the paths through the allocator to the clock period less the
# review's slack, the same bound as the ECO on the routed database, and all
# other ends to zero slack. The bound is removed again before the figures
# are reported, so they are against the layout flow's constraints.
set allocator_slack_ps 100
set allocator_through [get_pins -hierarchical u_lookup.u_banks.u_allocator*]
set core_period [get_property [get_clocks $::env(CTS_CORE_CLOCK)] period]
set_max_delay [expr {$core_period - $allocator_slack_ps}] \
  -from [all_registers -clock_pins] -through $allocator_through
repair_timing -setup -setup_margin 0 -skip_pin_swap
unset_path_exceptions -setup -from [all_registers -clock_pins] -through $allocator_through
report_figure placed_allocator_slack_ps [format %.1f [get_property \
  [find_timing_paths -from [all_registers -clock_pins] -through $allocator_through -sort_by_slack] \
  slack]]

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with placement wires
estimate_parasitics -placement
report_timing_figures placed
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/place_drv.rpt
report_design_area

write_stage detail_place
write_def $::env(RESULTS_DIR)/detail_place.def
