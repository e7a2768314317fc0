# Setup slack of the allocator round trip on the sign-off layout

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(WC_MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sru_func.sdc
set_propagated_clock [all_clocks]

# Report the worst paths through the allocator, from registers only
set paths [find_timing_paths -through [get_pins -hierarchical u_lookup.u_banks.u_allocator*] \
             -from [all_registers -clock_pins] -sort_by_slack -group_path_count 5]
if {![llength $paths]} {
  puts "FAIL: no path through the allocator"
  exit 1
}
foreach path $paths {
  puts [format "allocator: %s -> %s slack %.1f ps" [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set worst [get_property [lindex $paths 0] slack]
if {$worst < $::env(ALLOCATOR_SLACK_MIN_PS)} {
  puts [format "FAIL: allocator slack %.1f ps, at least %s ps" $worst $::env(ALLOCATOR_SLACK_MIN_PS)]
  exit 1
}
puts [format "PASS: allocator slack %.1f ps, at least %s ps" $worst $::env(ALLOCATOR_SLACK_MIN_PS)]
