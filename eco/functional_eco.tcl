# Functional ECO on the routed database of release 1.1

source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] repair_hold.tcl]

read_routed_stage eco
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# Plan the patch from the two synthesized netlists
# Changed ends are found by simulation and proof, and every signal that the
# new cones take from the old logic is proved equal to it.
set plan_json $results/functional_eco_plan.json
set plan_tcl $results/functional_eco_plan.tcl
puts "\[eco\] planning the patch"
exec $::env(PYTHON) [file join [file dirname [info script]] cone_diff.py] \
  --start $::env(ECO_START_NETLIST) --new $::env(ECO_NETLIST) --cells $::env(ECO_CELL_SUMMARY) \
  --macro-lefs {*}$::env(MACRO_LEFS) --out $plan_json --tcl $plan_tcl >@ stdout 2>@ stderr

set gates {}
set registers {}
set ends {}
proc eco_gate {name master pins} {
  lappend ::gates [list $name $master $pins]
}
proc eco_register {name master siblings clock} {
  lappend ::registers [list $name $master $siblings $clock]
}
proc eco_end {inst pin reference new_register} {
  lappend ::ends [list $inst $pin $reference $new_register]
}
source $plan_tcl
report_figure functional_eco_plan "[llength $gates] gates, [llength $registers] registers, [llength $ends] ends"

# Note what the layout holds before the patch
proc footprint {inst} {
  regsub $::env(VT_SUFFIX_PATTERN) [[$inst getMaster] getName] {} name
  return $name
}
set fillers [masters_matching $::env(FILL_CELL_PATTERNS)]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_corner_figures functional_eco_before
global_route -start_incremental

# Find an existing signal of the plan in the layout
# A port's signal is taken behind its input buffer, so that the port keeps
# one load.
proc existing_net {candidates} {
  set block [ord::get_db_block]
  foreach candidate $candidates {
    lassign $candidate inst pin
    if {$inst eq "port"} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
    set found [$block findInst $inst]
    if {$found eq "NULL"} {
      continue
    }
    set iterm [$found findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "no signal of $candidates in the layout"
}

# Create the new registers as scan flops and the new gates
# Gate names take a prefix, since the synthesis names of the new netlist
# can repeat names of the old one. A gate from inside a module of the new
# netlist, such as a synchronizer's output inverter, has a slash in its
# name, which a flat name must not carry: parasitics and netlist readers
# take it for a level of hierarchy.
set prefix eco12_
set created {}
set output_net {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  return $net
}
foreach register $registers {
  lassign $register name master siblings
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} $master -> edge size vt]} {
    set master SDF${edge}x${size}_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  dict set created $name $inst
  dict set output_net [list $name QN] [new_net ${prefix}[string map {[ _ ] _ $ _ . _} $name]_QN]
  [$inst findITerm QN] connect [dict get $output_net [list $name QN]]
}
foreach gate $gates {
  lassign $gate name master pins
  set flat_name [string map {/ _} $name]
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$flat_name]
  dict set created $name $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [[$iterm getMTerm] getName]
      dict set output_net [list $name $pin] [new_net $prefix${flat_name}_$pin]
      $iterm connect [dict get $output_net [list $name $pin]]
    }
  }
}
report_figure functional_eco_created "[dict size $created] cells"

proc reference_net {reference} {
  global output_net block db prefix created
  lassign $reference kind
  if {$kind eq "existing"} {
    return [existing_net [lindex $reference 1]]
  }
  if {$kind eq "new"} {
    return [dict get $output_net [lrange $reference 1 2]]
  }
  # Constants come from a tie cell of their own
  set value [lindex $reference 1]
  set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_L] \
    ${prefix}tie_[dict size $created]]
  dict set created [$tie getName] $tie
  set net [new_net ${prefix}tie_[dict size $created]]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  return $net
}

# Connect the new gates
# Where the old logic holds one signal on several nets, such as the
# buffered copies of a reset, the nearest copy is taken once the cells
# have places.
set choices {}
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $created $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    $iterm connect [reference_net $reference]
    if {[lindex $reference 0] eq "existing" && [llength [lindex $reference 1]] > 1} {
      lappend choices [list $iterm [lindex $reference 1]]
    }
  }
}

