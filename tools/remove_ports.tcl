# Netlist copy without some top ports

lassign $argv top source target
set ports [lrange $argv 3 end]
if {$top eq "" || $target eq "" || [llength $ports] == 0} {
  puts stderr "usage: tclsh remove_ports.tcl TOP IN.v OUT.v PORT.."
  exit 2
}

set in [open $source r]
set text [read $in]
close $in

# Find the header and the end of the top module
set header_pattern "(?:^|\n)\\s*module\\s+$top\\s*\\("
if {![regexp -indices $header_pattern $text header]} {
  puts stderr "remove_ports: no module $top in $source"
  exit 1
}
set list_start [expr {[lindex $header 1] + 1}]
set list_end [string first ")" $text $list_start]
set body_end [string first "endmodule" $text $list_end]
if {$list_end < 0 || $body_end < 0} {
  puts stderr "remove_ports: module $top in $source is cut short"
  exit 1
}

# Rewrite the port list
set kept {}
set removed {}
foreach name [split [string range $text $list_start [expr {$list_end - 1}]] ","] {
  set name [string trim $name]
  if {$name in $ports} {
    lappend removed $name
  } else {
    lappend kept $name
  }
}
foreach port $ports {
  if {$port ni $removed} {
    puts stderr "remove_ports: $top has no port $port"
    exit 1
  }
}
set port_list "\n    [join $kept ",\n    "]"

# Declare each removed port as a wire, so the cells on it stay connected
set body [string range $text [expr {$list_end + 1}] [expr {$body_end - 1}]]
foreach port $ports {
  set declaration {(\n\s*)(?:output|input|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)}
  append declaration $port {\s*;}
  if {[regsub $declaration $body "\\1wire\\2$port;" body] != 1} {
    puts stderr "remove_ports: no declaration of $port in $top"
    exit 1
  }
}

set out [open $target w]
puts -nonewline $out [string range $text 0 [expr {$list_start - 1}]]
puts -nonewline $out $port_list
puts -nonewline $out ")"
puts -nonewline $out $body
puts -nonewline $out [string range $text $body_end end]
close $out
puts "remove_ports: $top without [join $ports {, }] written to $target"
