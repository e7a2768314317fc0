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
