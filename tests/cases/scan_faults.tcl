# Scan chain faults in a netlist

if {[llength $argv] != 3} {
  puts stderr "usage: scan_faults.tcl NETLIST CHAIN_ORDER FAULTY_NETLIST"
  exit 2
}
lassign $argv netlist order_file faulty

set channel [open $netlist]
set text [read $channel]
close $channel

# Read the flops of each chain in order
set channel [open $order_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^([0-9]+) (.+)$} $line -> chain flop]} {
    lappend order($chain) $flop
  }
}
close $channel

# Replace the connection of one pin of an instance
proc reconnect {text inst pin connection} {
  set start -1
  while {[set start [string first " $inst " $text [expr {$start + 1}]]] >= 0} {
    set after [string range $text [expr {$start + [string length $inst] + 2}] [expr {$start + [string length $inst] + 8}]]
    if {[regexp {^\s*\(\.} $after]} {
      break
    }
  }
  if {$start < 0} {
    puts stderr "fault: $inst not found"
    exit 1
  }
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($connection\)" statement]} {
    puts stderr "fault: $inst has no pin $pin"
    exit 1
  }
  return [string replace $text $start $end $statement]
}

# Open chain 3 at its middle flop
set flop [lindex $order(3) [expr {[llength $order(3)] / 2}]]
set text [reconnect $text $flop SI ""]
puts "fault: chain 3 open at the scan input of $flop"

# Hold the middle flop of chain 5 out of shift, so that it captures its data input
set flop [lindex $order(5) [expr {[llength $order(5)] / 2}]]
set text [reconnect $text $flop SE "1'b0"]
puts "fault: chain 5 scan enable low at $flop"

set channel [open $faulty w]
puts -nonewline $channel $text
close $channel
