# Floorplan and scan check of the placed design

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: $::failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_physical {master} {
  return [string match "CORE_*" [$master getType]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}

# Floorplan: utilization and outline
if {$::env(CHECK_STAGE) eq "floorplan"} {
  puts "Floorplan: [file tail $::env(CHECK_DEF)]"
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]

  # Compare with the outline frozen at RTL freeze
  lassign $::env(DIE_SIZE) frozen_die_width frozen_die_height
  lassign $::env(CORE_SIZE) frozen_core_width frozen_core_height
  check {abs($die_x2 - $die_x1 - $frozen_die_width) < 1e-3 && abs($die_y2 - $die_y1 - $frozen_die_height) < 1e-3} \
    [format "die %.3f x %.3f um against the frozen %s" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $::env(DIE_SIZE)]
  check {abs($core_width - $frozen_core_width) < 1e-3 && abs($core_height - $frozen_core_height) < 1e-3} \
    [format "core %.3f x %.3f um against the frozen %s" $core_width $core_height $::env(CORE_SIZE)]

  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master]} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
  check {abs($utilization - $::env(CORE_UTILIZATION)) <= 0.5} \
    [format "starting utilization %.2f%% against %s%%" $utilization $::env(CORE_UTILIZATION)]
  set aspect [expr {$core_height / $core_width}]
  check {abs($aspect - $::env(CORE_ASPECT_RATIO)) <= 0.01} \
    [format "core %.1f x %.1f um, aspect %.3f against %s" $core_width $core_height $aspect $::env(CORE_ASPECT_RATIO)]
  finish
}

# Placed design
puts "Placed design: [file tail $::env(CHECK_DEF)]"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set west_edge [expr {$core_x1 + $::env(FP_WEST_WIDTH)}]
set slice_width [expr {($core_x2 - $west_edge) / $::env(FP_SLICES)}]

# Macros: count, orientation, slices and tiers
set banks {}
set edge_rams {}
set degree_rams {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq $::env(FP_BANK_MACRO)} {
    lappend banks $inst
  } elseif {$cell eq $::env(FP_EDGE_MACRO)} {
    lappend edge_rams $inst
  } elseif {$cell eq $::env(FP_DEGREE_MACRO)} {
    lappend degree_rams $inst
  }
}
check {[llength $banks] == 8 && [llength $edge_rams] == 2 && [llength $degree_rams] == 4} \
  "macros: [llength $banks] hash banks, [llength $edge_rams] edge memories, [llength $degree_rams] degree banks"
set slices {}
foreach bank $banks {
  lassign [box_um [$bank getBBox]] x1 y1 x2 y2
  set slice [expr {int((($x1 + $x2) / 2 - $west_edge) / $slice_width)}]
  lappend slices $slice
  check {[$bank getOrient] eq $::env(FP_BANK_ORIENT) && $x1 >= $west_edge + $slice * $slice_width - 1e-3 \
    && $x2 <= $west_edge + ($slice + 1) * $slice_width + 1e-3} \
    "[$bank getName] in slice $slice, [$bank getOrient]"
}
check {[lsort -integer $slices] eq {0 1 2 3 4 5 6 7}} "one hash bank in each slice"
foreach ram $edge_rams {
  set name [$ram getName]
  if {[string match $::env(FP_STAGING_PATTERN) $name]} {
    set want $::env(FP_STAGING_ORIENT)
  } else {
    set want $::env(FP_CSR_ORIENT)
  }
  check {[$ram getOrient] eq $want} "$name [$ram getOrient], pins toward its logic"
}
set tier_middle [expr {([um [[[lindex $edge_rams 0] getBBox] yMin]] + [um [[[lindex $edge_rams 0] getBBox] yMax]]) / 2.0}]
foreach ram $degree_rams {
  lassign [box_um [$ram getBBox]] x1 y1 x2 y2
  set want [expr {($y1 + $y2) / 2 > $tier_middle ? $::env(FP_STAGING_ORIENT) : $::env(FP_CSR_ORIENT)}]
  check {[$ram getOrient] eq $want} "[$ram getName] [$ram getOrient] in its tier"
}
set bank_bottom [um [[[lindex $banks 0] getBBox] yMin]]
set memory_top [um [[[lindex $edge_rams 0] getBBox] yMax]]
check {$bank_bottom > $memory_top} "bank row north of the memory row"

