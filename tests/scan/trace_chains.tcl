# Scan chain tracer

# Read the options, then the netlists
array set settings {top "" out "" chains 8}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  set settings([string range $option 1 end]) $value
}
if {$settings(top) eq "" || $settings(out) eq "" || [llength $argv] == 0} {
  puts stderr "usage: trace_chains.tcl -top MODULE -out DIR \[-chains N\] NETLIST..."
  exit 2
}

# Expand a connection into bit nets, most significant first
proc expand {module text} {
  set text [string trim $text]
  if {[string match "\{*\}" $text]} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[expand $module $part]
    }
    return $bits
  }
  if {$text eq ""} {
    return {}
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[([0-9]+):([0-9]+)\]$} $text -> name high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if {[info exists ::range($module,$text)]} {
    return [expand $module "$text\[$::range($module,$text)\]"]
  }
  return [list $text]
}

# Read every module of the netlists
set modules {}
foreach file $argv {
  puts "trace: reading $file"
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  foreach statement [split $text ";"] {
    set statement [string trim [string map {"\n" " "} $statement]]
    regsub {^endmodule\s*} $statement {} statement
    if {[regexp {^module\s+(\S+)\s*\(} $statement -> module]} {
      lappend modules $module
      set ::flops($module) {}
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+\[([0-9]+:[0-9]+)\]\s+(.+)$} $statement -> kind bits names]} {
      foreach name [split $names ,] {
        set ::range($module,[string trim $name]) $bits
      }
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      foreach target [expand $module $left] source [expand $module $right] {
        lappend ::loads($module,$source) [list assign $target]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst body]} {
      continue
    }
    set pins {}
    foreach {match pin connection} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^()]*)\)} $body] {
      dict set pins $pin $connection
    }
    set ::master_of($module,$inst) $cell
    set ::pins_of($module,$inst) $pins
    switch -regexp -- $cell {
      {^(BUF|HB)} { set input A; set output Y }
      {^(INV|CKINV)} { set input A; set output Y }
      {^SDF} { set input SI; set output QN; lappend ::flops($module) $inst }
      {^DLL} { set input D; set output Q }
      default { set input scan_in; set output scan_out }
    }
    if {[dict exists $pins $input]} {
      set bits [expand $module [dict get $pins $input]]
      set width [llength $bits]
      foreach net $bits {
        incr width -1
        lappend ::loads($module,$net) [list $inst $width]
      }
    }
  }
}
if {$settings(top) ni $modules} {
  puts stderr "trace: module $settings(top) not found"
  exit 2
}

# Net on an output pin (bit 0 for a plain cell)
proc output_net {module inst bit} {
  set pins $::pins_of($module,$inst)
  switch -regexp -- $::master_of($module,$inst) {
    {^(BUF|HB|INV|CKINV)} { set pin Y }
    {^SDF} { set pin QN }
    {^DLL} { set pin Q }
    default { set pin scan_out }
  }
  if {![dict exists $pins $pin]} {
    return ""
  }
  set bits [expand $module [dict get $pins $pin]]
  return [lindex $bits end-$bit]
}

# Follow buffers, inverters and assigns from a net to the next element of a chain
proc next_element {module net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[([0-9]+)\]$} $net -> index]} {
      lappend found [list port $index $inversions]
    }
    if {![info exists ::loads($module,$net)]} {
      continue
    }
    foreach load $::loads($module,$net) {
      lassign $load inst bit
      if {$inst eq "assign"} {
        lappend pending [list $bit $inversions]
        continue
      }
      set cell $::master_of($module,$inst)
      switch -regexp -- $cell {
        {^(BUF|HB)} { lappend pending [list [output_net $module $inst 0] $inversions] }
        {^(INV|CKINV)} { lappend pending [list [output_net $module $inst 0] [expr {$inversions + 1}]] }
        {^SDF} { lappend found [list flop $inst $inversions] }
        {^DLL} { lappend found [list latch $inst $inversions] }
        default {
          if {$cell in $::modules} {
            lappend found [list block $inst $bit $inversions]
          }
        }
      }
    }
  }
  return $found
}

