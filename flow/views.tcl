# Parasitics and abstract of one corner

source [file join [file dirname [info script]] views_setup.tcl]

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
read_corner_libraries $corner
read_final_layout

# Give the via layers the kit's resistance
# The technology LEF has none, and the kit's RC script sets them only once a
# design is loaded.
source $::env(SET_RC_TCL)

# Extract and write the parasitics
# The kit has one set of extraction rules, so every corner gets the same
# resistance and capacitance.
file mkdir $::env(FINAL_DIR)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(FINAL_DIR)/${name}_$corner.spef
report_figure view_${corner}_spef [file size $::env(FINAL_DIR)/${name}_$corner.spef]

# Write the abstract once
# Every layer that the block uses is blocked whole, so the chip routes
# nothing over it and reaches the pins from outside only.
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(FINAL_DIR)/$name.lef
  report_figure view_lef [file size $::env(FINAL_DIR)/$name.lef]
}
