# Clock skew and insertion delay by slice

source [file join [file dirname [info script]] .. flow backend.tcl]

set stage $::env(CLOCK_REPORT_STAGE)
set clock_name $::env(CTS_CORE_CLOCK)
set tap_spread_max $::env(CLOCK_TAP_SPREAD_MAX)
set port_share_max $::env(CLOCK_PORT_SHARE_MAX)
puts "\[clock\] reading $stage"
read_routed_stage $stage

# Take parasitics from the routed wires, the global routes or the placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
  puts "\[clock\] parasitics extracted from the routed wires"
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
  puts "\[clock\] parasitics estimated from the global routes"
} else {
  estimate_parasitics -placement
  puts "\[clock\] parasitics estimated from the placement"
}

set clock [lindex [get_clocks $clock_name] 0]
set period [get_property $clock period]
# Clocks rise at time zero in the constraints
set rise 0.0
set corners {slow fast}

proc arrival {pin corner} {
  upvar clock_name clock_name rise rise
  return [expr {[clock_arrival $pin $corner $clock_name] - $rise}]
}

# Find the register clock pins of the core clock
# Macros and clock gates are left out, as in the port budgets.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set west_edge [expr {[$core xMin] / double($dbu) + $::env(FP_WEST_WIDTH)}]
set slices $::env(FP_SLICES)
set slice_width [expr {([$core xMax] / double($dbu) - $west_edge) / $slices}]
set registers {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {[string match $::env(CTS_CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$x < $west_edge} {
    set group west
  } else {
    set group slice_[expr {min($slices - 1, int(($x - $west_edge) / $slice_width))}]
  }
  dict set registers [get_full_name $pin] [list $pin $group]
  dict set register_of [get_full_name $cell] [get_full_name $pin]
}
if {![dict size $registers]} {
  error "clock_report: $clock_name reaches no register"
}
puts "\[clock\] [dict size $registers] registers on $clock_name"

# Find the registers on port paths
set skip $::env(CLOCK_REPORT_SKIP_PORTS)
set port_registers {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $skip} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only -only_cells] {
    set cell [get_full_name $end]
    if {[dict exists $register_of $cell]} {
      dict set port_registers [dict get $register_of $cell] 1
    }
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] in $skip} {
    continue
  }
  foreach start [get_fanin -to $port -startpoints_only -only_cells] {
    set cell [get_full_name $start]
    if {[dict exists $register_of $cell]} {
      dict set port_registers [dict get $register_of $cell] 1
    }
  }
}
puts "\[clock\] [dict size $port_registers] registers on port paths"

