# Timing ECO on the routed database

source [file join [file dirname [info script]] backend.tcl]

read_routed_stage final
set block [ord::get_db_block]
set db [ord::get_db]

# Time with the sign-off parasitics where they exist
proc signoff_spef {corner} {
  set patterns [dict get {slow {*slow* *ss* *SS*} fast {*fast* *ff* *FF*}} $corner]
  foreach pattern $patterns {
    set found [glob -nocomplain -directory $::env(SIGNOFF_PARASITICS) $pattern.spef]
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
  }
  return ""
}
set slow_spef [signoff_spef slow]
set fast_spef [signoff_spef fast]
if {$slow_spef ne "" && $fast_spef ne ""} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  report_figure eco_parasitics "sign-off: $slow_spef $fast_spef"
} else {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
  report_figure eco_parasitics "extracted here, none found in $::env(SIGNOFF_PARASITICS)"
}
report_corner_figures eco_before

# The allocator round trip keeps at least 100 ps of setup slack at SS (design
# review DR-12), more than the margin that the other paths get. The ECO sees
# that as a tighter bound on those paths alone: the clock period less the
# review's slack, with latency and uncertainty counted as for the clock. The
# sign-off constraints are not changed.
set allocator_slack_ps 100
set allocator_through [get_pins -hierarchical u_lookup.u_banks.u_allocator*]
set core_period [get_property [get_clocks $::env(CTS_CORE_CLOCK)] period]
set_max_delay [expr {$core_period - $allocator_slack_ps}] \
  -from [all_registers -clock_pins] -through $allocator_through
report_figure eco_allocator_slack_ps [format %.1f [expr {[get_property \
  [find_timing_paths -from [all_registers -clock_pins] -through $allocator_through -sort_by_slack] \
  slack] + $allocator_slack_ps}]]

# Bring the port registers to the mean clock arrival
# Port budgets count from the mean arrival at the registers, and a port
# register must lie within 5% of the period of it at every corner. Where
# port registers lie further than the band from the mean at SS, the clock
# gate ahead of early ones, or the buffer that clocks an early one behind no
# gate, goes one threshold up and the buffer that clocks late ones one
# threshold down. Clock cells keep their footprint, so no wire moves.
proc slow_arrival {pin} {
  return [clock_arrival $pin slow $::env(CTS_CORE_CLOCK)]
}
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
proc swap_threshold {cell steps} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  foreach {from to} $steps {
    if {[string match *$from $master]} {
      set target [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      if {$target ne "NULL"} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $target
        $inst setDoNotTouch $held
        return 1
      }
    }
  }
  return 0
}
set clock_pins {}
foreach pin [all_registers -rise_clock $::env(CTS_CORE_CLOCK) -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {![get_property $cell is_macro] && ![string match $::env(CTS_CLOCK_GATE_PATTERN) [get_property $cell ref_name]]} {
    dict set clock_pins [get_full_name $cell] $pin
  }
}
set port_cells {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::env(CLOCK_REPORT_SKIP_PORTS)} {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
  }
}
set band $::env(ECO_PORT_CLOCK_BAND)
set down_steps [lreverse $::env(VT_STEPS)]
for {set round 0} {$round < 4} {incr round} {
  set late {}
  set early {}
  set all {}
  dict for {name pin} $clock_pins {
    lappend all [slow_arrival $pin]
  }
  set average [mean $all]
  set gates {}
  set furthest 0.0
  foreach name [dict keys $port_cells] {
    if {![dict exists $clock_pins $name]} {
      continue
    }
    set pin [dict get $clock_pins $name]
    set offset [expr {[slow_arrival $pin] - $average}]
    set furthest [expr {max($furthest, abs($offset))}]
    if {$offset < -$band} {
      set cell [clock_driver $pin]
      set gated 0
      for {set depth 0} {$depth < 16 && $cell ne ""} {incr depth} {
        if {[string match $::env(CTS_CLOCK_GATE_PATTERN) [get_property $cell ref_name]]} {
          dict set gates [get_full_name $cell] $cell
          set gated 1
          break
        }
        set cell [clock_driver [get_pins -of_objects $cell -filter "direction==input"]]
      }
      if {!$gated} {
        dict set early [get_full_name $pin] $pin
      }
    } elseif {$offset > $band} {
      dict set late [get_full_name $pin] $pin
    }
  }
  report_figure eco_port_clock "round $round: mean [format %.1f $average] ps, furthest port register [format %.1f $furthest] ps"
  if {$round == 3 || (![dict size $gates] && ![dict size $late] && ![dict size $early])} {
    break
  }
  dict for {name cell} $gates {
    swap_threshold $cell $::env(VT_STEPS)
  }

  # Slow down the buffer that clocks an early register behind no gate, or
  # the one ahead of it once that buffer is RVT
  set swapped {}
  dict for {name pin} $early {
    set cell [clock_driver $pin]
    for {set depth 0} {$depth < 4 && $cell ne ""} {incr depth} {
      if {![string match $::env(CTS_BUFFER_PATTERN) [get_property $cell ref_name]]} {
        break
      }
      if {[dict exists $swapped [get_full_name $cell]]} {
        break
      }
      if {[swap_threshold $cell $::env(VT_STEPS)]} {
        dict set swapped [get_full_name $cell] 1
        break
      }
      set cell [clock_driver [get_pins -of_objects $cell -filter "direction==input"]]
    }
  }

  # Speed up the buffer that clocks a late register, or the one ahead of
  # it once that buffer is SLVT
  dict for {name pin} $late {
    set cell [clock_driver $pin]
    for {set depth 0} {$depth < 4 && $cell ne ""} {incr depth} {
      if {![string match $::env(CTS_BUFFER_PATTERN) [get_property $cell ref_name]]} {
        break
      }
      if {[dict exists $swapped [get_full_name $cell]]} {
        break
      }
      if {[swap_threshold $cell $down_steps]} {
        dict set swapped [get_full_name $cell] 1
        break
      }
      set cell [clock_driver [get_pins -of_objects $cell -filter "direction==input"]]
    }
  }
}

