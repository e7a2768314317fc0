# Shared set-up of the stages from clock tree to hand-off

source [file join [file dirname [info script]] common.tcl]

# Load the slow and the fast corner; the macros carry their typical view in both
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(WC_MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(BC_MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Read a stage behind the clock tree at both corners, with the port budgets
# taken against the built tree
proc read_routed_stage {name} {
  read_corners
  read_db $::env(RESULTS_DIR)/$name.odb
  source $::env(SET_RC_TCL)
  set_layers
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# Repair setup and hold at both corners
# Hold is repaired on the branches first; the repair of the router's own
# takes what is left under 0.
proc repair_both_corners {hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_hold $hold_margin
}

# Report setup and hold slack at each corner
proc report_corner_figures {stage} {
  foreach corner {slow fast} {
    report_figure ${stage}_${corner}_setup_ps [format %.1f [worst_slack -max -corner $corner]]
    report_figure ${stage}_${corner}_hold_ps [format %.1f [worst_slack -min -corner $corner]]
  }
}

proc masters_matching {patterns} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $patterns {
        if {[string match $pattern [$master getName]]} {
          lappend found [$master getName]
          break
        }
      }
    }
  }
  return $found
}

# Read a clock's rising arrival at a pin, midway between early and late
proc clock_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp "\\($clock \\^\\) r +(-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no rising $clock arrival at [get_full_name $pin] in the $corner corner"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Repair hold at the fast corner on the branch that has setup slack
# For each end under the margin, the worst hold path is walked back from
# its end. Delay cells go in front of the first input pin whose late paths
# keep the setup floor with the delay added at the slow corner. Ends that
# start at an input port get port_extra on top of the margin. With
# end_pins, only the paths to those pins are repaired. Returns the number
# of cells added.
proc repair_hold_on_branches {margin floor cell passes {port_extra 0} {end_pins {}}} {
  set added 0
  set per_cell_ps $::env(HOLD_CELL_FAST_PS)
  set slow_ratio $::env(HOLD_CELL_SLOW_RATIO)
  set scope {}
  if {[llength $end_pins]} {
    set scope [list -to $end_pins]
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [find_timing_paths {*}$scope -path_delay min -scenes fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$margin + $port_extra - 0.05}] -sort_by_slack]
    set under 0
    set placed 0
    set cells 0
    set no_room 0
    set shared 0
    set unread {}
    set done {}
    foreach end $ends {
      set end_margin $margin
      if {[get_ports -quiet [get_full_name [get_property $end startpoint]]] ne ""} {
        set end_margin [expr {$margin + $port_extra}]
      }
      set need [expr {$end_margin - [get_property $end slack]}]
      if {$need < 0.05} {
        continue
      }
      incr under
      set count [expr {int(ceil($need / $per_cell_ps))}]

      # Read the pins of the path with the point's own pin method
      # get_property fails on the points of the 1,024th to 2,047th path
      # end that the router finds in a session, as if they had no pin. An
      # end whose path cannot be read stops the repair, so that it is
      # never taken for an end without setup room.
      set pins {}
      set readable 1
      foreach point [lrange [get_property $end points] 1 end] {
        if {[catch {$point pin} pin] || $pin in {"" NULL}} {
          set readable 0
          break
        }
        lappend pins $pin
      }
      if {!$readable} {
        lappend unread [get_full_name [get_property $end endpoint]]
        continue
      }

      # Walk back to the first input pin that keeps the setup floor
      set chosen ""
      for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
        set pin [lindex $pins $index]
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup - $slow_ratio * $count * $per_cell_ps >= $floor} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        incr no_room
        continue
      }
      if {[dict exists $done [get_full_name $chosen]]} {
        incr shared
        continue
      }
      dict set done [get_full_name $chosen] 1

      # Chain the delay cells in front of the chosen pin
      set load $chosen
      for {set step 0} {$step < $count} {incr step} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
          -buffer_name hold_branch -net_name hold_branch]
        set load [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction==input"]
        incr cells
        incr added
      }
      incr placed
    }
    report_figure hold_branch_pass [format "%d: %d ends under %.1f ps, %d repaired with %d cells, %d left (%d without setup room, %d behind a pin already delayed), worst hold %.1f ps, worst setup %.1f ps" \
      $pass $under $margin $placed $cells [expr {$no_room + $shared + [llength $unread]}] \
      $no_room $shared [worst_hold $end_pins] [worst_slack -max]]
    if {[llength $unread]} {
      error "repair_hold_on_branches: no pins read on the paths to [llength $unread] ends, first [lindex $unread 0]"
    }

    # Stop once a pass adds nothing, since the next would find the same
    if {!$under || !$placed} {
      break
    }
  }
  return $added
}

# Report the worst hold slack at the fast corner, over the given ends or all
proc worst_hold {end_pins} {
  if {![llength $end_pins]} {
    return [worst_slack -min -corner fast]
  }
  set worst [find_timing_paths -to $end_pins -path_delay min -scenes fast \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    return INF
  }
  return [get_property [lindex $worst 0] slack]
}

# Repair hold on the branches, then what is left under 0
# The router's own repair takes every end under 0 in the design, not only
# those given, so it runs only where one of them fails.
proc repair_hold {margin {port_extra 0} {end_pins {}}} {
  set added [repair_hold_on_branches $margin $::env(HOLD_BRANCH_SETUP_FLOOR) \
    $::env(HOLD_CELL) $::env(HOLD_BRANCH_PASSES) $port_extra $end_pins]
  report_figure hold_branch_cells $added
  if {[worst_hold $end_pins] < 0} {
    repair_timing -hold -hold_margin 0
  }
}