# Trace one chain of a module from scan_in[index]
proc trace {module index} {
  if {[info exists ::traced($module,$index)]} {
    return $::traced($module,$index)
  }
  set result [dict create flops 0 inverters 0 latches 0 order {} error "" end -1 segments {}]
  set net "scan_in\[$index\]"
  set segment 0
  set visited {}
  while {1} {
    set found [next_element $module $net]
    if {[llength $found] == 0} {
      dict set result error "open at net $net"
      break
    }
    if {[llength $found] > 1} {
      dict set result error "net $net forks to [llength $found] chain elements"
      break
    }
    set element [lindex $found 0]
    dict incr result inverters [lindex $element end]
    switch [lindex $element 0] {
      port {
        dict set result end [lindex $element 1]
        break
      }
      flop {
        set inst [lindex $element 1]
        if {[dict exists $visited $inst]} {
          dict set result error "loop at $inst"
          break
        }
        dict set visited $inst 1
        dict incr result flops
        incr segment
        dict lappend result order $inst
        set net [output_net $module $inst 0]
      }
      latch {
        set inst [lindex $element 1]
        if {[dict exists $visited $inst]} {
          dict set result error "loop at $inst"
          break
        }
        dict set visited $inst 1
        dict incr result latches
        set net [output_net $module $inst 0]
      }
      block {
        lassign $element kind inst bit
        set inner [trace $::master_of($module,$inst) $bit]
        if {$segment > 0} {
          dict lappend result segments "$module $segment"
        }
        dict lappend result segments "$inst [dict get $inner flops]"
        set segment 0
        foreach key {flops inverters latches} {
          dict incr result $key [dict get $inner $key]
        }
        foreach flop [dict get $inner order] {
          dict lappend result order "$inst/$flop"
        }
        if {[dict get $inner error] ne ""} {
          dict set result error "in $inst: [dict get $inner error]"
          break
        }
        if {[dict get $inner end] != $bit} {
          dict set result error "$inst scan_in\[$bit\] leaves on scan_out\[[dict get $inner end]\]"
          break
        }
        set net [output_net $module $inst $bit]
        if {$net eq ""} {
          dict set result error "$inst has no scan_out\[$bit\]"
          break
        }
      }
    }
  }
  if {$segment > 0 && [llength [dict get $result segments]] > 0} {
    dict lappend result segments "$module $segment"
  }
  set ::traced($module,$index) $result
  return $result
}

# Trace every chain of the level
set top $settings(top)
set chains $settings(chains)
set failures 0
set lengths {}
set polarities {}
file mkdir $settings(out)
set table [open [file join $settings(out) chains.txt] w]
set orders [open [file join $settings(out) chain_order.txt] w]
set heading [format "%-6s %7s %10s %8s %-9s %s" chain flops inverters latches polarity result]
puts $table $heading
puts "trace: $heading"
for {set index 0} {$index < $chains} {incr index} {
  set result [trace $top $index]
  set polarity [expr {([dict get $result flops] + [dict get $result inverters]) % 2 ? "inverting" : "true"}]
  set verdict ok
  if {[dict get $result error] ne ""} {
    set verdict "FAIL [dict get $result error]"
    incr failures
  } elseif {[dict get $result end] != $index} {
    set verdict "FAIL ends on scan_out\[[dict get $result end]\]"
    incr failures
  }
  lappend lengths [dict get $result flops]
  lappend polarities [expr {$polarity eq "inverting"}]
  set line [format "%-6d %7d %10d %8d %-9s %s" $index [dict get $result flops] \
    [dict get $result inverters] [dict get $result latches] $polarity $verdict]
  puts $table $line
  puts "trace: chain $line"
  if {[llength [dict get $result segments]] > 1} {
    puts "trace:   segments [join [lmap segment [dict get $result segments] {join $segment " "}] {, }]"
  }
  foreach flop [dict get $result order] {
    puts $orders "$index $flop"
  }
}
close $orders

# Every scan flop of every module in use must lie on exactly one chain
foreach module $modules {
  set on_chain {}
  for {set index 0} {$index < $chains} {incr index} {
    if {[info exists ::traced($module,$index)]} {
      foreach flop [dict get $::traced($module,$index) order] {
        if {[string first / $flop] < 0} {
          dict incr on_chain $flop
        }
      }
    }
  }
  if {![info exists ::traced($module,0)]} {
    continue
  }
  set missing 0
  foreach flop $::flops($module) {
    if {![dict exists $on_chain $flop]} {
      incr missing
    }
  }
  set line "$module: [llength $::flops($module)] scan flops, $missing on no chain"
  puts $table $line
  puts "trace: $line"
  if {$missing > 0} {
    incr failures
  }
}
close $table

# Lengths and polarities for the testbench
set header [open [file join $settings(out) chains.svh] w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $polarities {, }]};"
close $header

if {$failures > 0} {
  puts "trace: $top FAIL, $failures faults"
  exit 1
}
puts "trace: $top every chain runs from scan_in to scan_out"
