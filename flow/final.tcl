# Final database for sign-off

source [file join [file dirname [info script]] backend.tcl]

read_routed_stage fill
global_connect

# Check that every supply pin is on a supply net
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "final: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
report_figure unconnected_supply_pins $unconnected
if {$unconnected} {
  error "final: $unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout and netlist before extraction, which drops the
# router's patches
write_stage final
write_def $::env(RESULTS_DIR)/final.def

# Report timing on extracted parasitics at both corners
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_corner_figures final
report_timing_figures final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/final_drv.rpt
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $::env(REPORTS_DIR)/final_skew_$corner.rpt
}
report_design_area
