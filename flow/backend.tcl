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

proc repair_hold {margin {port_extra 0}} {
  set added [repair_hold_on_branches $margin $::env(HOLD_BRANCH_SETUP_FLOOR) \
    $::env(HOLD_CELL) $::env(HOLD_BRANCH_PASSES) $port_extra]
  report_figure hold_branch_cells $added
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0
  }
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
# keep the setup floor with the delay added at the slow corner, so that a
# short branch gets the delay ahead of the point where it meets a late
# path. Ends that start at an input port get port_extra on top of the
# margin. Returns the number of cells added.
proc repair_hold_on_branches {margin floor cell passes {port_extra 0}} {
  set added 0
  set per_cell_ps $::env(HOLD_CELL_FAST_PS)
  set slow_ratio $::env(HOLD_CELL_SLOW_RATIO)
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$margin + $port_extra - 0.05}] -sort_by_slack]
    set placed 0
    set unplaced 0
    set under 0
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
      set chosen ""
      # Points at ports have no pin
      set pins {}
      foreach point [lrange [get_property $end points] 1 end] {
        if {![catch {get_property $point pin} pin] && [get_pins -quiet $pin] ne ""} {
          lappend pins $pin
        }
      }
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
      if {$chosen eq "" || [dict exists $done [get_full_name $chosen]]} {
        incr unplaced
        continue
      }
      dict set done [get_full_name $chosen] 1
      set load $chosen
      for {set step 0} {$step < $count} {incr step} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
          -buffer_name hold_branch -net_name hold_branch]
        set load [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction==input"]
        incr added
      }
      incr placed
    }
    report_figure hold_branch_pass "$pass: $under ends under [format %.1f $margin] ps, $placed repaired, $unplaced left, worst hold [format %.1f [worst_slack -min -corner fast]] ps"
    if {!$under} {
      break
    }
  }
  return $added
}
