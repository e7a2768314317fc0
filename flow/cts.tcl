# Clock tree

source [file join [file dirname [info script]] backend.tcl]

read_corners
read_db $::env(RESULTS_DIR)/detail_place.odb
source $::env(SET_RC_TCL)
set_layers
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [string match $::env(CTS_CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]
}

# Buffers that drive clock nets
proc clock_tree_buffers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match $::env(CTS_BUFFER_PATTERN) [[[$driver getInst] getMaster] getName]]} {
      lappend found [[$driver getInst] getName]
    }
  }
  return $found
}

# Collect a clock's nets and sinks from its port through the clock gates
# Returns {nets gated_nets register_pins macro_pins}.
proc clock_network {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set nets {}
  set gated {}
  set registers {}
  set macros {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $iterm
      } elseif {[is_clock_gate $inst]} {
        lappend registers $iterm
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          lappend gated [$out getNet]
          lappend pending [$out getNet]
        }
      } else {
        lappend registers $iterm
      }
    }
  }
  return [list $nets $gated $registers $macros]
}

# Disconnect the macro clock pins
# The tree builder would put the macros on a tree of their own, clocked
# well ahead of the registers, so they are hung on the register tree after.
set macro_pins {}
foreach port $::env(CTS_CLOCK_PORTS) {
  lassign [clock_network $port] nets gated registers macros
  dict set networks $port [list $nets $gated $registers]
  foreach iterm $macros {
    lappend macro_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  report_figure clock_sinks "$port [llength $registers] registers, [llength $gated] gated nets, [llength $macros] macro pins"
}

# Find the slices and the trunk height
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_x1 [dbu_to_um [$core xMax]]
set west_edge [expr {$core_x0 + $::env(FP_WEST_WIDTH)}]
set slices $::env(FP_SLICES)
set slice_width [expr {($core_x1 - $west_edge) / $slices}]
set bank_bottom 1e9
set memory_top -1e9
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $::env(FP_BANK_MACRO)} {
    set bank_bottom [expr {min($bank_bottom, [dbu_to_um [[$inst getBBox] yMin]])}]
  } elseif {$name in [list $::env(FP_EDGE_MACRO) $::env(FP_DEGREE_MACRO)]} {
    set memory_top [expr {max($memory_top, [dbu_to_um [[$inst getBBox] yMax]])}]
  }
}
if {$bank_bottom > $memory_top + 1e8 || $memory_top < 0} {
  error "cts: bank row or memory row not found"
}
set trunk_y [expr {($bank_bottom + $memory_top) / 2}]
set center_x [expr {($west_edge + $core_x1) / 2}]
report_figure trunk_um [format "y %.2f, centre x %.2f, slice width %.2f" $trunk_y $center_x $slice_width]

set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  error "cts: no cell $::env(CTS_TRUNK_BUFFER)"
}
set trunk_cells {}
set trunk_nets {}

