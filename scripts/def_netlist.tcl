# Netlist of a placed design

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Leave out the cells that have no logic function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" $type] \
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "def_netlist: [llength [[ord::get_db_block] getInsts]] instances, physical cells left out: $physical"

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "def_netlist: wrote $::env(CHECK_NETLIST)"
