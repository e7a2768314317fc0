# Hand-off views of one corner

source [file join [file dirname [info script]] backend.tcl]

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
if {$corner eq "slow"} {
  set libs [concat $::env(WC_NLDM_LIB_FILES) $::env(WC_MACRO_LIB_FILES)]
} elseif {$corner eq "fast"} {
  set libs [concat $::env(BC_NLDM_LIB_FILES) $::env(BC_MACRO_LIB_FILES)]
} else {
  error "views: unknown corner $corner"
}

# Load this corner alone
# With both corners in one session, the fast view would take the slow
# clock-to-output delays.
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/eco.odb
source $::env(SET_RC_TCL)
set_layers

# Read the functional constraints without their port drivers
# The parent drives the ports itself. A driver cell here would be counted
# into every arc of the timing model.
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Extract, write the parasitics and time with them
file mkdir $::env(FINAL_DIR)
set spef $::env(FINAL_DIR)/${name}_$corner.spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef
report_figure view_${corner}_setup_ps [format %.1f [worst_slack -max]]
report_figure view_${corner}_hold_ps [format %.1f [worst_slack -min]]

write_timing_model -library_name ${name}_$corner $::env(FINAL_DIR)/${name}_$corner.lib

# Write the abstract and the constraints once, with the slow corner
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef $::env(FINAL_DIR)/$name.lef
  write_sdc $::env(FINAL_DIR)/$name.sdc
}
