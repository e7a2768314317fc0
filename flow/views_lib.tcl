# Timing model of one corner

source [file join [file dirname [info script]] views_setup.tcl]

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set spef $::env(FINAL_DIR)/${name}_$corner.spef
read_corner_libraries $corner
read_netlist $::env(FINAL_DIR)/$name.v
read_parasitics $spef

# Read the corner's functional constraints without their port drivers
# A driver cell would be counted into every arc of the model, and the chip
# drives the ports with its own cells.
set work $::env(RESULTS_DIR)/views
file mkdir $work
set stream [open $::env(FINAL_DIR)/${name}_func_$corner.sdc]
set lines [lsearch -all -inline -not [split [read $stream] \n] set_driving_cell*]
close $stream
set undriven $work/${name}_func_${corner}_undriven.sdc
set stream [open $undriven w]
puts $stream [join $lines \n]
close $stream
read_sdc $undriven
report_figure view_lib_${corner}_setup_ps [format %.1f [worst_slack -max]]
report_figure view_lib_${corner}_hold_ps [format %.1f [worst_slack -min]]

write_timing_model -library_name ${name}_$corner $::env(FINAL_DIR)/${name}_$corner.lib
report_figure view_lib_$corner [file size $::env(FINAL_DIR)/${name}_$corner.lib]
