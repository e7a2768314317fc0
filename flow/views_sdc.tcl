# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] views_setup.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set spef $::env(FINAL_DIR)/${name}_$corner.spef
set source_sdc constraints/${name}_$mode.sdc
read_corner_libraries $corner
read_netlist $::env(FINAL_DIR)/$name.v
read_parasitics $spef

# Read the mode's constraints on the built tree
# The port budgets then count from a register near the mean clock arrival.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
enable_checks

# Collect the load pins behind a net's buffers and inverters, with the value
# each one sees
proc case_loads {net value} {
  set loads {}
  set todo [list [list $net $value]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net level
    set todo [lrange $todo 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next [expr {[get_property $lib_cell is_inverter] ? !$level : $level}]
        lappend todo [list [get_nets -of_objects $output] $next]
        continue
      }
      lappend loads $pin $level
    }
  }
  return $loads
}

# List the clock gates whose clock arc a constant disables
proc closed_gates {} {
  with_output_to_variable text {report_disabled_edges}
  set gates {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) CLK GCLK .*\mconstant\M} $line -> gate]} {
      dict set gates $gate 1
    }
  }
  return [dict keys $gates]
}

# List the enables of a gate that a constant holds at 1
proc held_enables {gate} {
  with_output_to_variable text [list report_constant [get_cells $gate]]
  set enables {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(ENA|SE)\s+1\s*$} $line -> enable]} {
      lappend enables $enable
    }
  }
  return $enables
}

# Find the pins where a held enable leaves the logic ahead of its buffers
# These are the gate's own pin, the buffers' inputs, and the inputs of the
# combinational cell that drives them.
proc gate_inputs {gate enable registers} {
  set pin [get_pins $gate/$enable]
  set found [list [get_full_name $pin]]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $registers [get_full_name $cell]]} {
      break
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set pin $inputs
      lappend found [get_full_name $pin]
      continue
    }
    foreach input $inputs {
      lappend found [get_full_name $input]
    }
    break
  }
  return $found
}

# Move each case value that closes clock gates off its port or pin
# The timer passes no clock edge through a clock gate whose ENA or SE pin is
# held at 1, although the gate is then open, so every register behind it would
# go untimed. Such a value is set instead on each other pin that it reaches
# through buffers and inverters, and the pins that lead to the gates' enables
# are left free.
set work $::env(RESULTS_DIR)/views
file mkdir $work
set closed [closed_gates]
set case_moves {}
if {[llength $closed]} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set free {}
  foreach gate $closed {
    foreach enable [held_enables $gate] {
      foreach pin [gate_inputs $gate $enable $registers] {
        dict set free $pin 1
      }
    }
  }
  set case_file $work/${name}_${mode}_$corner.case.sdc
  write_sdc -no_timestamp $case_file
  foreach command [sdc_commands $case_file] {
    if {![regexp {^set_case_analysis ([01]) \[(get_ports|get_pins) \{([^\}]+)\}\]$} $command -> value kind object_name]} {
      continue
    }
    if {$kind eq "get_ports"} {
      set object [get_ports $object_name]
      set net [get_nets -quiet $object_name]
    } else {
      set object [get_pins $object_name]
      set net [get_nets -quiet -of_objects $object]
    }
    if {![llength $net]} {
      error "views_sdc: no net behind the case value on $object_name"
    }
    set loads [case_loads $net $value]
    set left 0
    foreach {pin level} $loads {
      if {[dict exists $free [get_full_name $pin]]} {
        incr left
      }
    }
    if {!$left} {
      continue
    }
    unset_case_analysis $object
    set moved 0
    foreach level {0 1} {
      set pins {}
      foreach {pin pin_level} $loads {
        if {$pin_level == $level && ![dict exists $free [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
      if {[llength $pins]} {
        set_case_analysis $level $pins
        incr moved [llength $pins]
      }
    }
    lappend case_moves $object_name $value $moved $left
    report_figure view_${mode}_${corner}_case_moved "$object_name=$value to $moved pins, $left left free"
  }
}
set still_closed [llength [closed_gates]]
report_figure view_${mode}_${corner}_closed_gates "[llength $closed] before, $still_closed after"
if {$still_closed} {
  error "views_sdc: $still_closed clock gates still pass no clock edge"
}

# Read the parasitics again, since the budgets asked for arrivals before
# the loads were set
read_parasitics $spef
report_figure view_${mode}_${corner}_setup_ps [format %.1f [worst_slack -max]]
report_figure view_${mode}_${corner}_hold_ps [format %.1f [worst_slack -min]]
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
  report_figure view_${mode}_${corner}_[get_name $clock]_mean_ps [format %.1f [dict get $means [get_name $clock]]]
}

# Keep each port's slack for the read-back
write_port_slacks $work/${name}_${mode}_$corner.ports

# Write the constraints as the timer holds them, one command a line
set raw $work/${name}_${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 6 $raw
set commands [sdc_commands $raw]

# Read a clock's rising arrival at a reference pin, early for -min and late for -max
proc reference_arrival {pin clock side} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views_sdc: no rising $clock arrival at $pin"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

# Turn each port delay against a reference pin into a delay against the clock port
set plain {}
set converted 0
set references {}
set output_latency {}
set bounds {}
set false_paths {}
foreach command $commands {
  if {[regexp {^set_false_path -from \[get_ports \{([^\}]+)\}\] -to \[get_ports \{([^\}]+)\}\]$} $command -> false_from false_to]} {
    dict set false_paths $false_from $false_to 1
  }
  if {[regexp {^set_max_delay -ignore_clock_latency -from (.*) (-?[0-9.]+)$} $command -> from value]
      && ![regexp {\-to |-through |get_clocks|get_pins} $from]} {
    lappend bounds $value [regexp -all -inline {get_ports \{[^\}]+\}} $from]
  } elseif {[regexp {^set_min_delay .*-ignore_clock_latency} $command]} {
    error "views_sdc: no rule to make this bound plain: $command"
  }
  if {![string match "*-reference_pin*" $command]} {
    lappend plain $command
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $command -> verb direction value options pin port]
      || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]
      || [string match "*-clock_fall*" $options]
      || [regexp -all {\-(min|max)\M} $options] != 1} {
    error "views_sdc: cannot make this command plain: $command"
  }
  regexp {\-(min|max)\M} $options -> side
  if {![dict exists $references $pin $clock $side]} {
    dict set references $pin $clock $side [reference_arrival $pin $clock $side]
  }
  set arrival [dict get $references $pin $clock $side]
  if {$direction eq "input"} {
    set delay [expr {$value + $arrival}]
  } else {
    set delay [expr {$value - $arrival}]
    if {$side eq "max"} {
      dict lappend output_latency $port $arrival
    }
  }
  lappend plain [format "%s %.6f %s \[get_ports {%s}\]" $verb $delay $options $port]
  incr converted
}
report_figure view_${mode}_${corner}_port_delays $converted

