# Pin placement by edge and slice

source [file join [file dirname [info script]] common.tcl]

read_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_x1 [dbu_to_um [$core xMax]]
set west_edge [expr {$core_x0 + $::env(FP_WEST_WIDTH)}]
set slice_width [expr {($core_x1 - $west_edge) / $::env(FP_SLICES)}]
set center [expr {($west_edge + $core_x1) / 2}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc edge_range {edge x1 x2} {
  return [format "%s:%.3f-%.3f" $edge $x1 $x2]
}

# Put each lane's input word and keep bits above its slice
# Lane k takes tdata[32k+31:32k], the source or destination of edge k/2.
for {set lane 0} {$lane < $::env(FP_SLICES)} {incr lane} {
  set x1 [expr {$west_edge + $lane * $slice_width + 1}]
  set x2 [expr {$x1 + $slice_width - 2}]
  set names [concat [bits s_edge_tdata [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [bits s_edge_tkeep [expr {4 * $lane}] [expr {4 * $lane + 3}]]]
  set_io_pin_constraint -pin_names $names -region [edge_range top $x1 $x2] -group -order
}

# Put the stream controls at the middle of the north edge
set_io_pin_constraint -pin_names {s_edge_tvalid s_edge_tready s_edge_tlast} \
  -region [edge_range top [expr {$center - 10}] [expr {$center + 10}]]

# Put the node map west and the CSR stream east on the south edge
set_io_pin_constraint -pin_names [ports_matching m_node_*] \
  -region [edge_range bottom $west_edge [expr {$center - 2}]]
set_io_pin_constraint -pin_names [ports_matching m_csr_*] \
  -region [edge_range bottom [expr {$center + 2}] [expr {$core_x1 - 2}]]

# Put clocks, resets, APB, TAP and scan on the west edge
set west_ports {}
foreach pattern {clk rst_n pclk preset_n apb_* tck trst_n tms tdi tdo scan_*} {
  set west_ports [concat $west_ports [ports_matching $pattern]]
}
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2

write_stage pins
