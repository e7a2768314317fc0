# Shared stage set-up

proc read_libraries {} {
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(WC_MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

proc setup_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc read_stage {name {timing 1}} {
  if {$timing} {
    read_libraries
  }
  read_db $::env(RESULTS_DIR)/$name.odb
  if {$timing} {
    setup_timing
  }
}

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Report one figure of the stage in a form that make prints
proc report_figure {name value} {
  puts "\[stage\] $name $value"
}

# Report setup slack by clock group and the share of SLVT cells
proc report_timing_figures {stage} {
  report_figure ${stage}_wns_ps [format %.1f [worst_slack -max]]
  report_figure ${stage}_tns_ps [format %.1f [total_negative_slack -max]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      report_figure ${stage}_${name}_wns_ps [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "CORE_*" [$master getType]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  report_figure ${stage}_cells $cells
  report_figure ${stage}_slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}