# Bound again each output that a bound from input ports reaches
# Such a bound ignores clock latency, but the plain output delay now holds
# the reference latency. Shortened by that latency, the path keeps the
# requirement that it had against the reference pin.
set outputs [lmap port [all_outputs] {get_full_name $port}]
set rebound {}
foreach {value sources} $bounds {
  set reached {}
  foreach source $sources {
    regexp {\{([^\}]+)\}} $source -> source_name
    foreach end [get_fanout -from [get_ports $source_name] -endpoints_only] {
      set end_name [get_full_name $end]
      if {$end_name in $outputs && [dict exists $output_latency $end_name]
          && ![dict exists $false_paths $source_name $end_name]} {
        dict lappend reached $end_name "\[get_ports {$source_name}\]"
      }
    }
  }
  dict for {port froms} $reached {
    set latency [lsort -unique [dict get $output_latency $port]]
    if {[llength $latency] != 1} {
      error "views_sdc: $port has output delays of several clocks under a bound"
    }
    set froms [lsort -unique $froms]
    set from [lindex $froms 0]
    if {[llength $froms] > 1} {
      set from "\[list [join $froms]\]"
    }
    lappend rebound [format "set_max_delay -ignore_clock_latency -from %s -to \[get_ports {%s}\] %.6f" \
      $from $port [expr {$value - $latency}]]
  }
}
report_figure view_${mode}_${corner}_rebound [llength $rebound]

# Write the hand-off file with the arrivals that the delays hold
set sdc $::env(FINAL_DIR)/${name}_${mode}_$corner.sdc
set stream [open $sdc w]
puts $stream "# Bacolod-SRU constraints, $mode mode, $corner corner"
puts $stream "# Written by flow/views_sdc.tcl from $source_sdc on the final layout."
puts $stream "# Port delays count from the clock edge at the clock port. Each is the budget plus the"
puts $stream "# clock arrival at the register below, late for -max and early for -min, in ps."
dict for {pin clocks} $references {
  dict for {clock sides} $clocks {
    set times [lmap side {min max} {
      if {![dict exists $sides $side]} continue
      format "%s %.1f" $side [dict get $sides $side]
    }]
    puts $stream "#   $clock: [join $times {, }] at $pin (mean of all registers [format %.1f [dict get $means $clock]])"
    report_figure view_${mode}_${corner}_${clock}_reference "[join $times {, }] at $pin"
  }
}
foreach {object_name value moved left} $case_moves {
  puts $stream "# The case value $value of $object_name stands on the $moved pins that it reaches through"
  puts $stream "# buffers, bar $left that lead to clock gate enables, since a timer passes no clock edge"
  puts $stream "# through a gate whose enable is held at 1."
}
puts $stream [join $plain \n]
if {[llength $rebound]} {
  puts $stream "# The reset pins' bound ignores clock latency, so where it reaches an output it is cut"
  puts $stream "# by the latency that the output delay holds."
  puts $stream [join $rebound \n]
}
close $stream
