# Hand-off view set-up

source [file join [file dirname [info script]] common.tcl]

# Libraries of one corner; the macros carry their typical view in both
proc read_corner_libraries {corner} {
  switch -- $corner {
    slow {
      set libs [concat $::env(WC_NLDM_LIB_FILES) $::env(WC_MACRO_LIB_FILES)]
    }
    typ {
      set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(TC_MACRO_LIB_FILES)]
    }
    fast {
      set libs [concat $::env(BC_NLDM_LIB_FILES) $::env(BC_MACRO_LIB_FILES)]
    }
    default {
      error "unknown corner $corner"
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Read the sign-off layout
proc read_final_layout {} {
  read_physical
  read_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def
}

# Read a netlist of the block
# The hierarchy that the netlist keeps lets the parasitics find the TAP's
# and the synchronizers' own nets, which the flat layout names with a '/'.
proc read_netlist {file} {
  read_physical
  read_verilog $file
  link_design $::env(DESIGN_NAME)
}

# Read parasitics with the divider that the file declares
proc read_parasitics {spef} {
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Count drivers with loads that the parasitics leave out
# Unused inputs, such as the low APB address bits, have no net to annotate.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set count 0
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      incr count
    }
  }
  return $count
}

# Time recovery, removal and clock gating checks, as sign-off does
proc enable_checks {} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# Split constraints into commands, one a line
proc sdc_commands {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set commands {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

# Write the worst setup and hold slack through each port
proc write_port_slacks {file} {
  set stream [open $file w]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $stream "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $stream
}
