# Flat timing across the levels

set timing_tool "flat timing"
set timing_crpr_default 1
source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] pin_groups.tcl]
source [file join [file dirname [info script]] flop_setup.tcl]

set path_count [timing_setting TIMING_PATHS 10]
set report [open [file join $timing_home $timing_name.rpt] w]
set paths_file [file join $timing_home $timing_name.paths]
file delete $paths_file

proc report_line {{text ""}} {
  puts $::report $text
}

proc pin_name {pin} {
  if {$pin in {"" NULL}} {
    return "-"
  }
  return [get_full_name $pin]
}

# The worst setup and hold paths of a search as slack, start and end, sorted
# across the path groups. Path ends die at the next search, so only names
# are kept.
proc worst_paths {count args} {
  set found [dict create max {} min {}]
  foreach end [find_timing_paths {*}$args -path_delay min_max -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    dict lappend found [$end min_max] [list [get_property $end slack] \
      [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
  }
  dict map {delay paths} $found {
    lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]
  }
}

# The same through a partition's pins, from one search that also counts
# every endpoint's worst path in the pin groups it crosses
proc boundary_paths {count pins} {
  set found [dict create max {} min {}]
  set ends [find_timing_paths -through $pins -path_delay min_max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set start [clock milliseconds]
  pin_group_classify $ends
  foreach end $ends {
    set delay [$end min_max]
    if {[llength [dict get $found $delay]] < $count} {
      dict lappend found $delay [list [get_property $end slack] \
        [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
    }
  }
  set ::group_time [expr {$::group_time + [clock milliseconds] - $start}]
  set ::group_ends [expr {$::group_ends + [llength $ends]}]
  dict map {delay paths} $found {
    lsort -real -index 0 $paths
  }
}

proc path_line {path} {
  lassign $path slack start end
  format "%9.1f  %s -> %s" $slack $start $end
}

report_line "Flat timing of $timing_top, mode $timing_mode, corner $timing_corner"
report_line "Constraints: $timing_sdc"
report_line "Parasitics: $timing_annotation"
report_line "Clock reconvergence credit: [expr {$timing_crpr ? "on" : "off, so slacks are pessimistic"}]"
report_line

# Report the worst setup and hold paths of the whole design
timing_progress "$timing_name: timing every path"
array set worst {}
set found [worst_paths 1]
foreach delay {max min} check {setup hold} {
  set ends [dict get $found $delay]
  if {![llength $ends]} {
    timing_fault "$timing_name: no constrained $check path"
    set worst($check) ""
    continue
  }
  set worst($check) [lindex $ends 0]
  report_line [format "Worst %-5s %s" $check [path_line $worst($check)]]
  if {[lindex $worst($check) 0] < 0} {
    timing_fault "$timing_name: worst $check slack [format %.1f [lindex $worst($check) 0]] ps"
  }
}

# Report the worst setup path between flip-flops, which leaves out the
# lockup latches that borrow time
set worst(flop) [flop_setup]
if {$worst(flop) ne ""} {
  report_line "Worst flip-flop setup [path_line $worst(flop)]"
  timing_progress [format "%s: worst flip-flop setup %.1f ps, %s -> %s" $timing_name {*}$worst(flop)]
}
report_line

# Take every partition instance, or the top's own ports for a level alone
set boundaries {}
foreach partition $timing_partitions {
  set name [get_full_name $partition]
  lappend boundaries $name [get_pins $name/*]
}
if {![llength $boundaries]} {
  lappend boundaries "$timing_top ports" [concat [all_inputs] [all_outputs]]
}

# Group the partition pins
set ungrouped [pin_group_map $timing_partitions]
if {[llength $ungrouped]} {
  timing_fault "$timing_name: [llength $ungrouped] partition ports are in no pin group, first [lrange $ungrouped 0 4]"
}
set group_time 0
set group_ends 0

# Report the worst paths through each boundary
array set crossing {}
foreach {name pins} $boundaries {
  timing_progress "$timing_name: paths through $name"
  if {[llength $timing_partitions]} {
    set found [boundary_paths $path_count $pins]
  } else {
    set found [worst_paths $path_count -through $pins]
  }
  foreach delay {max min} check {setup hold} {
    set ends [dict get $found $delay]
    report_line "Worst $check paths through $name"
    if {![llength $ends]} {
      timing_fault "$timing_name: no $check path through $name"
      report_line "       none"
    }
    foreach end $ends {
      report_line [path_line $end]
    }
    report_line
    set path [lindex $ends 0]
    if {$path ne "" && (![info exists crossing($check)] ||
        [lindex $path 0] < [lindex $crossing($check) 1 0])} {
      set crossing($check) [list $pins $path]
    }
  }
}

# Write the worst slack of each partition's pin groups
if {[llength $timing_partitions]} {
  pin_group_write [file join $timing_home $timing_name.groups] \
    "Flat timing of $timing_top, mode $timing_mode, corner $timing_corner"
  timing_progress [format "%s: %d pin groups from %d endpoints, %.1f s beyond the searches" \
    $timing_name [llength $pin_group_rows] $group_ends [expr {$group_time / 1000.0}]]
}

# Write out the worst flip-flop and crossing paths in full
if {$worst(flop) ne ""} {
  lassign $worst(flop) slack start end
  report_checks -path_delay max -from [[sta::find_pin $start] instance] -to [sta::find_pin $end] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}
foreach delay {max min} check {setup hold} {
  if {[info exists crossing($check)]} {
    report_checks -path_delay $delay -through [lindex $crossing($check) 0] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
  }
}

# Write the summary row: mode, corner, worst setup, flip-flop setup and
# hold, worst crossings
proc row_fields {path} {
  if {$path eq ""} {
    return [list - - -]
  }
  lassign $path slack start end
  list [format %.1f $slack] $start $end
}
set row [list $timing_mode $timing_corner]
foreach check {setup flop hold} {
  lappend row [lindex [row_fields $worst($check)] 0]
}
foreach check {setup hold} {
  lappend row {*}[row_fields [expr {[info exists crossing($check)] ? [lindex $crossing($check) 1] : ""}]]
}
lappend row [expr {[llength $timing_faults] ? "FAIL" : "PASS"}]
set channel [open [file join $timing_home $timing_name.row] w]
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
report_line "PASS"
close $report
timing_progress "$timing_name PASS"
exit 0
