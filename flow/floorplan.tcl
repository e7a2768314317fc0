# Floorplan of the sru strip

source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design -hier $::env(DESIGN_NAME)
setup_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the BIST collar select buffer, whose output pin holds the mode by case analysis
foreach inst [$block getInsts] {
  if {[string match *u_bist_sel_buf [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the outline frozen at RTL freeze
# The derivation from the synthesized area is kept as a report only, so a
# change of synthesis cannot move the outline.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]
lassign $::env(DIE_SIZE) die_width die_height
lassign $::env(CORE_SIZE) core_width core_height
set margin [expr {($die_width - $core_width) / 2}]
if {abs(($die_height - $core_height) / 2 - $margin) > 1e-3} {
  error "floorplan: core $::env(CORE_SIZE) is not centred in die $::env(DIE_SIZE)"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Report the core that the synthesized area would give
set derived_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set derived_width [expr {sqrt($derived_area / $::env(CORE_ASPECT_RATIO))}]
set derived_height [expr {round($derived_area / $derived_width / $row_height) * $row_height}]
set derived_width [expr {round($derived_area / $derived_height / $site_width) * $site_width}]
report_figure derived_core_size_um [format "%.3f x %.3f" $derived_width $derived_height]
report_figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

report_figure cell_area_um2 [format %.1f $cell_area]
report_figure macro_area_um2 [format %.1f $macro_area]
report_figure core_size_um [format "%.3f x %.3f" $core_width $core_height]

# Find the macros by their cells
proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [macros_of $::env(FP_BANK_MACRO)]
set edge_rams [macros_of $::env(FP_EDGE_MACRO)]
set degree_rams [macros_of $::env(FP_DEGREE_MACRO)]
if {[llength $banks] != 8 || [llength $edge_rams] != 2 || [llength $degree_rams] != 4} {
  error "floorplan: expected 8, 2 and 4 macros, found [llength $banks], [llength $edge_rams] and [llength $degree_rams]"
}
set staging [lsearch -inline -glob $edge_rams $::env(FP_STAGING_PATTERN)]
set csr [lsearch -inline -glob $edge_rams $::env(FP_CSR_PATTERN)]
if {$staging eq "" || $csr eq "" || $staging eq $csr} {
  error "floorplan: cannot tell the staging and CSR memories apart in {$edge_rams}"
}

proc macro_size {name orient} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set width [dbu_to_um [$master getWidth]]
  set height [dbu_to_um [$master getHeight]]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Put the macro's pins on the tracks that reach them
# The pins are short stubs of the pin layer, so a via lands on one only
# where a track of the access layer crosses a track of the pin layer at
# its centre: x follows the access layer, y the pin layer.
proc track_shift {position origin step} {
  set shift [expr {($origin - $position) % $step}]
  if {$shift > $step / 2} {
    set shift [expr {$shift - $step}]
  }
  return $shift
}

proc align_pins {name access_layer} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid [$tech findLayer $access_layer]] getGridPatternX 0] x_origin x_count x_step
    lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] y_origin y_count y_step
    set box [$iterm getBBox]
    set x_shift [track_shift [expr {([$box xMin] + [$box xMax]) / 2}] $x_origin $x_step]
    set y_shift [track_shift [expr {([$box yMin] + [$box yMax]) / 2}] $y_origin $y_step]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x_shift}] [expr {$y + $y_shift}]
    return
  }
}

proc place_one {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  align_pins $name $::env(FP_MACRO_PIN_LAYER)
  $inst setPlacementStatus FIRM
}

