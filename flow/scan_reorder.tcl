# Scan chain reorder by clock tree

set block [ord::get_db_block]

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a net back through buffers to the scan flop or input port behind it
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the net that a clock leaf's tree grew from
# The tree builder's buffers are climbed; the trunk cells are held with
# dont-touch, so a free flop stops at the tap of its slice and a gated flop
# at its clock gate.
proc clock_group {leaf} {
  set net $leaf
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match $::env(CTS_BUFFER_PATTERN) [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Order items {inst x y} in columns, entering at the end nearest a point
proc serpentine_from {items column_width x y} {
  set keyed {}
  foreach item $items {
    lassign $item inst item_x item_y
    set column [expr {int($item_x / $column_width)}]
    set height [expr {$column % 2 ? -$item_y : $item_y}]
    lappend keyed [list $column $height $inst $item_x $item_y]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $entry 2 end}]
  lassign [lindex $ordered 0] -> first_x first_y
  lassign [lindex $ordered end] -> last_x last_y
  if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

# Trace every chain from its scan_in port to its scan_out port
set scan_flops {}
set next_of {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    error "scan_reorder: the scan input of [$inst getName] is not driven by a flop or port"
  }
  if {[dict exists $next_of $source]} {
    set name [expr {[string match scan_in* $source] ? $source : [$source getName]}]
    error "scan_reorder: two scan inputs follow $name"
  }
  dict set next_of $source $inst
}

proc trace_chain {chain} {
  upvar next_of next_of
  set block [ord::get_db_block]
  set flops {}
  set current "scan_in\[$chain\]"
  while {[dict exists $next_of $current]} {
    set current [dict get $next_of $current]
    lappend flops $current
    if {[llength $flops] > [dict size $next_of]} {
      error "scan_reorder: chain $chain loops"
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {![llength $flops] || $scan_out eq "NULL" || [scan_source [$scan_out getNet]] ne [lindex $flops end]} {
    error "scan_reorder: chain $chain does not reach scan_out\[$chain\] from its last flop"
  }
  return $flops
}

set chains {}
set traced 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  dict set chains $chain [trace_chain $chain]
  incr traced [llength [dict get $chains $chain]]
}
if {$traced != [llength $scan_flops]} {
  error "scan_reorder: $traced of [llength $scan_flops] scan flops lie on the chains"
}

# Note each flop's place, leaf and tree
set place_of {}
set leaf_of {}
set group_of {}
set group_cache {}
foreach inst $scan_flops {
  dict set place_of $inst [scan_center $inst]
  set leaf [[$inst findITerm CLK] getNet]
  dict set leaf_of $inst $leaf
  if {![dict exists $group_cache $leaf]} {
    dict set group_cache $leaf [clock_group $leaf]
  }
  dict set group_of $inst [dict get $group_cache $leaf]
}

# Find the clock net that feeds a clock net, through a buffer or a clock gate
proc clock_parent {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match $::env(CTS_BUFFER_PATTERN) $master]} {
    return [[$inst findITerm A] getNet]
  }
  if {[string match $::env(CTS_CLOCK_GATE_PATTERN) $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  return ""
}

# List a clock net's own flops and its child nets as branches of a walk
proc tree_branches {net own children} {
  set found {}
  if {[dict exists $own $net]} {
    lappend found [list flops $net]
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lappend found [list branch $child]
    }
  }
  return $found
}

# Order items {inst x y} by a walk of the clock tree above them
# A scan link sees the skew and derate of the clock paths below the net
# that its two flops share, so each branch is finished before the next is
# begun. Branches are taken nearest first from the last flop, the first
# leaf's branch first and the last leaf's branch last.
proc tree_order {items x y first_leaf last_leaf} {
  upvar #0 leaf_of leaf_of parent_of parent_of column_width column_width
  if {![llength $items]} {
    return {}
  }

  # Build the tree above the items
  set own {}
  set under {}
  set children {}
  set edges {}
  foreach item $items {
    set net [dict get $leaf_of [lindex $item 0]]
    dict lappend own $net $item
    for {set depth 0} {$depth < 64} {incr depth} {
      dict lappend under $net $item
      if {![dict exists $parent_of $net]} {
        dict set parent_of $net [clock_parent $net]
      }
      set parent [dict get $parent_of $net]
      if {![dict exists $edges $parent $net]} {
        dict set edges $parent $net 1
        dict lappend children $parent $net
      }
      if {$parent eq ""} {
        break
      }
      set net $parent
    }
  }
  foreach {path leaf} [list first_path $first_leaf last_path $last_leaf] {
    set $path {}
    for {set net $leaf} {$net ne ""} {set net [dict get $parent_of $net]} {
      dict set $path $net 1
      if {![dict exists $parent_of $net]} {
        dict set parent_of $net [clock_parent $net]
      }
    }
  }

  set order {}
  set stack [list [tree_branches "" $own $children]]
  while {[llength $stack]} {
    set open [lindex $stack end]
    if {![llength $open]} {
      set stack [lrange $stack 0 end-1]
      continue
    }

    # Take the first leaf's branch first, else the nearest, keeping the
    # last leaf's branch for the end
    set pick -1
    set best_distance Inf
    for {set index 0} {$index < [llength $open]} {incr index} {
      lassign [lindex $open $index] kind net
      if {($kind eq "flops" && $net eq $first_leaf) || ($kind eq "branch" && [dict exists $first_path $net])} {
        set pick $index
        break
      }
      if {[llength $open] > 1 && (($kind eq "flops" && $net eq $last_leaf) || ($kind eq "branch" && [dict exists $last_path $net]))} {
        continue
      }
      foreach item [dict get [expr {$kind eq "flops" ? $own : $under}] $net] {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$distance < $best_distance} {
          set pick $index
          set best_distance $distance
        }
      }
    }
    lassign [lindex $open $pick] kind net
    lset stack end [lreplace $open $pick $pick]

    if {$kind eq "branch"} {
      lappend stack [tree_branches $net $own $children]
      continue
    }
    set run [serpentine_from [dict get $own $net] $column_width $x $y]
    lassign [lindex $run end] -> x y
    lappend order {*}[lmap item $run {lindex $item 0}]
  }
  if {[llength $order] != [llength $items]} {
    error "scan_reorder: the clock tree walk placed [llength $order] of [llength $items] flops"
  }
  return $order
}

