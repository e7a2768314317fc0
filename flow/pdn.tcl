# Power grid

source [file join [file dirname [info script]] common.tcl]

read_stage pins

# Connect the supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pitch a layer's straps with VDD and VSS evenly apart
proc add_straps {grid layer width pitch offset} {
  set spacing [expr {$pitch / 2.0 - $width}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -spacing $spacing -offset $offset -extend_to_core_ring -snap_to_grid
}

# Build the core grid: rails, M5 to M7 straps, M8 and M9 meshes
# M6 keeps one pitch over the whole block, since it is the only horizontal
# layer that crosses the macro rows and the crossbar needs its tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_straps core M5 $::env(PDN_M5_WIDTH) $::env(PDN_M5_PITCH) 1.0
add_straps core M6 $::env(PDN_M6_WIDTH) $::env(PDN_M6_PITCH) 1.0
add_straps core M7 $::env(PDN_M7_WIDTH) $::env(PDN_M7_PITCH) 2.0
add_straps core M8 $::env(PDN_M8_WIDTH) $::env(PDN_M8_PITCH) 1.0
add_straps core M9 $::env(PDN_M9_WIDTH) $::env(PDN_M9_PITCH) 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts wider than pdngen's own arrays,
# which break the V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# Reach the turned macros' M4 supply pins from the M6 straps
set plain_macros [list $::env(FP_BANK_MACRO) $::env(FP_EDGE_MACRO)]
if {!$::env(PDN_DEGREE_GRID)} {
  lappend plain_macros $::env(FP_DEGREE_MACRO)
}
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells $plain_macros -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M6}

# Give the degree banks their own M7 straps
# A degree bank takes its whole current through the one or two M6 straps that
# cross it, so M7 straps at half the core pitch over it shorten the M6 run from
# each pin to an M7 via. They replace the core M7 straps over the bank.
if {$::env(PDN_DEGREE_GRID)} {
  define_pdn_grid -name degree -macro -voltage_domains CORE \
    -cells [list $::env(FP_DEGREE_MACRO)] \
    -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
  set degree_pitch $::env(PDN_DEGREE_M7_PITCH)
  add_pdn_stripe -grid degree -layer M7 -width $::env(PDN_DEGREE_M7_WIDTH) -pitch $degree_pitch \
    -spacing [expr {$degree_pitch / 2.0 - $::env(PDN_DEGREE_M7_WIDTH)}] -offset 0.6
  add_pdn_connect -grid degree -layers {M4 M6}
  add_pdn_connect -grid degree -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
  add_pdn_connect -grid degree -layers {M7 M8}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
write_def $::env(RESULTS_DIR)/pdn.def
