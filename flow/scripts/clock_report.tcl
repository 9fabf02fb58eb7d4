# Clock tree report across the levels

set timing_tool "clock report"
set timing_crpr_default 0
source [file join [file dirname [info script]] flat_load.tcl]

set clock_port [timing_setting TIMING_CLOCK_PORT core_clk]
set ::clock_port $clock_port
set report [open [file join $timing_home clock_$timing_name.rpt] w]

proc report_line {{text ""}} {
  puts $::report $text
  puts "$::timing_tool: $text"
}

# Find the clock that enters at the clock port in this mode
set clock ""
foreach candidate [all_clocks] {
  if {$clock_port in [lmap source [get_property $candidate sources] { get_full_name $source }]} {
    set clock $candidate
  }
}
if {$clock eq ""} {
  timing_stop "$timing_name: no clock enters at $clock_port"
}
set clock_name [get_name $clock]
set period [get_property $clock period]
lassign [$clock waveform] rise_time fall_time
set rise_time [sta::time_sta_ui $rise_time]
set fall_time [sta::time_sta_ui $fall_time]

report_line "Clock tree of $timing_top, mode $timing_mode, corner $timing_corner"
report_line "Clock $clock_name at $clock_port, period [format %.3f $period] ps"
report_line "Parasitics: $timing_annotation"
report_line

# Take the latency of every register's active edge, early and late. Register
# files and registers that drive a clock are no sinks of the tree.
timing_progress "$timing_name: latency of every register of $clock_name"
set rising [all_registers -rise_clock $clock -edge_triggered -clock_pins]
set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
array set early {}
array set late {}
set unclocked {}
foreach pins [list $rising $falling] edge {rise fall} origin [list $rise_time $fall_time] {
  foreach pin $pins {
    set instance [$pin instance]
    if {[get_property $instance is_memory]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set name [get_full_name $pin]
    set low [get_property $pin arrival_min_$edge]
    set high [get_property $pin arrival_max_$edge]
    if {![string is double -strict $low] || ![string is double -strict $high] || abs($high) > 10 * $period} {
      lappend unclocked $name
      continue
    }
    set early($name) [expr {$low - $origin}]
    set late($name) [expr {$high - $origin}]
  }
}
if {[llength $unclocked]} {
  timing_fault "$timing_name: [llength $unclocked] registers have no $clock_name arrival on their active edge, first [lrange $unclocked 0 4]"
}
if {![array size early]} {
  timing_stop "$timing_name: $clock_name reaches no register"
}

# The mean arrival, midway between early and late
proc middle {name} {
  expr {($::early($name) + $::late($name)) / 2}
}
set total 0.0
foreach name [array names early] {
  set total [expr {$total + [middle $name]}]
}
set mean [expr {$total / [array size early]}]

# Allow port registers 30 ps or 5% of the period, whichever is larger
set window_floor [timing_setting TIMING_PORT_WINDOW 30]
set window_percent [timing_setting TIMING_PORT_WINDOW_PERCENT 5]
set window [expr {max($window_floor, $window_percent / 100.0 * $period)}]
report_line [format "Mean arrival %.1f ps over %d registers" $mean [array size early]]
report_line [format "Port registers must lie within %.1f ps of the mean, the larger of %s ps and %s%% of the period" \
  $window $window_floor $window_percent]
report_line

# Registers that take data from the ports or give data to them
proc port_registers {inputs outputs} {
  set found {}
  set instances {}
  if {[llength $inputs]} {
    lappend instances {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled]
  }
  if {[llength $outputs]} {
    lappend instances {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs enabled]
  }
  foreach instance $instances {
    foreach pin [get_pins -quiet -of_objects $instance] {
      set name [get_full_name $pin]
      if {[info exists ::early($name)]} {
        dict set found $name 1
      }
    }
  }
  dict keys $found
}

# Leave out boundary pins that carry a clock
proc data_pins {pins} {
  set kept {}
  foreach pin $pins {
    set clocked 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_leaf] && [sta::is_clock $other]} {
        set clocked 1
        break
      }
    }
    $others finish
    if {!$clocked} {
      lappend kept $pin
    }
  }
  return $kept
}