# Keep-outs: every macro under a blockage with its halo, no cell inside
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_um [$blockage getBBox]]
}
set macros [concat $banks $edge_rams $degree_rams]
set covered 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x1 y1 x2 y2
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$kx1 <= $x1 - $halo_x + 1e-3 && $ky1 <= $y1 - $halo_y + 1e-3 && $kx2 >= $x2 + $halo_x - 1e-3 && $ky2 >= $y2 + $halo_y - 1e-3} {
      incr covered
      break
    }
  }
}
check {$covered == [llength $macros]} "$covered of [llength $macros] macros inside a keep-out with their halo"
set intruders 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![is_physical $master]} {
    incr cells
  }
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "no cell inside a keep-out ($cells cells placed)"

# Pins: sides, slices and layers
set wrong_side 0
set wrong_layer 0
set wrong_slice 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr wrong_side
    puts "        $name has no pin shape"
    continue
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  lassign [box_um [lindex [[lindex $pins 0] getBoxes] 0]] x1 y1 x2 y2
  if {$y2 >= $die_y2 - 1e-3} {
    set side top
  } elseif {$y1 <= $die_y1 + 1e-3} {
    set side bottom
  } elseif {$x1 <= $die_x1 + 1e-3} {
    set side left
  } else {
    set side right
  }
  if {[string match s_edge_* $name]} {
    set want top
  } elseif {[string match m_node_* $name] || [string match m_csr_* $name]} {
    set want bottom
  } else {
    set want left
  }
  if {$side ne $want} {
    incr wrong_side
    puts "        $name on the $side edge, not the $want"
  }
  set layers [expr {$side eq "left" ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]
  if {$layer ni $layers} {
    incr wrong_layer
    puts "        $name on $layer"
  }
  if {[regexp {^s_edge_tdata\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {$bit / 32}]
    set x [expr {($x1 + $x2) / 2}]
    if {$x < $west_edge + $lane * $slice_width || $x > $west_edge + ($lane + 1) * $slice_width} {
      incr wrong_slice
    }
  }
}
check {$wrong_side == 0} "pins on their edges"
check {$wrong_layer == 0} "pins on $::env(IO_PLACER_V) north and south, $::env(IO_PLACER_H) west"
check {$wrong_slice == 0} "each lane's input word above its slice"

# Routing layers: signals up to M7, M8 and M9 for supply only
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
check {$top_signal <= [[$tech findLayer M7] getRoutingLevel]} "signal routing up to $::env(MAX_ROUTING_LAYER)"
set signal_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_signal} {
        incr signal_above
      }
    }
  }
}
check {$signal_above == 0} "no signal shape above $::env(MAX_ROUTING_LAYER)"

# Scan: chains from scan_in to scan_out, their clocks and ends
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}
proc takes_other_clock {flop own_clock} {
  set frontier [list [$flop findITerm D]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL" || [set driver [driver_of $net]] eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[clock_port [$inst findITerm CLK]] ne $own_clock} {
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

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Find the scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
  set scan_pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_pins $iterm
        continue
      }
      set inputs 0
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output $pin
        }
      }
      if {$inputs == 1 && $output ne "NULL" && [$inst findITerm CLK] eq "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return [list $scan_pins $ports]
}

set on_chains 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set want [expr {$chain == $::env(SCAN_PCLK_CHAIN) ? $::env(SCAN_APB_CLOCK) : $::env(SCAN_FUNC_CLOCK)}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last NULL
  set broken ""
  set ports {}
  while {1} {
    if {$net eq "NULL"} {
      set broken ", open"
      break
    }
    lassign [scan_loads $net] scan_pins ports
    if {[llength $scan_pins] > 1} {
      set broken ", forked at [$net getName]"
      break
    }
    if {[llength $scan_pins] == 0} {
      break
    }
    set last [[lindex $scan_pins 0] getInst]
    incr length
    dict set clocks [clock_port [$last findITerm CLK]] 1
    set net [[$last findITerm QN] getNet]
    if {$length > 1000000} {
      set broken ", in a loop"
      break
    }
  }
  set ends_on_port [expr {"scan_out\[$chain\]" in $ports}]
  incr on_chains $length
  check {$broken eq "" && $ends_on_port && $length > 0} "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops$broken"
  check {[dict keys $clocks] eq [list $want]} "chain $chain clocked by [join [dict keys $clocks] {, }] only, against $want"
  if {$last ne "NULL"} {
    check {![takes_other_clock $last $want]} "chain $chain ends on [$last getName], which takes no data from another clock"
  }
}
check {$on_chains == $scan_flops} "$on_chains of $scan_flops scan flops on the chains"

finish