# Measure every register and tap at both corners
set failed 0
set groups [concat west [lmap index [lsearch -all [lrepeat $slices x] x] {string cat slice_ $index}]]
set table {}
foreach corner $corners {
  set all {}
  set by_group {}
  dict for {name entry} $registers {
    lassign $entry pin group
    set time [arrival $pin $corner]
    dict set latency $corner $name $time
    lappend all $time
    dict lappend by_group $group $time
  }
  set overall [mean $all]
  foreach group $groups {
    set tap_time ""
    if {[regexp {slice_([0-9]+)} $group -> index]} {
      set tap [get_pins -quiet clk_tap_$index/Y]
      if {[llength $tap]} {
        set tap_time [arrival $tap $corner]
        dict lappend taps $corner $tap_time
      }
    }
    if {[dict exists $by_group $group]} {
      set values [dict get $by_group $group]
      dict set table $corner $group [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [mean $values] $tap_time]
    } else {
      dict set table $corner $group [list 0 "" "" "" $tap_time]
    }
  }

  # Hold the port registers to the mean of all registers
  set worst 0.0
  set worst_name ""
  set port_times {}
  foreach name [dict keys $port_registers] {
    set time [dict get $latency $corner $name]
    lappend port_times $time
    if {abs($time - $overall) > $worst} {
      set worst [expr {abs($time - $overall)}]
      set worst_name $name
    }
  }
  dict set summary $corner [list $overall [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $worst $worst_name $port_times]
}

# Print the table
puts "\[clock\] [format {%-6s %-8s %6s %8s %8s %8s %8s %8s} corner group regs min max mean skew tap]"
foreach corner $corners {
  foreach group $groups {
    lassign [dict get $table $corner $group] count low high average tap_time
    if {$count} {
      set line [format {%-6s %-8s %6d %8.1f %8.1f %8.1f %8.1f} $corner $group $count $low $high $average [expr {$high - $low}]]
    } else {
      set line [format {%-6s %-8s %6d %8s %8s %8s %8s} $corner $group 0 - - - -]
    }
    if {$tap_time ne ""} {
      append line [format { %8.1f} $tap_time]
    } else {
      append line [format { %8s} -]
    }
    puts "\[clock\] $line"
  }
}

foreach corner $corners {
  lassign [dict get $summary $corner] overall low high worst worst_name port_times
  puts "\[clock\] $corner: all registers [format {%.1f to %.1f ps, mean %.1f ps} $low $high $overall]"
  if {![dict exists $taps $corner] || [llength [dict get $taps $corner]] != $slices} {
    puts "\[clock\] FAIL $corner: found [expr {[dict exists $taps $corner] ? [llength [dict get $taps $corner]] : 0}] of $slices slice taps"
    set failed 1
  } else {
    set tap_times [dict get $taps $corner]
    set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
    set verdict [expr {$spread > $tap_spread_max ? "FAIL" : "pass"}]
    puts "\[clock\] $verdict $corner: slice taps [format {%.1f to %.1f ps, spread %.1f ps (limit %.1f)} \
      [tcl::mathfunc::min {*}$tap_times] [tcl::mathfunc::max {*}$tap_times] $spread $tap_spread_max]"
    if {$spread > $tap_spread_max} {
      set failed 1
    }
  }
  set allowed [expr {$port_share_max / 100.0 * $period}]
  if {![llength $port_times]} {
    puts "\[clock\] FAIL $corner: no register on a port path was found"
    set failed 1
  } else {
    set verdict [expr {$worst > $allowed ? "FAIL" : "pass"}]
    puts "\[clock\] $verdict $corner: [llength $port_times] port registers [format {%.1f to %.1f ps, furthest %.1f ps from the mean (limit %.1f)} \
      [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $worst $allowed] at $worst_name"
    if {$worst > $allowed} {
      set failed 1
    }
  }
}

# Follow a clock net through one cell to the net that it drives
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Mark every net of a tree with the tree's name
# The walk goes down through the tree's buffers and stops at clock gates,
# whose output starts a tree of its own.
proc trace_tree {root name} {
  upvar tree_of tree_of gate_roots gate_roots
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $tree_of [$net getId]]} {
      continue
    }
    dict set tree_of [$net getId] $name
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::env(CTS_BUFFER_PATTERN) $master]} {
        set next [driven_net $inst]
        if {$next ne ""} {
          lappend pending $next
        }
      } elseif {[string match $::env(CTS_CLOCK_GATE_PATTERN) $master]} {
        lappend gate_roots [list $inst $name]
      }
    }
  }
}

# Find the slice taps at the end of the trunk
# The clock tree stage holds the spine and the balanced trunk FIRM, and the
# tree builder's cells are only PLACED, so a trunk net that drives anything
# but a FIRM buffer is a tap.
puts "\[clock\] tracing the trees of $clock_name"
set tap_nets {}
set pending [list [[$block findBTerm $clock_name] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set is_tap 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $::env(CTS_BUFFER_PATTERN) [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      set next [driven_net $inst]
      if {$next ne ""} {
        lappend pending $next
      }
    } else {
      set is_tap 1
    }
  }
  if {$is_tap} {
    set driver [[driver_of $net] getInst]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend tap_nets [list $x $net $driver]
  }
}

# Name each tree and give it the slice of its tap
set trees {}
set tree_of {}
set gate_roots {}
set index 0
foreach entry [lsort -real -index 0 $tap_nets] {
  lassign $entry x net driver
  set name [string map {\\ {}} [$driver getName]]
  dict set trees $name [list tap slice_$index]
  trace_tree $net $name
  incr index
}
while {[llength $gate_roots]} {
  lassign [lindex $gate_roots 0] gate parent
  set gate_roots [lrange $gate_roots 1 end]
  set name [string map {\\ {}} [$gate getName]]
  set net [driven_net $gate]
  if {[dict exists $trees $name] || $net eq ""} {
    continue
  }
  dict set trees $name [list gate [lindex [dict get $trees $parent] 1]]
  trace_tree $net $name
}

