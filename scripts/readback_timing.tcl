# Constraint read-back of one mode and corner

source [file join [file dirname [info script]] .. flow views_setup.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set views $::env(READBACK_VIEWS)
set tolerance $::env(READBACK_TOLERANCE_PS)
set sdc $views/${name}_${mode}_$corner.sdc

# Write the results under a temporary name, so that a session that stops
# leaves no result behind
set result_file [open $::env(READBACK_RESULT).new w]

proc result {args} {
  puts $::result_file [join $args]
  puts "\[readback\] [join $args]"
}

# Index commands by their text without numbers
# The timer keeps times as single floats, so numbers are compared apart.
proc command_index {commands} {
  set index {}
  foreach command $commands {
    set words {}
    set numbers {}
    foreach word [split $command " "] {
      if {[string is double -strict $word]} {
        lappend words #
        lappend numbers $word
      } else {
        lappend words $word
      }
    }
    dict lappend index [join $words] $numbers
  }
  return $index
}

proc numbers_match {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach a $first b $second {
    if {abs($a - $b) > 0.01 + 1e-6 * abs($a)} {
      return 0
    }
  }
  return 1
}

result mode $mode
result corner $corner

# Check that the constraints read alone
# Only constraint commands and object queries may stand in the file, with
# no variable, no sourced file and no reference pin.
set allowed {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_clock_groups set_case_analysis set_timing_derate set_load
  set_driving_cell set_input_transition set_max_transition set_max_capacitance set_max_fanout
  set_disable_timing set_clock_sense set_sense set_operating_conditions}
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins list}
set view_commands [sdc_commands $sdc]
set faults {}
foreach command $view_commands {
  set word [lindex [split $command " "] 0]
  if {$word ni $allowed} {
    lappend faults "command $word"
  }
  regsub -all {\{[^\}]*\}} $command {} bare
  foreach {match query} [regexp -all -inline {\[([A-Za-z_]+)} $bare] {
    if {$query ni $queries} {
      lappend faults "query $query"
    }
  }
  if {[string first "\$" $bare] >= 0} {
    lappend faults "variable in: [string range $command 0 60]"
  }
  if {[string first "-reference_pin" $command] >= 0} {
    lappend faults "reference pin in: [string range $command 0 60]"
  }
}
if {[llength $faults]} {
  result FAIL $mode $corner constraints do not read alone: [join [lrange [lsort -unique $faults] 0 4] {; }]
} else {
  result alone pass [llength $view_commands] commands read alone
}

# Read the netlist, its parasitics and the constraints
read_corner_libraries $corner
read_netlist $views/$name.v
read_parasitics $views/${name}_$corner.spef
read_sdc $sdc
enable_checks

# Check that every constraint took hold
# The timer writes back what it holds, so a query that matched nothing
# shows as a missing or changed command.
set echo [file rootname $::env(READBACK_RESULT)].sdc
write_sdc -no_timestamp -digits 6 $echo
set held [command_index [sdc_commands $echo]]
set given [command_index $view_commands]
set changed {}
dict for {key lists} $given {
  if {![dict exists $held $key]} {
    lappend changed $key
    continue
  }
  foreach first [lsort $lists] second [lsort [dict get $held $key]] {
    if {![numbers_match $first $second]} {
      lappend changed $key
      break
    }
  }
}
set added [lmap key [dict keys $held] {
  if {[dict exists $given $key]} continue
  set key
}]
if {[llength $changed] || [llength $added]} {
  result FAIL $mode $corner constraints changed on reading: [llength $changed] lost or changed, \
    [llength $added] added, such as [lindex [concat $changed $added] 0]
} else {
  result held pass [llength $view_commands] commands held on reading
}

# Check that the parasitics cover every loaded net
set unannotated [unannotated_drivers]
if {$unannotated} {
  result FAIL $mode $corner $unannotated drivers with loads have no parasitics
} else {
  result annotated pass every loaded net has parasitics
}

# Compare each port's slack with the one under the reference pins
set reference $::env(READBACK_REFERENCE)/${name}_${mode}_$corner.ports
set here [file rootname $::env(READBACK_RESULT)].ports
write_port_slacks $here
set expected {}
if {[file exists $reference]} {
  set stream [open $reference]
  while {[gets $stream line] >= 0} {
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  close $stream
} else {
  result FAIL $mode $corner has no port slacks from the view session at $reference
}
set stream [open $here]
set off {}
set compared 0
while {[gets $stream line] >= 0} {
  set port [lindex $line 0]
  if {![dict exists $expected $port]} {
    lappend off "$port (not in the reference)"
    continue
  }
  foreach now [lrange $line 1 2] before [dict get $expected $port] side {setup hold} {
    incr compared
    if {$now eq $before} {
      continue
    }
    if {![regexp {^-?[0-9.]+$} $now] || ![regexp {^-?[0-9.]+$} $before] || abs($now - $before) > $tolerance} {
      lappend off "$port $side $now ps against $before"
    }
  }
}
close $stream
if {[llength $off]} {
  result FAIL $mode $corner [llength $off] port slacks moved from the reference pins, such as [lindex $off 0]
} else {
  result ports pass $compared slacks within $tolerance ps of the reference pins
}

# Count registers that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
result unclocked_registers $unclocked

# Count clock gates that pass no clock edge
# A case value of 1 on a gate's enable disables its CLK to GCLK arc in the
# timer, and the registers behind the gate then go untimed.
with_output_to_variable text {report_disabled_edges}
set closed {}
set disabled 0
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  incr disabled
  if {[regexp {^(\S+) CLK GCLK .*\mconstant\M} $line -> gate]} {
    dict set closed $gate 1
  }
}
if {!$disabled} {
  result FAIL $mode $corner the timer reported no disabled edge, though the case values disable some
} elseif {[dict size $closed]} {
  result FAIL $mode $corner [dict size $closed] clock gates pass no clock edge under the case values, \
    such as [lindex [dict keys $closed] 0]
} else {
  result gates pass no clock gate is closed by a case value
}

# Report the worst slack
result setup_ps [format %.3f [worst_slack -max]]
result hold_ps [format %.3f [worst_slack -min]]
report_checks -path_delay max -format full_clock_expanded -digits 3 > [file rootname $::env(READBACK_RESULT)]_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > [file rootname $::env(READBACK_RESULT)]_hold.rpt
close $result_file
file rename -force $::env(READBACK_RESULT).new $::env(READBACK_RESULT)
