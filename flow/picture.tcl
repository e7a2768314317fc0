# Layout picture of the placed or routed design

source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and signal wires without the power grid
set die_width [dbu_to_um [[[ord::get_db_block] getDieArea] dx]]
foreach {file width} [list $::env(PICTURE_FILE) $::env(PICTURE_WIDTH_PX) \
                       $::env(PICTURE_DOC_FILE) $::env(PICTURE_DOC_WIDTH_PX)] {
  file mkdir [file dirname $file]
  save_image -resolution [expr {$die_width / $width}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
}
