# Layout picture for the marks of the functional ECO

source [file join [file dirname [info script]] .. flow common.tcl]

read_physical
read_def $::env(PICTURE_DEF)

# Note where the patched cells are
set stream [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $stream]] \n]
close $stream
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set marked 0
set points [open $::env(PICTURE_POINTS) w]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    puts $points [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr marked
  }
}
close $points
puts "\[picture\] $marked of [llength $names] patched cells found"

# Draw cells and macros without wires
set die_width [dbu_to_um [[$block getDieArea] dx]]
save_image -resolution [expr {$die_width / $::env(PICTURE_DOC_WIDTH_PX)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_FILE)