# Reconnect the changed ends and note the nets that they leave
set left {}
set clock_ends {}
foreach end $ends {
  lassign $end name pin reference new_register
  if {$pin eq "CLK"} {
    lappend clock_ends $name
    continue
  }
  if {$new_register} {
    set inst [dict get $created $name]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "end $name/$pin is not in the layout"
    }
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend left $old
  }
  $iterm connect [reference_net $reference]
}
report_figure functional_eco_ends "[llength $ends] ends, [llength $clock_ends] of them clock pins of new registers"

# Remove the gates that drive nothing now
# Cells that had no load before the patch stay as they were.
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK QN Q}} {
      return 0
    }
  }
  return 1
}
set removed {}
set frontier $left
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[catch {$net getName}]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![removable $inst] || [has_loads $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        set out [$output getNet]
        if {[$output isOutputSignal] && $out ne "NULL"} {
          $output disconnect
          if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
          }
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  set frontier $next
}
foreach entry $removed {
  puts "\[eco\] removed [lindex $entry 0] ([lindex $entry 1])"
}
report_figure functional_eco_removed [llength $removed]

# Place each new cell at the mean of the pins it connects to
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts [dict values $created]
set fixed_points {}
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [lsearch -exact $new_insts [$other getInst]] < 0} {
        lappend points [pin_point $other]
      }
    }
  }
  dict set fixed_points $inst $points
}
set location {}
foreach inst $new_insts {
  set points [dict get $fixed_points $inst]
  if {[llength $points] == 0} {
    set points [list [list [expr {[[$block getCoreArea] xMin]}] [expr {[[$block getCoreArea] yMin]}]]]
  }
  dict set location $inst [list [mean [lmap p $points {lindex $p 0}]] [mean [lmap p $points {lindex $p 1}]]]
}
# Pull chains of new cells together over a few rounds
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set points [dict get $fixed_points $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [dict exists $location $peer]} {
          lappend points [dict get $location $peer]
        }
      }
    }
    if {[llength $points]} {
      dict set location $inst [list [mean [lmap p $points {lindex $p 0}]] [mean [lmap p $points {lindex $p 1}]]]
    }
  }
}

# Follow a clock net back through buffers and gates to its port
proc clock_port_of_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Take the nearest copy of each signal that has several
set chosen_copies 0
foreach choice $choices {
  lassign $choice iterm candidates
  lassign [dict get $location [$iterm getInst]] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate name pin
    set driver [$block findInst $name]
    if {$name eq "port" || $driver eq "NULL" || [$driver findITerm $pin] eq "NULL"} {
      continue
    }
    lassign [pin_point [$driver findITerm $pin]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best [[$driver findITerm $pin] getNet]
      set best_distance $distance
    }
  }
  if {$best ne "" && $best ne "NULL" && $best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    incr chosen_copies
  }
}
report_figure functional_eco_nearest_copies "$chosen_copies of [llength $choices] pins"

# Buffer the far inputs of new cells at their drivers
# A new gate can sit far from a register that it reads, whose output then
# drives a long wire that the old logic had buffered.
set far_um $::env(ECO_FAR_INPUT_UM)
set feeds 0
foreach inst [dict values $created] {
  lassign [dict get $location $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![dict exists $before [[$driver getInst] getName]]} {
      continue
    }
    lassign [pin_point $driver] dx dy
    if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) < $far_um} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $::env(ECO_FEED_BUFFER) -load_pins $pin \
      -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
      -buffer_name ${prefix}feed -net_name ${prefix}feed]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    dict set location $buffer_inst [list $dx $dy]
    incr feeds
  }
}
report_figure functional_eco_feed_buffers $feeds

