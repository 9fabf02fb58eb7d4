# Delay ahead of the clock trunk's taps

set block [ord::get_db_block]
set ::clock_trunk_scene slow
set clock [get_clocks core_clk]
lassign [$clock waveform] rise_time fall_time
set ::clock_trunk_rise_time [sta::time_sta_ui $rise_time]
set ::clock_trunk_fall_time [sta::time_sta_ui $fall_time]
estimate_parasitics -placement

# Read a pin's early and late clock arrival at the slow corner
proc scene_arrival {pin edge} {
  with_output_to_variable text { report_arrival -scene $::clock_trunk_scene -digits 3 $pin }
  set sign [expr {$edge eq "rise" ? "\\^" : "v"}]
  set pattern "\\(core_clk $sign\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    utl::error FLW 950 "no core_clk arrival at [get_full_name $pin]"
  }
  set times [expr {$edge eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
  foreach time $times {
    if {![string is double -strict $time]} {
      utl::error FLW 957 "no $edge arrival of core_clk at [get_full_name $pin]"
    }
  }
  return $times
}

# Collect the core clock's registers as the clock report counts them: edge
# triggered, no register file, none that drives a clock. They are kept by
# their layout pins, whose names the layout escapes.
array set ::clock_trunk_edge {}
array set ::clock_trunk_pin {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      set iterm [sta::sta_to_db_pin $pin]
      set ::clock_trunk_edge($iterm) $edge
      set ::clock_trunk_pin($iterm) $pin
    }
  }
}

# Leave out the AXI registers and the gates ahead of the others, which all
# move to their own clock after this step
array set ::clock_trunk_axi {}
foreach sink $::clock_trunk_axi_sinks {
  lassign $sink instance pin
  set ::clock_trunk_axi([[$block findInst $instance] findITerm $pin]) 1
}

