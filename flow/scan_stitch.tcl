# Scan chain stitching by location

source [file join [file dirname [info script]] common.tcl]

# Read the layout alone, since timing would follow every new connection
read_stage place 0

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell whether a flop takes data from a flop of another clock
proc takes_other_clock {flop own_clock} {
  set frontier [list [$flop findITerm D]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        if {[clock_port $clock_pin] ne $own_clock} {
          return 1
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Order items {object x y} in columns, up one column and down the next
proc serpentine {items column_width} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set column [expr {int($x / $column_width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $object $x $y]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $entry 2 end]
  }
  return $ordered
}

# Order one group of flops in columns, entering at the end nearest a point
proc group_order {items column_width x y} {
  set ordered [serpentine $items $column_width]
  lassign [lindex $ordered 0] first first_x first_y
  lassign [lindex $ordered end] last last_x last_y
  if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the scan flops by the port of their clock
set clock_of_net {}
set chains_by_clock [dict create $::env(SCAN_FUNC_CLOCK) {} $::env(SCAN_APB_CLOCK) {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net $clock_net]} {
    dict set clock_of_net $clock_net [clock_port [$inst findITerm CLK]]
  }
  set clock [dict get $clock_of_net $clock_net]
  if {![dict exists $chains_by_clock $clock]} {
    error "scan_stitch: [$inst getName] has no scan clock (traced to '$clock')"
  }
  dict lappend chains_by_clock $clock [concat $inst [center $inst]]
}

# Group the core flops by the clock tree that will serve them
# Flops behind one clock gate share their tree, and free flops share the
# tap of their slice. A scan link between two groups sees the skew and the
# derate of both branches, so each group is stitched as one run.
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] + [um $::env(FP_WEST_WIDTH)]}]
set slices $::env(FP_SLICES)
set slice_width [expr {([$core xMax] - $west_edge) / double($slices)}]
set groups [dict create]
foreach item [dict get $chains_by_clock $::env(SCAN_FUNC_CLOCK)] {
  lassign $item inst x y
  set clock_net [[$inst findITerm CLK] getNet]
  if {[llength [$clock_net getBTerms]]} {
    set slice [expr {max(0, min($slices - 1, int(floor(($x - $west_edge) / $slice_width))))}]
    set key "free $slice"
  } else {
    set key [$clock_net getName]
  }
  dict lappend groups $key $item
}
report_figure scan_groups [dict size $groups]

# Join the groups in columns by their centres
# The centres lie far sparser than the flops, so their columns are four
# flop columns wide.
set column_width [um $::env(SCAN_COLUMN_WIDTH)]
set centres {}
dict for {key items} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
  lappend centres [list $key $x $y]
}
set core_flops {}
set x [$core xMin]
set y [$core yMin]
foreach centre [serpentine $centres [expr {4 * $column_width}]] {
  set run [group_order [dict get $groups [lindex $centre 0]] $column_width $x $y]
  lassign [lindex $run end] -> x y
  set core_flops [concat $core_flops $run]
}

# Cut the joined runs into chains of equal length
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chains $chain [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
dict set chains $::env(SCAN_PCLK_CHAIN) \
  [serpentine [dict get $chains_by_clock $::env(SCAN_APB_CLOCK)] $column_width]

set buffer_master [$db findMaster $::env(SCAN_EN_BUFFER)]
set scan_out_nets {}
dict for {chain members} $chains {
  set clock [expr {$chain == $::env(SCAN_PCLK_CHAIN) ? $::env(SCAN_APB_CLOCK) : $::env(SCAN_FUNC_CLOCK)}]
  set flops [lmap member $members {lindex $member 0}]

  # Shift falling-edge flops first, so no bit moves two stages in one cycle
  set falling {}
  set rising {}
  foreach flop $flops {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set flops [concat $falling $rising]

  # End the chain on no flop that takes data from another clock
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    if {![takes_other_clock [lindex $flops $last] $clock]} {
      break
    }
  }
  if {$last < [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 $last-1] [lrange $flops $last+1 end] [list [lindex $flops $last]]]
  }

  # Connect scan_in, each flop's output to the next scan input, scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend scan_out_nets [$scan_out getNet]
    $scan_out disconnect
  }
  lassign [center [lindex $flops end]] x y
  set buffer [new_buffer "scan_out_buf_$chain" $buffer_master $x $y]
  [$buffer findITerm A] connect $net
  set out_net [new_net "scan_out_$chain"]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net

  # Count the links that leave a clock net and the chain's length
  set crossings 0
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr crossings
    }
    lassign [center $from] from_x from_y
    lassign [center $to] to_x to_y
    incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  report_figure scan_chain "$chain $clock [llength $flops] flops, $crossings clock net changes, [format %.0f [dbu_to_um $length]] um"
}

# Remove the tie cells and buffers that held scan_out low
foreach net $scan_out_nets {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Collect the scan enables: scan flops and clock gates tied off in synthesis
set sinks {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || ![regexp {^SDF|^ICG} $cell]} {
    continue
  }
  set net [$enable getNet]
  if {[regexp {^ICG} $cell] && $net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $enable disconnect
  }
  lappend sinks [concat $enable [center $inst]]
}
report_figure scan_enable_pins [llength $sinks]

# Build a buffer tree for scan_en by location
set fanout $::env(SCAN_EN_LEAF_FANOUT)
set level 0
while {[llength $sinks] > $fanout} {
  set ordered [serpentine $sinks [expr {$column_width << $level}]]
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    set index [llength $next]
    set buffer [new_buffer "scan_en_buf_${level}_$index" $buffer_master $x $y]
    set net [new_net "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set sinks $next
  incr level
}
set scan_en_net [[$block findBTerm $::env(SCAN_EN_PORT)] getNet]
foreach item $sinks {
  [lindex $item 0] connect $scan_en_net
}
report_figure scan_enable_levels $level

write_stage scan_stitch
