# Setup slack of the allocator round trip at SS (design review DR-12)
#
# ALLOCATOR_STAGE selects what is timed:
#   synth   the synthesized netlist, ideal clocks, no wires
#   placed  the first detailed placement, ideal clocks, placement parasitics
#   final   the sign-off layout with its SS parasitics and propagated clocks

set stage [expr {[info exists ::env(ALLOCATOR_STAGE)] ? $::env(ALLOCATOR_STAGE) : "final"}]
if {$stage ni {synth placed final}} {
  puts "FAIL: unknown stage $stage"
  exit 1
}
if {$stage ne "placed"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(WC_MACRO_LIB_FILES)] {
  read_liberty $lib
}
switch $stage {
  synth {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_sdc constraints/sru_func.sdc
  }
  placed {
    read_db $::env(CHECK_DB)
    read_sdc constraints/sru_func.sdc
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
  }
  final {
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/sru_func.sdc
    set_propagated_clock [all_clocks]
  }
}

# Report the worst paths into or out of the allocator's registers, from registers only
set paths [find_timing_paths -through [get_pins -hierarchical u_lookup.u_banks.u_allocator*] \
             -from [all_registers -clock_pins] -sort_by_slack -group_path_count 5]
if {![llength $paths]} {
  puts "FAIL: no path through the allocator"
  exit 1
}
foreach path $paths {
  puts [format "allocator %s: %s -> %s slack %.1f ps" $stage [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set worst [get_property [lindex $paths 0] slack]
if {$worst < $::env(ALLOCATOR_SLACK_MIN_PS)} {
  puts [format "FAIL: allocator slack at %s %.1f ps, at least %s ps" $stage $worst $::env(ALLOCATOR_SLACK_MIN_PS)]
  exit 1
}
puts [format "PASS: allocator slack at %s %.1f ps, at least %s ps" $stage $worst $::env(ALLOCATOR_SLACK_MIN_PS)]