proc trunk_buffer {name x y input} {
  upvar trunk_master master trunk_cells cells trunk_nets nets
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {[um $x] - $width / 2}] [expr {[um $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend cells $inst
  lappend nets $output
  return $output
}

# Build the unloaded spine from the west port to the centre of the strip
set clock_port [$block findBTerm $::env(CTS_CORE_CLOCK)]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [dbu_to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [dbu_to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set entry_x [expr {$core_x0 + 1.0}]
set rise [expr {abs($trunk_y - $port_y)}]
set spine_length [expr {$rise + $center_x - $entry_x}]
set step $::env(CTS_SPINE_STEP)
set count [expr {max(1, int(ceil($spine_length / $step)))}]
set spacing [expr {$spine_length / $count}]
set net $port_net
for {set index 0} {$index < $count} {incr index} {
  set along [expr {$index * $spacing}]
  if {$along < $rise} {
    set x $entry_x
    set y [expr {$port_y + ($trunk_y > $port_y ? $along : -$along)}]
  } else {
    set x [expr {$entry_x + $along - $rise}]
    set y $trunk_y
  }
  set net [trunk_buffer clk_spine_$index $x $y $net]
}
report_figure spine_um [format "%.1f in %d buffers" $spine_length $count]

# Build the balanced tree from the centre to one tap per slice
# Node i of a level covers an equal run of slices and stands at its middle,
# so every tap sees the same wire from the root.
if {$slices & ($slices - 1)} {
  error "cts: the slice count $slices is no power of two"
}
set level_nets [list $net]
set span $slices
set level 0
while {$span >= 1} {
  set next {}
  set nodes [expr {$slices / $span}]
  for {set index 0} {$index < $nodes} {incr index} {
    set x [expr {$west_edge + ($index + 0.5) * $span * $slice_width}]
    set input [lindex $level_nets [expr {$index / 2}]]
    if {$span == 1} {
      set name clk_tap_$index
    } else {
      set name clk_tree_${level}_$index
    }
    lappend next [trunk_buffer $name $x $trunk_y $input]
  }
  set level_nets $next
  set span [expr {$span / 2}]
  incr level
}
set tap_nets $level_nets
report_figure tree_levels $level

# Move the core clock's sinks onto the tap of their slice
# The west block hangs on the tap of slice 0.
lassign [dict get $networks $::env(CTS_CORE_CLOCK)] nets gated registers
set per_slice [lrepeat $slices 0]
foreach iterm $registers {
  if {[$iterm getNet] ne $port_net} {
    continue
  }
  set x [dbu_to_um [lindex [center_of [$iterm getInst]] 0]]
  set slice [expr {int(floor(($x - $west_edge) / $slice_width))}]
  set slice [expr {max(0, min($slices - 1, $slice))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $slice]
  lset per_slice $slice [expr {[lindex $per_slice $slice] + 1}]
}
report_figure tap_sinks $per_slice

# Legalize and hold the trunk
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# Route the trunk at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the trees behind the clock gates first
# A second call then builds the trees under the taps and of the slow
# clocks, and takes the gated trees below it as they stand, so that it can
# allow for their delay. A gated tree starts from a small buffer, since an
# ICGx1 drives it and few of its trees hold over 100 registers.
set gated_nets {}
set upper_nets {}
foreach port $::env(CTS_CLOCK_PORTS) {
  lassign [dict get $networks $port] nets gated registers
  foreach net [lreverse $gated] {
    lappend gated_nets [$net getName]
  }
  if {$port ne $::env(CTS_CORE_CLOCK)} {
    lappend upper_nets [[lindex $nets 0] getName]
  }
}
set upper_nets [concat $upper_nets [lmap net $tap_nets {$net getName}]]
foreach nets [list $gated_nets $upper_nets] root [list $::env(CTS_GATED_ROOT_BUFFER) $::env(CTS_ROOT_BUFFER)] {
  if {![llength $nets]} {
    continue
  }
  clock_tree_synthesis -clk_nets $nets \
    -buf_list $::env(CTS_BUFFERS) -root_buf $root \
    -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr $::env(CTS_APPLY_NDR) {*}$::env(CTS_TOOL_ARGS)

  # Hold each built tree as it stands
  # Left free, the second call balanced the gated trees by taking 1,779 of
  # their buffers to BUFx12f SLVT, half of the block's standard-cell
  # leakage, and later setup repair moved clock edges the same way.
  set tree_buffers [clock_tree_buffers]
  set_dont_touch $tree_buffers
  report_figure tree_buffers [llength $tree_buffers]
}

# Find the leaf nets under a clock net, through the tree's buffers
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::env(CTS_BUFFER_PATTERN) $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro on the register tree beside the nearest leaf
# A macro clock pin loads a leaf buffer as much as a dozen registers, so
# each macro gets a buffer of its own on the net that feeds that leaf, which
# puts it at the depth of the registers around it.
set leaf_cache {}
set macro_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
set macro_buffers {}
foreach entry $macro_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  if {![dict exists $leaf_cache [$root getId]]} {
    dict set leaf_cache [$root getId] [leaf_nets $root]
  }
  set leaves [dict get $leaf_cache [$root getId]]
  if {![llength $leaves]} {
    error "cts: [$inst getName]/[[$iterm getMTerm] getName] finds no register leaf under [$root getName]"
  }
  set key [list [$inst getName] [$root getName]]
  if {![dict exists $macro_buffers $key]} {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach net $leaves {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [center_of [$driver getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set parent [[[$best getInst] findITerm A] getNet]
    set name clk_macro_[dict size $macro_buffers]
    set buffer [odb::dbInst_create $block $macro_master $name]
    lassign [center_of [$best getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    dict set macro_buffers $key $output
    report_figure macro_clock "[$inst getName] [$parent getName] [format %.1f [dbu_to_um $best_distance]]"
  }
  $iterm connect [dict get $macro_buffers $key]
}
global_connect

# Reorder the scan chains along the built trees
# A link between flops on different leaves sees their skew and the derate of
# both branches, and would take a hold buffer.
source [file join [file dirname [info script]] scan_reorder.tcl]

# Give a clock with too few registers for a tree one buffer
foreach port $::env(CTS_CLOCK_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set driven 0
  foreach iterm [$net getITerms] {
    if {[string match $::env(CTS_BUFFER_PATTERN) [[[$iterm getInst] getMaster] getName]]} {
      set driven 1
    }
  }
  if {!$driven} {
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
      -buffer_name ${port}_root -net_name ${port}_root
    report_figure clock_root_buffer $port
  }
}

# Hold the macro and root buffers as well
set_dont_touch [clock_tree_buffers]

# Take the port budgets against the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_figures cts_built

# Repair timing at both corners and legalize
# Hold is repaired here only where it fails. The margin waits for the
# repair on the global routes, whose parasitics move hold by several
# picoseconds either way.
repair_both_corners $::env(CTS_HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_figures cts

foreach corner {slow fast} {
  report_clock_skew -corner $corner > $::env(REPORTS_DIR)/cts_skew_$corner.rpt
  report_clock_latency -corner $corner > $::env(REPORTS_DIR)/cts_latency_$corner.rpt
}
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_hold.rpt
report_timing_figures cts

write_stage cts
