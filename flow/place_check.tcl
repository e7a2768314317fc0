# Checks of the placed design before routing

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(WC_MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set failures 0

# Follow buffers and inverters back to a tie cell or a constant net
proc tied {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      return 1
    }
    if {[llength $drivers] > 1} {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return 0
}

# Count endpoints with no timing check, leaving out constants and macro clock pins
set unconstrained {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 1e20} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp {u_ram/[rw]?clk$} $name] || [tied $pin]} {
    continue
  }
  lappend unconstrained $name
}
puts "\[stage\] unconstrained_endpoints [llength $unconstrained]"
if {[llength $unconstrained]} {
  puts "FAIL: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  incr failures
}

# Check that every macro is fixed inside the core on the manufacturing grid
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$fixed} {
    puts "FAIL: macro [$inst getName] is not fixed on the grid inside the core"
    incr failures
  }
}
puts "\[stage\] macros $macros"

# Check that every supply pin of every instance is on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 5} {
        puts "FAIL: [$inst getName]/[$mterm getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
puts "\[stage\] open_supply_pins $open_supplies"
if {$open_supplies} {
  incr failures
}

if {$failures} {
  puts "check_place: $failures failed"
  exit 1
}
puts "check_place: all passed"