# Reorder each core chain by its clock tree
# Both ends stay as stitched, which keeps the ports, the scan-out buffer
# and the rule on the last flop. The pclk chain is left as it is.
set column_width [um $::env(SCAN_COLUMN_WIDTH)]
set parent_of {}
set new_chains {}
dict for {chain flops} $chains {
  if {$chain == $::env(SCAN_PCLK_CHAIN) || [llength $flops] < 3} {
    dict set new_chains $chain $flops
    continue
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # Keep the falling-edge flops ahead of the rising-edge ones
  set falling {}
  set rising {}
  foreach inst [lrange $flops 1 end-1] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling [concat $inst [dict get $place_of $inst]]
    } else {
      lappend rising [concat $inst [dict get $place_of $inst]]
    }
  }
  lassign [dict get $place_of $first] x y
  set order [list $first]
  set first_leaf [dict get $leaf_of $first]
  if {[llength $falling]} {
    lappend order {*}[tree_order $falling $x $y $first_leaf ""]
    lassign [dict get $place_of [lindex $order end]] x y
    set first_leaf ""
  }
  lappend order {*}[tree_order $rising $x $y $first_leaf [dict get $leaf_of $last]]
  lappend order $last

  set edges [lmap inst $order {string match SDFL* [[$inst getMaster] getName]}]
  if {[lsearch -exact [lrange $edges [lsearch -exact $edges 0] end] 1] >= 0} {
    error "scan_reorder: chain $chain has a falling-edge flop after a rising-edge one"
  }
  dict set new_chains $chain $order
}

# Count the links within one leaf and within one tree, and their length
proc link_figures {chains} {
  upvar leaf_of leaf_of group_of group_of place_of place_of
  set links 0
  set same_leaf 0
  set same_group 0
  set length 0
  dict for {chain flops} $chains {
    if {$chain == $::env(SCAN_PCLK_CHAIN)} {
      continue
    }
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      incr links
      if {[dict get $leaf_of $from] eq [dict get $leaf_of $to]} {
        incr same_leaf
      }
      if {[dict get $group_of $from] eq [dict get $group_of $to]} {
        incr same_group
      }
      lassign [dict get $place_of $from] from_x from_y
      lassign [dict get $place_of $to] to_x to_y
      incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
  }
  return [list $links $same_leaf $same_group [dbu_to_um $length]]
}
lassign [link_figures $chains] links leaf_before group_before length_before
lassign [link_figures $new_chains] links leaf_after group_after length_after

# Move each scan input whose flop has a new predecessor
set changed 0
set released {}
dict for {chain flops} $new_chains {
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set scan_in [$to findITerm SI]
    if {[scan_source [$scan_in getNet]] eq $from} {
      continue
    }
    set output [$from findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$from getName]_scan"]
      $output connect $net
    }
    lappend released [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect $net
    incr changed
  }
}

# Remove the nets left without a load, and the buffers that drove only them
set removed_cells 0
set removed_nets 0
set pending [lsort -unique $released]
set destroyed {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [[$driver getInst] findITerm SI] eq "NULL"} {
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
  incr removed_nets
}

# Trace the chains again and compare them with the order asked for
set next_of {}
foreach inst $scan_flops {
  dict set next_of [scan_source [[$inst findITerm SI] getNet]] $inst
}
dict for {chain flops} $new_chains {
  if {[trace_chain $chain] ne $flops} {
    error "scan_reorder: chain $chain does not trace in its new order"
  }
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[dict get $leaf_of $from] ne [dict get $leaf_of $to]} {
      incr changes
    }
  }
  report_figure scan_reorder_chain "$chain [llength $flops] flops, $changes leaf changes"
}

report_figure scan_reorder_links_changed "$changed of $links"
report_figure scan_reorder_same_leaf_links "$leaf_before before, $leaf_after after"
report_figure scan_reorder_same_tree_links "$group_before before, $group_after after"
report_figure scan_reorder_link_um [format "%.0f before, %.0f after" $length_before $length_after]
report_figure scan_reorder_removed "$removed_cells buffers, $removed_nets nets"
