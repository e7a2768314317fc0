# Filler cells

source [file join [file dirname [info script]] backend.tcl]

read_routed_stage detail_route

# Fill every gap in the rows; taps stay where the floorplan put them
set fillers [masters_matching $::env(FILL_CELL_PATTERNS)]
if {![llength $fillers]} {
  error "fill: no cell matches $::env(FILL_CELL_PATTERNS)"
}
filler_placement $fillers
global_connect
check_placement -verbose

# Count the sites left empty in the rows
set block [ord::get_db_block]
set row_area 0
set cell_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
}
set empty [expr {($row_area - $cell_area) / ([$block getDbUnitsPerMicron] ** 2)}]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    incr fill_count
  }
}
report_figure fill_cells $fill_count
report_figure empty_row_area_um2 [format %.3f $empty]
if {$empty > 0.01} {
  error "fill: [format %.3f $empty] um2 of the rows is left empty"
}

write_stage fill