# Cover a row of macros and their halo, as aligned to the tracks
proc row_keepout {names halo_x halo_y} {
  set block [ord::get_db_block]
  set box [[$block findInst [lindex $names 0]] getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [list [expr {[dbu_to_um $x1] - $halo_x}] [expr {[dbu_to_um $y1] - $halo_y}] \
    [expr {[dbu_to_um $x2] + $halo_x}] [expr {[dbu_to_um $y2] + $halo_y}]]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Divide the height into bands, north to south
lassign $::env(FP_BAND_WEIGHTS) north_weight middle_weight south_weight
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
lassign [macro_size [lindex $banks 0] $::env(FP_BANK_ORIENT)] bank_width bank_height
lassign [macro_size $staging $::env(FP_STAGING_ORIENT)] edge_width edge_height
lassign [macro_size [lindex $degree_rams 0] $::env(FP_BANK_ORIENT)] degree_width degree_height
set bank_band [expr {$bank_height + 2 * $halo_y}]
set memory_band [expr {$edge_height + 2 * $halo_y}]
set logic_height [expr {$core_height - $bank_band - $memory_band}]
set weight_sum [expr {$north_weight + $middle_weight + $south_weight}]
set south_height [expr {$logic_height * $south_weight / $weight_sum}]
set middle_height [expr {$logic_height * $middle_weight / $weight_sum}]
set memory_y [snap [expr {$margin + $south_height + $halo_y}] $row_height]
set bank_y [snap [expr {$memory_y + $edge_height + $halo_y + $middle_height + $halo_y}] $row_height]
report_figure band_heights_um [format "north %.1f bank %.1f middle %.1f memory %.1f south %.1f" \
  [expr {$core_height - $bank_band - $memory_band - $south_height - $middle_height}] \
  $bank_band $middle_height $memory_band $south_height]

# Place one bank in each slice east of the west block
set west_edge [expr {$margin + $::env(FP_WEST_WIDTH)}]
set slice_width [expr {($core_width - $::env(FP_WEST_WIDTH)) / $::env(FP_SLICES)}]
report_figure slice_width_um [format %.2f $slice_width]
set keepouts {}
set index 0
foreach bank $banks {
  set x [snap [expr {$west_edge + $index * $slice_width + ($slice_width - $bank_width) / 2}] $site_width]
  place_one $bank $x $bank_y $::env(FP_BANK_ORIENT)
  incr index
}
lappend keepouts [row_keepout $banks $halo_x $halo_y]

# Place the memory row: staging, the degree banks in two tiers, CSR
# The degree banks of the upper tier face north and those of the lower
# tier face south, so each tier has its pins on its own side. Macros of
# the row stand one halo apart, since the whole row is kept free of cells.
set gap $halo_x
set memory_width [expr {2 * $edge_width + 2 * $degree_width + 3 * $gap}]
set east_width [expr {$core_width - $::env(FP_WEST_WIDTH)}]
set memory_x [expr {$west_edge + ($east_width - $memory_width) / 2}]
set memory_x [expr {min($memory_x, $margin + $core_width - $halo_x - $memory_width)}]
if {$memory_x < $margin + $halo_x} {
  error "floorplan: the memory row needs [format %.1f $memory_width] um and the core has [format %.1f $core_width]"
}
report_figure memory_row_um [format "%.2f to %.2f" $memory_x [expr {$memory_x + $memory_width}]]
set x [snap $memory_x $site_width]
place_one $staging $x $memory_y $::env(FP_STAGING_ORIENT)
set x [expr {$x + $edge_width + $gap}]
set upper_y [snap [expr {$memory_y + $edge_height - $degree_height}] $row_height]
set column 0
foreach degree $degree_rams {
  set degree_x [snap [expr {$x + ($column % 2) * ($degree_width + $gap)}] $site_width]
  if {$column < 2} {
    place_one $degree $degree_x $upper_y $::env(FP_STAGING_ORIENT)
  } else {
    place_one $degree $degree_x $memory_y $::env(FP_CSR_ORIENT)
  }
  incr column
}
set x [snap [expr {$x + 2 * ($degree_width + $gap)}] $site_width]
place_one $csr $x $memory_y $::env(FP_CSR_ORIENT)
lappend keepouts [row_keepout [concat $staging $degree_rams $csr] $halo_x $halo_y]

# Keep cells out of the macro rows
# The gaps between macros in a row are too narrow for taps, so the rows
# are cut there and the whole macro row is a placement blockage.
foreach box $keepouts {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
  report_figure keepout_um [format "%.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}

proc cut_rows_under {box} {
  set block [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set x1 [um $x1]
  set y1 [um $y1]
  set x2 [um $x2]
  set y2 [um $y2]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y1 || [$bbox yMin] >= $y2 || [$bbox xMax] <= $x1 || [$bbox xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$bbox yMin]
    set pieces {}
    if {[$bbox xMin] < $x1} {
      lappend pieces [list [$bbox xMin] [expr {($x1 - [$bbox xMin]) / $step}]]
    }
    if {[$bbox xMax] > $x2} {
      set start [expr {[$bbox xMin] + (($x2 - [$bbox xMin] + $step - 1) / $step) * $step}]
      lappend pieces [list $start [expr {([$bbox xMax] - $start) / $step}]]
    }
    odb::dbRow_destroy $row
    set part 0
    set least [expr {[um $::env(FP_MIN_ROW_WIDTH)] / $step}]
    foreach piece $pieces {
      lassign $piece start count
      if {$count >= $least} {
        odb::dbRow_create $block ${name}_$part $site $start $row_y $orient HORIZONTAL $count $step
        incr part
      }
    }
  }
}
foreach box $keepouts {
  cut_rows_under $box
}

# Insert taps and end caps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(FP_MIN_ROW_WIDTH)

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
report_figure utilization_pct [format %.2f $utilization]

write_stage floorplan
write_def $::env(RESULTS_DIR)/floorplan.def
