# Abstract and timing model read-back

source [file join [file dirname [info script]] .. flow views_setup.tcl]

set name $::env(DESIGN_NAME)
set views $::env(READBACK_VIEWS)
set untimed $::env(READBACK_UNTIMED)

# Write the results under a temporary name, so that a session that stops
# leaves no result behind
set result_file [open $::env(READBACK_RESULT).new w]

proc result {args} {
  puts $::result_file [join $args]
  puts "\[readback\] [join $args]"
}

# Compare a view's pins with the netlist's ports
proc compare_pins {view pins} {
  set missing {}
  set turned {}
  dict for {port direction} $::ports {
    if {![dict exists $pins $port]} {
      lappend missing $port
    } elseif {[dict get $pins $port] ne $direction} {
      lappend turned "$port ([dict get $pins $port])"
    }
  }
  set extra [lmap pin [dict keys $pins] {
    if {[dict exists $::ports $pin]} continue
    set pin
  }]
  if {[llength $missing]} {
    result FAIL $view lacks [llength $missing] ports: [lrange $missing 0 7]
  }
  if {[llength $turned]} {
    result FAIL $view gives [llength $turned] ports another direction: [lrange $turned 0 7]
  }
  if {[llength $extra]} {
    result FAIL $view has [llength $extra] pins that the netlist lacks: [lrange $extra 0 7]
  }
  if {![llength $missing] && ![llength $turned] && ![llength $extra]} {
    result pins pass $view: [dict size $pins] pins match the netlist's ports
  }
}

# Read the netlist and list its ports
read_netlist $views/$name.v
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
result netlist ports [dict size $ports] instances [llength [$block getInsts]]

# Tell whether a net is driven by a tie cell, through buffers or inverters
proc tied {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set inputs {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      return 1
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Find the ports that need no arc: inputs that nothing reads, outputs
# that a tie cell drives, and ports held by case analysis
set idle {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {([$bterm getIoType] eq "INPUT" && !$loads) || ([$bterm getIoType] eq "OUTPUT" && [tied $net])} {
    dict set idle [$bterm getName] 1
  }
}
foreach port [dict keys $ports] {
  foreach pattern $untimed {
    if {[string match $pattern $port]} {
      dict set idle $port 1
    }
  }
}
result netlist ports without arcs allowed [dict size $idle]
set stream [open [file join [file dirname $::env(READBACK_RESULT)] ports.txt] w]
dict for {port direction} $ports {
  puts $stream "$port $direction"
}
close $stream

# Read the die of the sign-off layout
set stream [open $::env(FINAL_DIR)/$name.def]
set die {}
while {[gets $stream line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    break
  }
}
close $stream
if {![llength $die]} {
  error "readback: no DIEAREA in $::env(FINAL_DIR)/$name.def"
}

# Abstract: pins, supplies and size
read_lef $views/$name.lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  result FAIL LEF has no macro $name
} else {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  result lef_size {*}$size
  if {abs([lindex $size 0] - [lindex $die 0]) > 0.001 || abs([lindex $size 1] - [lindex $die 1]) > 0.001} {
    result FAIL LEF size $size differs from the die $die
  }
  set pins {}
  set supplies {}
  set shapeless {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    if {![llength [$mterm getMPins]]} {
      lappend shapeless [$mterm getName]
    }
  }
  compare_pins LEF $pins
  if {[llength $shapeless]} {
    result FAIL LEF has [llength $shapeless] pins without shapes: [lrange $shapeless 0 7]
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    result FAIL LEF supply pins are [lsort $supplies], not VDD and VSS
  } else {
    result supplies pass LEF: VDD and VSS
  }
}

# Timing models: pins and arcs at each corner
foreach corner $::env(VIEW_CORNERS) {
  set view ${name}_$corner.lib
  read_liberty $views/$view
  set cell [lindex [get_lib_cells -quiet ${name}_$corner/$name] 0]
  if {$cell eq ""} {
    result FAIL $view has no cell $name
    continue
  }

  # Collect the bit pins; a bus counts through its bits
  set pins {}
  set bits {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [$member bus_name] [sta::liberty_port_direction $member]
        dict lappend bits [$port bus_name] [$member bus_name]
      }
      $members finish
    } else {
      dict set pins [$port bus_name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  compare_pins $view $pins

  # Find the pins that some arc reaches or leaves
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    foreach end [list [$arcs from] [$arcs to]] {
      if {$end eq "NULL"} {
        continue
      }
      set pin [$end bus_name]
      if {[dict exists $bits $pin]} {
        foreach bit [dict get $bits $pin] {
          dict set timed $bit 1
        }
      } else {
        dict set timed $pin 1
      }
    }
  }
  set bare {}
  dict for {pin direction} $pins {
    if {![dict exists $timed $pin] && ![dict exists $idle $pin]} {
      lappend bare $pin
    }
  }
  if {[llength $bare]} {
    result FAIL $view has [llength $bare] pins without an arc: [lrange $bare 0 7]
  } else {
    result arcs pass $view: arcs on [dict size $timed] pins, none missing
  }
}
close $result_file
file rename -force $::env(READBACK_RESULT).new $::env(READBACK_RESULT)