# Clock each new register from the leaf net of its nearest sibling
# A sibling shares the register's clock in the new netlist: for a port
# clock, any register whose leaf net is driven by a buffer of that clock's
# tree, and behind a clock gate, the registers of that gate. The new sink
# joins the branch that already clocks registers of the same clock.
set ungated {}
foreach peer [$block getInsts] {
  set clock_pin [$peer findITerm CLK]
  if {$clock_pin eq "NULL" || [$peer findITerm GCLK] ne "NULL" || [$peer isBlock]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match $::env(CTS_BUFFER_PATTERN) [[$driver getMaster] getName]]} {
    dict lappend ungated [clock_port_of_net $net] $peer
  }
}
set sibling_of {}
foreach register $registers {
  lassign $register name master siblings clock
  set inst [dict get $created $name]
  lassign [dict get $location $inst] x y
  set best ""
  set best_distance 1e30
  if {[string match port:* $clock]} {
    set peers [dict get $ungated [string range $clock 5 end]]
  } else {
    set peers [lmap sibling $siblings {$block findInst $sibling}]
  }
  foreach peer $peers {
    if {$peer eq "NULL"} {
      continue
    }
    lassign [pin_point [$peer findITerm CLK]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no sibling of $name in the layout"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  dict set sibling_of $name $best
  puts "\[eco\] $name clocked with [$best getName] on [[[$best findITerm CLK] getNet] getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Stitch each new register into the chain of its sibling
# The new flop goes in front of the nearest scan flop of the same clock,
# taking that flop's scan input and enable.
foreach register $registers {
  lassign $register name master siblings
  set inst [dict get $created $name]
  lassign [dict get $location $inst] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_port_of_net $clock_net]
  set best ""
  set best_distance 1e30
  foreach peer [$block getInsts] {
    if {$peer eq $inst || [$peer findITerm SI] eq "NULL" || [dict exists $created [$peer getName]]} {
      continue
    }
    set si [[$peer findITerm SI] getNet]
    if {$si eq "NULL"} {
      continue
    }
    lassign [pin_point [$peer findITerm CLK]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance && [clock_port_of_net [[$peer findITerm CLK] getNet]] eq $domain} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop on $domain near $name"
  }
  set scan_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts "\[eco\] $name stitched ahead of [$best getName] on $domain"
}

report_figure functional_eco_stitched [llength $registers]

# Put each new cell at its place for timing
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_insts {
  lassign [dict get $location $inst] x y
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - $row_height / 2}]
  $inst setPlacementStatus PLACED
}

