# Cells added by the back end, by kind and stage

source [file join [file dirname [info script]] .. flow common.tcl]

# Sort an instance into one kind by its master and the name the flow gave it
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
    TIE* { return tie }
  }
  switch -glob -- $name {
    clk_spine_* - clk_tree_* - clk_tap_* - clk_macro_* - clkbuf_* - clkload* - *_root {
      return clock
    }
    hold* { return hold_[hold_sink $inst] }
    scan_en_buf_* { return scan_enable }
    input* - output* { return port_buffer }
    rebuffer* - split* - load_slew* - remap* - gate_clone* - max_cap* - wire* - fanout* {
      return setup_repair
    }
  }
  if {[dict exists $::synthesized [string map {\\ ""} $name]]} {
    return synthesized
  }
  return other
}

# Follow a hold buffer's chain to the pin it feeds
# A scan input (SI) makes it a scan link, a macro pin a memory input, and
# anything else a functional path.
proc hold_sink {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      return functional
    }
    set next ""
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
      }
      if {[[$load getMaster] isBlock]} {
        return macro
      }
    }
    if {$next eq ""} {
      return functional
    }
    set inst $next
  }
  return functional
}

# Note the synthesized instance names
set ::synthesized {}
set stream [open $::env(SYNTH_NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*[A-Za-z0-9_]+\s+(\\?\S+)\s*\($} $line -> name]} {
    dict set ::synthesized [string range $name [string equal [string index $name 0] \\] end] 1
  }
}
close $stream

# Count the stage's cells by kind
set stage $::env(BREAKDOWN_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [kind_of $inst]
}
set row [format "%-14s" $stage]
foreach kind {synthesized tap tie clock scan_enable port_buffer setup_repair hold_scan hold_macro hold_functional other fill} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  append row [format %10d $count]
  report_figure cells_${stage}_$kind $count
}
puts "\[breakdown\] $row"
