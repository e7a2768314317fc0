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
proc repair_both_corners {hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $hold_margin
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
