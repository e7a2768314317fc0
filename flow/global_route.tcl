# Global routing

source [file join [file dirname [info script]] backend.tcl]

read_routed_stage cts

# Cut routing capacity by layer
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each marker in the congestion report is one gcell edge over its capacity.
# A route that ends clean stores no markers and writes those of an earlier
# route into its report (GRT-1279), so the markers and the report are
# cleared before each route that is counted.
set congestion_file $::env(REPORTS_DIR)/congestion.rpt
proc clear_route_markers {file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL" && $category ne ""} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $file
}
proc route_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
clear_route_markers $congestion_file
global_route -congestion_iterations $::env(GRT_ITERATIONS) \
  -congestion_report_file $congestion_file -verbose

# Repair timing on the global routes at both corners
estimate_parasitics -global_routing
report_corner_figures global_route_first
global_route -start_incremental
repair_both_corners $::env(HOLD_SLACK_MARGIN)
detailed_placement
clear_route_markers $congestion_file
global_route -end_incremental
check_placement -verbose

# Where the incremental passes leave edges over capacity around the repair's
# new cells, route every net again on the repaired netlist, so that detailed
# routing starts with no overflow.
set incremental_overflow [route_overflow $congestion_file]
report_figure global_route_incremental_overflow $incremental_overflow
if {$incremental_overflow > 0} {
  clear_route_markers $congestion_file
  global_route -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $congestion_file -verbose
}

# Spread the cells under the edges that stay over capacity and route again
# Those edges lie on M2 in the middle band between the macro rows, where
# the crossbar's response multiplexers pack the most pins per area. A
# site of room beside each cell within GRT_SPREAD_UM of an edge lowers
# the pin count that its tracks serve.
proc overflow_boxes {file} {
  set boxes {}
  if {![file exists $file]} {
    return $boxes
  }
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $stream
  return $boxes
}
proc cells_near {boxes margin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    foreach edge $boxes {
      lassign $edge ex1 ey1 ex2 ey2
      if {$x2 > $ex1 - $margin && $x1 < $ex2 + $margin && $y2 > $ey1 - $margin && $y1 < $ey2 + $margin} {
        lappend found [get_cells [$inst getName]]
        break
      }
    }
  }
  return $found
}
for {set round 1} {$round <= $::env(GRT_SPREAD_ROUNDS)} {incr round} {
  set boxes [overflow_boxes $congestion_file]
  if {![llength $boxes]} {
    break
  }
  set spread [cells_near $boxes $::env(GRT_SPREAD_UM)]
  report_figure global_route_spread "round $round: [llength $boxes] edges, [llength $spread] cells"
  set_placement_padding -instances $spread -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $spread -left 0 -right 0
  clear_route_markers $congestion_file
  global_route -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $congestion_file -verbose
}

estimate_parasitics -global_routing
report_corner_figures global_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/global_route_hold.rpt
report_wire_length -summary -global_route

# Count the overflow left by the router
set overflow [route_overflow $congestion_file]
report_figure global_route_overflow $overflow

# Count the wires that cross the centre of the strip, layer by layer
# A guide box that spans the cut holds one wire of its net on that layer.
# Tracks under supply straps are taken off the layer's capacity.
set guide_file $::env(RESULTS_DIR)/global_route.guide
write_guides $guide_file

set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] + [um $::env(FP_WEST_WIDTH)]}]
set cut_x [expr {($west_edge + [$core xMax]) / 2}]

set crossing {}
set stream [open $guide_file]
while {[gets $stream line] >= 0} {
  if {[llength $line] == 5} {
    lassign $line x1 y1 x2 y2 layer
    if {$x1 < $cut_x && $x2 > $cut_x} {
      dict incr crossing $layer
    }
  }
}
close $stream

set usage_report [open $::env(REPORTS_DIR)/centre_usage.rpt w]
puts $usage_report [format "%-6s %8s %8s %8s %8s" layer wires tracks blocked usage%]
set failed 0
foreach name $::env(GRT_USAGE_LAYERS) {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
    lassign [$grid getGridPatternY $pattern] origin count step
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$origin + $index * $step}]
      if {$y >= [$core yMin] && $y <= [$core yMax]} {
        lappend tracks $y
      }
    }
  }
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box xMin] > $cut_x || [$box xMax] < $cut_x} {
          continue
        }
        foreach y $tracks {
          if {$y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
            dict set blocked $y 1
          }
        }
      }
    }
  }
  set free [expr {[llength $tracks] - [dict size $blocked]}]
  set wires [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
  set usage [expr {$free > 0 ? 100.0 * $wires / $free : 100.0}]
  puts $usage_report [format "%-6s %8d %8d %8d %8.1f" $name $wires [llength $tracks] [dict size $blocked] $usage]
  report_figure centre_${name}_usage_pct [format "%.1f (%d wires on %d free tracks)" $usage $wires $free]
  if {$name eq "M6" && $usage > $::env(GRT_M6_USAGE_MAX)} {
    set failed 1
  }
}
close $usage_report

# Stop on any overflow and on the crossbar layer's use at the centre
if {$overflow > $::env(GRT_OVERFLOW_MAX)} {
  write_db $::env(RESULTS_DIR)/global_route_failed.odb
  error "global_route: $overflow gcell edges over their derated capacity"
}
if {$failed} {
  write_db $::env(RESULTS_DIR)/global_route_failed.odb
  error "global_route: M6 usage at the centre over $::env(GRT_M6_USAGE_MAX)%"
}

write_stage global_route