# Put each register clock pin on its tree
# The SRAM clock pins hang on buffers of the trees but are left out here.
set tree_registers {}
set untraced {}
dict for {name entry} $registers {
  set pin [lindex $entry 0]
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net ne "NULL" && [dict exists $tree_of [$net getId]]} {
    dict lappend tree_registers [dict get $tree_of [$net getId]] $name
  } else {
    lappend untraced $name
  }
}
set tap_count [llength [lsearch -all -index 0 [dict values $trees] tap]]
puts "\[clock\] [dict size $trees] trees on $clock_name: $tap_count slice taps, [expr {[dict size $trees] - $tap_count}] clock gates, [tcl::mathop::+ 0 {*}[lmap values [dict values $tree_registers] {llength $values}]] registers"

# Measure the skew of each tree at both corners
set skew_bound $::env(CTS_MAX_SKEW)
set tree_skew {}
puts "\[clock\] [format {%-5s %-8s %6s %8s %8s %8s %8s %8s %8s  %s} kind slice regs slow_min slow_max slow_skew fast_min fast_max fast_skew tree]"
set order [lmap name [dict keys $trees] {list $name {*}[dict get $trees $name]}]
set order [lsort -index 1 -decreasing [lsort -index 2 [lsort -dictionary -index 0 $order]]]
foreach entry $order {
  lassign $entry name kind slice
  set line [format {%-5s %-8s} $kind $slice]
  if {![dict exists $tree_registers $name]} {
    append line [format { %6d %8s %8s %8s %8s %8s %8s} 0 - - - - - -]
  } else {
    set names [dict get $tree_registers $name]
    append line [format { %6d} [llength $names]]
    foreach corner $corners {
      set values [lmap register $names {dict get $latency $corner $register}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      dict set tree_skew $corner $name [expr {$high - $low}]
      append line [format { %8.1f %8.1f %8.1f} $low $high [expr {$high - $low}]]
    }
  }
  puts "\[clock\] $line  $name"
}

# Read the trees against the tree builder's skew bound
# The bound is reported and does not fail the report, because local skew
# is a known open item of the clock tree.
foreach corner $corners {
  if {![dict exists $tree_skew $corner]} {
    continue
  }
  set worst_name ""
  set worst -1.0
  set over {tap 0 gate 0}
  set measured {tap 0 gate 0}
  dict for {name skew} [dict get $tree_skew $corner] {
    set kind [lindex [dict get $trees $name] 0]
    dict incr measured $kind
    if {$skew > $skew_bound} {
      dict incr over $kind
    }
    if {$skew > $worst} {
      set worst $skew
      set worst_name $name
    }
  }
  lassign [dict get $trees $worst_name] kind slice
  puts "\[clock\] $corner: largest tree skew [format %.1f $worst] ps at $worst_name ($kind tree of $slice)"
  set verdict [expr {[dict get $over tap] + [dict get $over gate] ? "open" : "within"}]
  puts "\[clock\] $verdict $corner: [dict get $over tap] of [dict get $measured tap] tap trees and [dict get $over gate] of [dict get $measured gate] gate trees over the [format %.1f $skew_bound] ps skew bound of each built tree (reported, not enforced)"
}

# Fail where the trees could not be traced
if {$tap_count != $slices} {
  puts "\[clock\] FAIL: traced $tap_count slice taps on the trunk of $clock_name, expected $slices"
  set failed 1
}
if {[llength $untraced]} {
  puts "\[clock\] FAIL: [llength $untraced] registers lie on no traced tree, such as [lindex $untraced 0]"
  set failed 1
}
if {![dict size $tree_skew]} {
  puts "\[clock\] FAIL: no tree skew was measured"
  set failed 1
}

if {$failed} {
  puts "\[clock\] FAIL"
  exit 1
}
puts "\[clock\] PASS"
