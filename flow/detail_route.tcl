# Detailed routing

source [file join [file dirname [info script]] backend.tcl]

read_routed_stage global_route
read_guides $::env(RESULTS_DIR)/global_route.guide

# Route signals on M1 to M7; M8 and M9 carry the supply meshes alone
set drc_file $::env(REPORTS_DIR)/detail_route_drc.rpt
detailed_route -output_drc $drc_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# Count the violations left by the router
set violations 0
if {[file exists $drc_file]} {
  set stream [open $drc_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*violation type} $line]} {
      incr violations
    }
  }
  close $stream
}
report_figure detail_route_violations $violations

# Check the antenna rules on the drawn wires
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]
report_figure antenna_violations $antennas

report_wire_length -summary -detailed_route

if {$violations > 0 || $antennas > 0} {
  write_db $::env(RESULTS_DIR)/detail_route_failed.odb
  error "detail_route: $violations routing and $antennas antenna violations"
}

write_stage detail_route