# Find a tap's registers through the cells that pass the clock on
proc tap_registers {tap} {
  set registers {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [info exists ::clock_trunk_axi($iterm)]} {
        continue
      }
      set instance [$iterm getInst]
      if {[info exists ::clock_trunk_edge($iterm)]} {
        lappend registers $iterm
        continue
      }
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [sta::is_clock [sta::find_pin [$instance getName]/[[$output getMTerm] getName]]]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Average the registers' midpoints between early and late arrival
proc mean_arrival {registers} {
  set total 0.0
  foreach iterm $registers {
    set edge $::clock_trunk_edge($iterm)
    lassign [scene_arrival $::clock_trunk_pin($iterm) $edge] early late
    set origin [expr {$edge eq "rise" ? $::clock_trunk_rise_time : $::clock_trunk_fall_time}]
    set total [expr {$total + ($early + $late) / 2 - $origin}]
  }
  expr {$total / [llength $registers]}
}

# Interpolate in a table of one index, extended at its ends
proc table_value {index values x} {
  set last [expr {[llength $index] - 1}]
  set i 1
  while {$i < $last && $x > [lindex $index $i]} {
    incr i
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Read a partition's least and largest insertion delay at a pin's slew from
# its view. The timer leaves the view's clock tree paths out of every
# arrival, so the Liberty file itself is read.
proc view_insertion {cell port slew} {
  foreach file $::env(SLOW_PARTITION_LIBS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cell_start [string first "cell (\"$cell\")" $text]
    if {$cell_start < 0} {
      continue
    }
    set pin_start [string first "pin(\"$port\")" $text $cell_start]
    set pin_end [string first "pin(" $text [expr {$pin_start + 1}]]
    set pin_text [string range $text $pin_start $pin_end]
    set delays {}
    foreach bound {min max} {
      set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
      if {$pin_start < 0 || ![regexp $pattern $pin_text -> template row]} {
        utl::error FLW 951 "$file gives $cell/$port no ${bound}_clock_tree_path"
      }
      set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
      if {![regexp $pattern $text -> index]} {
        utl::error FLW 952 "$file has no index for $template"
      }
      lappend delays [table_value [split $index ,] [split $row ,] $slew]
    }
    return $delays
  }
  utl::error FLW 953 "no view of $cell among the slow corner's partition libraries"
}

# Aim at the partitions' registers: the arrival at each clock pin plus the
# midpoint of the view's insertion range. Against the flat unit this came
# out 1 to 3 ps above the partitions' registers' mean.
set targets {}
set port core_clk
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set pin [sta::find_pin [$instance getName]/$port]
  lassign [scene_arrival $pin rise] early late
  lassign [view_insertion [[$instance getMaster] getName] $port [get_property $pin slew_max]] least largest
  set arrival [expr {($early + $late) / 2 + ($least + $largest) / 2 - $::clock_trunk_rise_time}]
  puts [format "clock trunk: %s registers at %.1f ps, pin %.1f ps and insertion %.1f to %.1f ps" \
    [$instance getName] $arrival [expr {($early + $late) / 2 - $::clock_trunk_rise_time}] $least $largest]
  lappend targets $arrival
}
set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
puts [format "clock trunk: partitions' registers at %.1f ps" $target]

# Insert a delay stage between a tap and its input net
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc insert_stage {tap cell index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 954 "no cell $cell"
  }
  set name [$tap getName]_delay$index
  while {[$block findInst $name] ne "NULL"} {
    set name [$tap getName]_delay[incr index]
  }
  set stage [odb::dbInst_create $block $master $name]
  lassign [$tap getLocation] x y
  $stage setLocation [expr {$x + [$master getWidth] * $index}] [expr {$y + $::row_height}]
  $stage setOrient R0
  $stage setPlacementStatus PLACED
  set input [$tap findITerm A]
  set feed [$input getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $output setNonDefaultRule [$feed getNonDefaultRule]
  $input disconnect
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $output
  $input connect $output
  return $stage
}

# Take a stage out again
proc remove_stage {tap stage} {
  set input [$tap findITerm A]
  set feed [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  $input connect $feed
}

# Time a group on the current wires
proc group_arrival {registers} {
  estimate_parasitics -placement
  mean_arrival $registers
}

# Move a tap up the trunk, a node at a time, while its group is late and
# each move brings it nearer the target
proc lift_tap {tap registers target} {
  set arrival [group_arrival $registers]
  while {$arrival > $target} {
    set input [$tap findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"
        || [llength [[[$driver findITerm A] getNet] getBTerms]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    set net [$input getNet]
    $input disconnect
    $input connect $feed
    set lifted [group_arrival $registers]
    if {abs($lifted - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $net
      break
    }
    puts [format "clock trunk: %s moved up to %s, %.1f ps to %.1f ps" [$tap getName] [$feed getName] \
      $arrival $lifted]
    set arrival $lifted
  }
  group_arrival $registers
}

# Size each stage in turn to leave the group nearest the target
proc tune_stages {stages registers target} {
  set arrival [group_arrival $registers]
  foreach stage $stages {
    set best [list [$stage getMaster] $arrival]
    foreach cell $::env(CLOCK_TRUNK_DELAY_CELLS) {
      $stage swapMaster [[ord::get_db] findMaster $cell]
      set value [group_arrival $registers]
      if {abs($value - $target) < abs([lindex $best 1] - $target)} {
        set best [list [$stage getMaster] $value]
      }
    }
    $stage swapMaster [lindex $best 0]
    set arrival [lindex $best 1]
  }
  return $arrival
}

# Set each tap's delay against the tree built below it. The trunk places
# every tap on its node with no delay, and the builder's trees below the taps
# differ by tens of ps from one placement to the next, so stages are added
# while a group is early and kept only if the group, with every stage sized
# again, comes nearer the target.
set stage_total 0
foreach tap_name $::clock_trunk_taps {
  set tap [$block findInst $tap_name]
  set registers [tap_registers $tap]
  if {![llength $registers]} {
    utl::error FLW 955 "$tap_name drives no register of core_clk"
  }
  set before [group_arrival $registers]
  set arrival [lift_tap $tap $registers $target]
  set stages {}
  while {$arrival < $target} {
    set sizes [lmap stage $stages { $stage getMaster }]
    set stage [insert_stage $tap [lindex $::env(CLOCK_TRUNK_DELAY_CELLS) 0] [expr {[llength $stages] + 1}]]
    set value [tune_stages [concat $stages [list $stage]] $registers $target]
    if {abs($value - $target) >= abs($arrival - $target)} {
      remove_stage $tap $stage
      foreach kept $stages master $sizes {
        $kept swapMaster $master
      }
      break
    }
    lappend stages $stage
    set arrival $value
    if {[llength $stages] > 20} {
      utl::error FLW 956 "$tap_name still early after 20 delay stages"
    }
  }
  set arrival [group_arrival $registers]
  incr stage_total [llength $stages]
  puts [format "clock trunk: %s, %d registers at %.1f ps, %.1f ps after %d stages (%s), %+.1f ps from the partitions" \
    $tap_name [llength $registers] $before $arrival [llength $stages] \
    [join [lmap stage $stages { [$stage getMaster] getName }] " "] [expr {$arrival - $target}]]
  set group_mean($tap_name) $arrival
  set group_size($tap_name) [llength $registers]
}

# Report the groups against the target
set means [lmap name $::clock_trunk_taps { set group_mean($name) }]
set total 0.0
set count 0
foreach name $::clock_trunk_taps {
  set total [expr {$total + $group_mean($name) * $group_size($name)}]
  incr count $group_size($name)
}
puts [format "clock trunk: %d delay stages, tap groups within %.1f ps, their registers' mean %.1f ps, %+.1f ps from the partitions'" \
  $stage_total [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
  [expr {$total / $count}] [expr {$total / $count - $target}]]