# Time the new paths
# Unchanged nets keep the parasitics extracted from their wires, and the
# timer estimates each net whose pins changed from the cells' places.
set repair_ends {}
foreach end $ends {
  lassign $end name pin reference new_register
  if {$pin ne "CLK"} {
    set inst [expr {$new_register ? [dict get $created $name] : [$block findInst $name]}]
    lappend repair_ends [$inst getName]/$pin
  }
}
foreach register $registers {
  lappend repair_ends [[dict get $created [lindex $register 0]] getName]/SI
}
foreach inst $new_insts {
  if {[$inst findITerm SI] ne "NULL"} {
    set scan_out [[$inst findITerm QN] getNet]
    foreach iterm [$scan_out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend repair_ends [[$iterm getInst] getName]/SI
      }
    }
  }
}
set repair_ends [lsort -unique $repair_ends]
report_figure functional_eco_timed_ends [llength $repair_ends]
# Worst slack over the given end pins, both corners
# Pin slacks are read as properties of the pins, since reading the points
# of many path ends in one session fails in the router.
proc worst_of_ends {ends kind} {
  set worst 1e30
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
report_figure functional_eco_new_setup_ps [format %.1f [worst_of_ends $repair_ends max]]
report_figure functional_eco_new_hold_ps [format %.1f [worst_of_ends $repair_ends min]]

# Repair hold on the changed ends and the new scan paths, on their branches
set added [repair_hold_on_branches $::env(ECO_HOLD_MARGIN) $::env(HOLD_BRANCH_SETUP_FLOOR) \
  $::env(HOLD_CELL) $::env(HOLD_BRANCH_PASSES) $::env(ECO_HOLD_PORT_EXTRA) [get_pins $repair_ends]]
report_figure functional_eco_hold_cells $added
report_figure functional_eco_repaired_setup_ps [format %.1f [worst_of_ends $repair_ends max]]
report_figure functional_eco_repaired_hold_ps [format %.1f [worst_of_ends $repair_ends min]]
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
    if {![dict exists $location $inst]} {
      set box [$inst getBBox]
      dict set location $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Make room beside each new cell
# Fill and decap cells within a few sites of the cell's place are taken out,
# and the cell is legalized with every other cell locked.
set window_x [expr {4 * $dbu}]
set window_y [expr {int(1.5 * $row_height)}]
set removed_fill {}
set fill_bins {}
set bin_width [expr {5 * $dbu}]
foreach other [$block getInsts] {
  if {[[$other getMaster] getName] in $fillers} {
    set box [$other getBBox]
    dict lappend fill_bins [list [expr {[$box xMin] / $bin_width}] [expr {[$box yMin] / $row_height}]] $other
  }
}
foreach inst $new_insts {
  lassign [dict get $location $inst] x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  set bin_x [expr {$x / $bin_width}]
  set bin_y [expr {$y / $row_height}]
  for {set bx [expr {$bin_x - 1}]} {$bx <= $bin_x + 1} {incr bx} {
    for {set by [expr {$bin_y - 1}]} {$by <= $bin_y + 1} {incr by} {
      if {![dict exists $fill_bins [list $bx $by]]} {
        continue
      }
      set kept {}
      foreach other [dict get $fill_bins [list $bx $by]] {
        set box [$other getBBox]
        if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
            && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
          lappend removed_fill [$other getName]
          odb::dbInst_destroy $other
        } else {
          lappend kept $other
        }
      }
      dict set fill_bins [list $bx $by] $kept
    }
  }
}
report_figure functional_eco_fill_removed [llength $removed_fill]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved_most 0
foreach inst $new_insts {
  lassign [dict get $location $inst] x y
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  if {$distance > $moved_most} {
    set moved_most $distance
  }
}
report_figure functional_eco_legalized_um [format %.1f $moved_most]


# Take the wires off every net whose pins changed
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $left {
  if {![catch {$net getName} name] && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_figure functional_eco_rerouted_nets [dict size $touched]
global_route -end_incremental

# Route the changed nets and fill again
file mkdir $::env(REPORTS_DIR)
detailed_route -output_drc $::env(REPORTS_DIR)/functional_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
filler_placement -prefix ECO12_FILLER_ $fillers
global_connect
check_placement -verbose

# Compare the layout with its start
# Fill and decap cells are counted apart.
set added_cells 0
set removed_cells 0
set resized_cells 0
set moved_cells 0
set added_fill 0
set removed_fill_cells 0
set after {}
foreach inst [$block getInsts] {
  dict set after [$inst getName] 1
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {[[$inst getMaster] getName] in $fillers} {
      incr added_fill
    } else {
      incr added_cells
      puts "\[eco\] added $name [[$inst getMaster] getName]"
    }
    continue
  }
  lassign [dict get $before $name] place master
  if {$place ne [$inst getLocation]} {
    incr moved_cells
    puts "\[eco\] moved $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized_cells
    puts "\[eco\] resized $name $master to [[$inst getMaster] getName]"
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    if {[lindex $entry 1] in $fillers} {
      incr removed_fill_cells
    } else {
      incr removed_cells
    }
  }
}
report_figure functional_eco_fill "$removed_fill_cells fill and decap cells taken out, $added_fill put in"
set stream [open $results/functional_eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] ni $fillers} {
    puts $stream [$inst getName]
  }
}
close $stream
report_figure cells_added $added_cells
report_figure cells_removed $removed_cells
report_figure cells_resized $resized_cells
report_figure cells_moved $moved_cells
report_figure nets_rerouted [dict size $touched]

# Write the sign-off layout and netlist before extraction, which drops the router's patches
write_stage functional_eco
set name $::env(DESIGN_NAME)
file mkdir $::env(FINAL_DIR)
write_def $::env(FINAL_DIR)/$name.def
write_verilog -remove_cells [masters_matching $::env(PHYSICAL_CELL_PATTERNS)] $::env(FINAL_DIR)/$name.v

# Time the patched layout
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_corner_figures functional_eco
report_figure functional_eco_patched_setup_ps [format %.1f [worst_of_ends $repair_ends max]]
report_figure functional_eco_patched_hold_ps [format %.1f [worst_of_ends $repair_ends min]]
set patched_pins {}
foreach inst $new_insts {
  if {[[$inst getMaster] getName] ni $fillers} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      lappend patched_pins $pin
    }
  }
}
puts "\[eco\] worst setup path through a patched cell at SS"
report_checks -path_delay max -through $patched_pins -scenes slow -format full_clock_expanded -digits 1
