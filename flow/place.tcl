# Global placement

source [file join [file dirname [info script]] common.tcl]

read_stage scan_swap

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5, where the tree will run
# The platform's clock wire value is near M2's resistance and overstates
# the insertion delay.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

buffer_ports

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

estimate_parasitics -placement
report_timing_figures global_place

write_stage place