# Note where every cell stands and what it is
# A change of threshold alone keeps the footprint, so cells are compared by
# their name without the threshold's suffix.
proc footprint {inst} {
  regsub $::env(VT_SUFFIX_PATTERN) [[$inst getMaster] getName] {} name
  return $name
}
set fillers [masters_matching $::env(FILL_CELL_PATTERNS)]
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fillers} {
    dict set before [$inst getName] [list [$inst getLocation] [footprint $inst]]
  }
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# Repair only what fails, up to the ECO's own margins
# Setup is repaired where an end fails here. Hold is repaired on the ends
# under the hold margin, since this timing has read hold up to 9.3 ps better
# than the sign-off run on input ends behind the lanes' clock gates, and
# ends from input ports get more; ends over the margins are left as they
# are.
remove_fillers
global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_PORT_EXTRA)

# Recover threshold voltage by slack
# Each round takes the cells with the most setup slack one threshold up,
# SLVT to LVT and LVT to RVT, then takes back the swaps of that round on
# cells left under the floor. The flavours share footprint and pins, so no
# wire moves. Clock cells are held, since a slower clock buffer or gate
# moves the clock of every register behind it.
proc worst_pin_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc higher_threshold {master} {
  foreach {from to} $::env(VT_STEPS) {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
set vt_floor $::env(VT_SETUP_FLOOR)
set vt_held [masters_matching $::env(VT_HELD_CELLS)]
set vt_swaps {}
foreach guard $::env(VT_GUARDS) {
  set round {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || $master in $vt_held} {
      continue
    }
    set higher [$db findMaster [higher_threshold $master]]
    if {$higher eq "NULL" || [worst_pin_slack $inst] < $vt_floor + $guard} {
      continue
    }
    lappend round [list $inst $master]
    $inst swapMaster $higher
  }
  set taken_back 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set kept {}
    foreach entry $round {
      lassign $entry inst master
      if {[worst_pin_slack $inst] < $vt_floor} {
        $inst swapMaster [$db findMaster $master]
        incr taken_back
      } else {
        lappend kept $entry
      }
    }
    if {[llength $kept] == [llength $round]} {
      break
    }
    set round $kept
  }
  lappend vt_swaps [llength $round]
  report_figure eco_vt_round "guard $guard ps: [llength $round] swapped, $taken_back taken back, worst setup [format %.1f [worst_slack -max]] ps"
}
report_figure eco_vt_swaps [tcl::mathop::+ {*}$vt_swaps]
report_corner_figures eco_vt

# Legalize with the unchanged cells locked, so only new and resized ones move
# A cell that changed threshold alone counts as unchanged.
set locked {}
foreach inst [$block getInsts] {
  set key [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $key]
      && [lindex [dict get $before $key] 1] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set key [$inst getName]
  if {[dict exists $before $key] && [dict get $before $key] eq [list [$inst getLocation] [footprint $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]] && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_figure eco_added_cells [expr {[llength [$block getInsts]] - [dict size $before]}]
report_figure eco_rerouted_nets [dict size $touched]
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
filler_placement $fillers
global_connect
check_placement -verbose

# Write the sign-off layout and netlist before extraction, which drops the router's patches
write_stage eco
set name $::env(DESIGN_NAME)
file mkdir $::env(FINAL_DIR)
write_def $::env(FINAL_DIR)/$name.def
write_verilog -remove_cells [masters_matching $::env(PHYSICAL_CELL_PATTERNS)] $::env(FINAL_DIR)/$name.v

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_corner_figures eco