proc split_direction {pins} {
  set inputs {}
  set outputs {}
  foreach pin $pins {
    if {[sta::pin_direction $pin] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  list $inputs $outputs
}

# Figures of a group: count, early, late, mean, skew, farthest from the mean
proc group_figures {names} {
  set low [lmap name $names { set ::early($name) }]
  set high [lmap name $names { set ::late($name) }]
  set middles [lmap name $names { middle $name }]
  set sum 0.0
  foreach value $middles {
    set sum [expr {$sum + $value}]
  }
  set farthest 0.0
  set farthest_name ""
  foreach name $names value $middles {
    set off [expr {abs($value - $::mean)}]
    if {$off >= $farthest} {
      set farthest $off
      set farthest_name $name
    }
  }
  list [llength $names] [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high] \
    [expr {$sum / [llength $names]}] \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] $farthest $farthest_name
}

set table_format "%-26s %9s %8s %8s %8s %8s %8s"
proc table_row {label figures} {
  lassign $figures count low high average skew farthest
  report_line [format $::table_format $label $count [format %.1f $low] [format %.1f $high] \
    [format %.1f $average] [format %.1f $skew] [format %.1f $farthest]]
}

# Sort the registers into the partition instances and the top's own
set partition_names [lmap partition $timing_partitions { get_full_name $partition }]
array set members {}
array set owner_of {}
foreach name [array names early] {
  set owner $timing_top
  foreach partition $partition_names {
    if {[string first $partition/ $name] == 0} {
      set owner $partition
    }
  }
  lappend members($owner) $name
  set owner_of($name) $owner
}

# Find each boundary's port registers: every partition instance and the top's ports
set boundaries {}
foreach partition $partition_names {
  lassign [split_direction [data_pins [get_pins $partition/*]]] inputs outputs
  lappend boundaries $partition $inputs $outputs
}
set port_pins [lmap port [concat [all_inputs] [all_outputs]] { sta::get_port_pin $port }]
lassign [split_direction [data_pins $port_pins]] inputs outputs
lappend boundaries $timing_top $inputs $outputs

timing_progress "$timing_name: finding the port registers"
report_line "Latency of $clock_name in ps: least early and largest late insertion, the mean, the skew"
report_line "between the registers' mean arrivals, and the farthest register from the overall mean"
report_line [format $table_format group registers early late mean skew off]
set port_groups {}
foreach {owner inputs outputs} $boundaries {
  if {![info exists members($owner)]} {
    timing_fault "$timing_name: $owner has no register on $clock_name"
    continue
  }
  table_row "$owner all" [group_figures $members($owner)]

  # Keep the owner's own registers. The top's ports may lead straight
  # into the partitions, so only a level alone must have port registers.
  set ports {}
  foreach name [port_registers $inputs $outputs] {
    if {$owner_of($name) eq $owner} {
      lappend ports $name
    }
  }
  if {![llength $ports]} {
    if {$owner ne $timing_top || ![llength $partition_names]} {
      timing_fault "$timing_name: $owner has no port register on $clock_name"
    } else {
      report_line [format "%-26s %9s" "$owner ports" 0]
    }
    continue
  }
  set figures [group_figures $ports]
  table_row "$owner ports" $figures
  lappend port_groups $owner $figures
}
set overall [group_figures [array names early]]
table_row "all registers" $overall
report_line

# Check the port registers against the window around the mean
set farthest_port [list 0.0 -]
foreach {owner figures} $port_groups {
  if {[lindex $figures 5] >= [lindex $farthest_port 0]} {
    set farthest_port [list [lindex $figures 5] $owner]
  }
  lassign $figures count low high average skew farthest name
  set line [format "%s port registers within %.1f ps of the mean, farthest %.1f ps (%s)" \
    $owner $window $farthest $name]
  if {$farthest > $window} {
    timing_fault "$timing_name: $line"
  } else {
    report_line "PASS: $timing_name: $line"
  }
}
report_line

# Arrival at each partition's clock pin, read at the cells that the pin
# drives inside the partition, and the spread over the partitions
proc entry_arrival {partition} {
  set values {}
  set others [[sta::find_pin $partition/$::clock_port] connected_pin_iterator]
  while {[$others has_next]} {
    set pin [$others next]
    if {[$pin is_leaf] && [sta::pin_direction $pin] eq "input" \
        && [string first $partition/ [get_full_name $pin]] == 0} {
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value]} {
        lappend values $value
      }
    }
  }
  $others finish
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::max {*}$values
}
if {[llength $partition_names]} {
  set spread_limit [timing_setting TIMING_PIN_SPREAD 10]
  report_line "Late arrival at each partition's clock pin in ps, at the cells it drives"
  set entries {}
  foreach partition $partition_names {
    set value [entry_arrival $partition]
    if {$value eq ""} {
      timing_fault "$timing_name: no arrival at the clock pin of $partition"
      continue
    }
    report_line [format "  %-24s %7.1f" $partition $value]
    lappend entries $value
  }
  if {[llength $entries] == [llength $partition_names]} {
    set spread [expr {[tcl::mathfunc::max {*}$entries] - [tcl::mathfunc::min {*}$entries]}]
    set line [format "partition clock pins within %.1f ps of each other, limit %s ps" $spread $spread_limit]
    if {$spread > $spread_limit} {
      timing_fault "$timing_name: $line"
    } else {
      report_line "PASS: $timing_name: $line"
    }
  }
  report_line
}

# A miss of the second clock's match that the pending list names stays open
# instead of failing, as sign-off treats its own pending rows
set ::timing_open {}
proc pending_row {key} {
  set file [timing_setting TIMING_PENDING signoff/pending]
  if {![file readable $file]} {
    timing_stop "$file is missing"
  }
  set channel [open $file]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    if {[lindex $row 0] eq $key} {
      return [string range [string trim [string range $row [string length $key] end]] 0 59]...
    }
  }
  return ""
}

# A second clock port's registers against the core registers they exchange
# data with, by their mean arrivals
set second_port [timing_setting TIMING_SECOND_CLOCK_PORT none]
set second_clock ""
foreach candidate [all_clocks] {
  if {$second_port in [lmap source [get_property $candidate sources] { get_full_name $source }]} {
    set second_clock $candidate
  }
}
if {$second_port ne "none" && $second_clock ne "" && $second_clock ne $clock} {
  set match_limit [timing_setting TIMING_SECOND_CLOCK_MATCH 10]
  set second_mean ""
  set second_pins [all_registers -rise_clock $second_clock -edge_triggered -clock_pins]
  set middles {}
  foreach pin $second_pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {[string is double -strict $low] && [string is double -strict $high]} {
      lappend middles [expr {($low + $high) / 2}]
    }
  }
  set partners {}
  set second_cells [lmap pin $second_pins { $pin instance }]
  foreach instance [concat \
      [get_fanout -from [get_pins -of_objects $second_cells -filter "direction == output"] -endpoints_only -flat -only_cells -trace_arcs enabled] \
      [get_fanin -to [get_pins -of_objects $second_cells -filter "direction == input"] -startpoints_only -flat -only_cells -trace_arcs enabled]] {
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[info exists early([get_full_name $pin])]} {
        dict set partners [get_full_name $pin] 1
      }
    }
  }
  if {![llength $middles] || ![dict size $partners]} {
    timing_fault "$timing_name: no registers of [get_name $second_clock], or none that exchange data with $clock_name"
  } else {
    set second_mean 0.0
    foreach value $middles {
      set second_mean [expr {$second_mean + $value / [llength $middles]}]
    }
    lassign [group_figures [dict keys $partners]] count low high partner_mean
    report_line [format "Mean arrival of %s registers %.1f ps (%d), of the %s registers they exchange data with %.1f ps (%d)" \
      [get_name $second_clock] $second_mean [llength $middles] $clock_name $partner_mean $count]
    set line [format "%s registers within %.1f ps of their %s partners, limit %s ps" \
      [get_name $second_clock] [expr {abs($second_mean - $partner_mean)}] $clock_name $match_limit]
    if {abs($second_mean - $partner_mean) <= $match_limit} {
      report_line "PASS: $timing_name: $line"
    } elseif {[pending_row clock-report] ne ""} {
      report_line "OPEN: $timing_name: $line (signoff/pending: [pending_row clock-report])"
      lappend ::timing_open $line
    } else {
      timing_fault "$timing_name: $line"
    }
  }
  report_line
}

# Take the clock-pin slew of every register and register file
timing_progress "$timing_name: clock-pin slew"
set slew_limit [timing_setting TIMING_CLOCK_SLEW_LIMIT 60]
set slew_corner [timing_setting TIMING_CLOCK_SLEW_CORNER typical]
array set slew {}
set unslewed {}
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value]} {
    lappend unslewed [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  set owner $timing_top
  foreach partition $partition_names {
    if {[string first $partition/ $name] == 0} {
      set owner $partition
    }
  }
  if {![info exists slew($owner)] || $value > [lindex $slew($owner) 0]} {
    set slew($owner) [list $value $name]
  }
}
if {[llength $unslewed]} {
  timing_fault "$timing_name: [llength $unslewed] clock pins have no slew, first [lrange $unslewed 0 4]"
}
if {![llength $clock_pins]} {
  timing_fault "$timing_name: no register clock pin"
}

# Report the worst slew of each instance and of each level
report_line "Worst clock-pin slew in ps"
array set level_slew {}
foreach owner [concat $partition_names [list $timing_top]] {
  if {![info exists slew($owner)]} {
    timing_fault "$timing_name: $owner has no register clock pin"
    continue
  }
  lassign $slew($owner) value name
  report_line [format "  %-24s %7.1f  %s" $owner $value $name]
  set level $timing_top
  if {$owner ne $timing_top} {
    set level [get_name [[sta::find_instance $owner] cell]]
  }
  if {![info exists level_slew($level)] || $value > [lindex $level_slew($level) 0]} {
    set level_slew($level) [list $value $name]
  }
}
foreach level [lsort [array names level_slew]] {
  lassign $level_slew($level) value name
  report_line [format "  level %-18s %7.1f  %s" $level $value $name]
}

# Check the slew at the limit's corner; other corners are for reference
# unless the constraints set a slew limit of their own
set sdc_channel [open $timing_sdc]
set sdc_limits [regexp -line {^\s*set_max_transition} [read $sdc_channel]]
close $sdc_channel
if {$timing_corner eq $slew_corner} {
  foreach level [lsort [array names level_slew]] {
    lassign $level_slew($level) value name
    set line [format "%s clock-pin slew %.1f ps, limit %s ps at %s" $level $value $slew_limit $slew_corner]
    if {$value > $slew_limit} {
      timing_fault "$timing_name: $line"
    } else {
      report_line "PASS: $timing_name: $line"
    }
  }
} else {
  report_line "Slew limit $slew_limit ps applies at $slew_corner only"
}
if {$sdc_limits} {
  with_output_to_variable text { report_check_types -max_slew -violators -format end }
  set violators {}
  foreach line [split $text \n] {
    dict set violators [lindex $line 0] 1
  }
  foreach pin $clock_pins {
    if {[dict exists $violators [get_full_name $pin]]} {
      timing_fault "$timing_name: [get_full_name $pin] breaks the constraints' slew limit"
    }
  }
} else {
  report_line "The constraints set no slew limit of their own"
}
report_line

# Write the summary row: mode, corner, clock, mean, skew, farthest port
# register group, worst clock-pin slew and its level
set worst_slew [list 0.0 -]
foreach level [array names level_slew] {
  if {[lindex $level_slew($level) 0] >= [lindex $worst_slew 0]} {
    set worst_slew [list [lindex $level_slew($level) 0] $level]
  }
}
set row [list $timing_mode $timing_corner $clock_name [format %.1f $mean] [format %.1f [lindex $overall 4]] \
  [format %.1f [lindex $farthest_port 0]] [lindex $farthest_port 1] [format %.1f $window] \
  [format %.1f [lindex $worst_slew 0]] [lindex $worst_slew 1] \
  [expr {[llength $timing_faults] ? "FAIL" : ([llength $::timing_open] ? "OPEN" : "PASS")}]]
set channel [open [file join $timing_home clock_$timing_name.row] w]
puts $channel [join $row \t]
close $channel

# Close with the verdict
if {[llength $timing_faults]} {
  report_line "FAIL: [llength $timing_faults] faults"
  foreach fault $timing_faults {
    report_line "  $fault"
  }
  close $report
  timing_progress "$timing_name FAIL"
  exit 1
}
if {[llength $::timing_open]} {
  report_line "OPEN: [llength $::timing_open] misses on the pending list"
} else {
  report_line "PASS"
}
close $report
timing_progress "$timing_name PASS"
exit 0
