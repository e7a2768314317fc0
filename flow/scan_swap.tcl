# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

# Read the layout alone, since timing would follow every swap
read_stage pdn 0

set block [ord::get_db_block]
set db [ord::get_db]

proc is_flop {inst} {
  return [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]
}

proc module_chain {inst} {
  set names {}
  set module [$inst getModule]
  while {$module ne "NULL"} {
    lappend names [$module getName]
    set modinst [$module getModInst]
    if {$modinst eq "NULL"} {
      break
    }
    set module [$modinst getParent]
  }
  return $names
}

# Find the first stage of every synchronizer
# It is the flop of the module whose output reaches another flop of the
# same module through at most a few gates.
proc sync_first_stages {pattern} {
  set found {}
  foreach modinst [[ord::get_db_block] getModInsts] {
    set module [$modinst getMaster]
    if {![string match $pattern [$module getName]]} {
      continue
    }
    set members [$module getInsts]
    foreach flop $members {
      if {![is_flop $flop]} {
        continue
      }
      set frontier [list $flop]
      set reached 0
      for {set depth 0} {$depth < 3 && !$reached} {incr depth} {
        set next {}
        foreach driver $frontier {
          foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
              continue
            }
            foreach load [[$iterm getNet] getITerms] {
              set load_inst [$load getInst]
              if {$load_inst eq $driver || [lsearch -exact $members $load_inst] < 0} {
                continue
              }
              if {[is_flop $load_inst]} {
                set reached 1
              } else {
                lappend next $load_inst
              }
            }
          }
        }
        set frontier $next
      }
      if {$reached} {
        lappend found $flop
      }
    }
  }
  return $found
}

# Swap masters in three passes: record, destroy, create and connect
# Destroying a flop scans its clock net's pin list from the head, where
# new pins go, so interleaved swaps take time that grows with their square.
proc swap_masters {swaps} {
  set block [ord::get_db_block]
  set records {}
  foreach {inst master} $swaps {
    set connections {}
    foreach iterm [$inst getITerms] {
      lappend connections [list [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]]
    }
    lappend records [list [$inst getName] [$inst getModule] $master $connections]
  }
  foreach {inst master} $swaps {
    odb::dbInst_destroy $inst
  }
  foreach record $records {
    lassign $record name module master connections
    set twin [odb::dbInst_create $block $master $name 0 $module]
    foreach connection $connections {
      lassign $connection pin net modnet
      set iterm [$twin findITerm $pin]
      if {$net ne "NULL"} {
        $iterm connect $net
      }
      if {$modnet ne "NULL"} {
        $iterm connect $modnet
      }
    }
  }
}

set first_stages [sync_first_stages $::env(SCAN_SYNC_MODULE)]
report_figure sync_first_stages [llength $first_stages]

# Swap each flop for its scan twin, outside the TAP and first stages
# Flops on the TAP clock stay plain with the TAP itself.
set scan_clocks [list $::env(SCAN_FUNC_CLOCK) $::env(SCAN_APB_CLOCK)]
set clock_of_net [dict create]
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net $clock_net]} {
    dict set clock_of_net $clock_net [clock_port [$inst findITerm CLK]]
  }
  set excluded [expr {[lsearch -exact $first_stages $inst] >= 0}]
  if {[dict get $clock_of_net $clock_net] ni $scan_clocks} {
    set excluded 1
  }
  foreach module [module_chain $inst] {
    foreach pattern $::env(SCAN_EXCLUDE_MODULES) {
      if {[string match $pattern $module]} {
        set excluded 1
      }
    }
  }
  if {!$excluded && [regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} $cell -> edge size vt]} {
    set twin [$db findMaster SDF${edge}x${size}_$vt]
    if {$twin ne "NULL"} {
      lappend swaps $inst $twin
      continue
    }
  }
  lappend kept $cell
}
swap_masters $swaps
report_figure scan_flops [expr {[llength $swaps] / 2}]
set counts [dict create]
foreach cell $kept {
  dict incr counts $cell
}
dict for {cell count} $counts {
  report_figure unscanned_flops "$cell $count"
}

write_stage scan_swap
