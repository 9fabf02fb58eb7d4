# Hold buffers by path class

set timing_tool "hold classes"
set timing_crpr_default 1
source [file join [file dirname [info script]] flat_load.tcl]
package require json

set hold_prefix [timing_setting HOLD_PREFIX hold]
set hold_family [timing_setting HOLD_FAMILY HB]
set worst_count [timing_setting HOLD_WORST 5]
# The layout repairs hold to 8 ps over the constraints' uncertainty, and
# HOLD_CLOCK_MARGINS gives more for the registers of a named capture clock
# ("axi_clk 18" at the top, as its layout repairs them)
set hold_margin [timing_setting HOLD_MARGIN 8]
set hold_clock_margins [timing_setting HOLD_CLOCK_MARGINS none]
proc chain_margin {clock} {
  if {$::hold_clock_margins ne "none" && [dict exists $::hold_clock_margins $clock]} {
    return [dict get $::hold_clock_margins $clock]
  }
  return $::hold_margin
}

# Take the partitions of a flat session, or on views the instances named
# in TIMING_INSTANCES, which are cells
set partition_names [lmap partition $timing_partitions { get_full_name $partition }]
set on_views 0
if {[info exists env(TIMING_INSTANCES)]} {
  foreach entry $env(TIMING_INSTANCES) {
    set instance [sta::find_instance [lindex [split $entry :] 0]]
    if {$instance eq "NULL"} {
      timing_stop "[lindex [split $entry :] 0] is not in $timing_top"
    }
    if {[$instance is_leaf]} {
      lappend partition_names [get_full_name $instance]
      set on_views 1
    }
  }
}
set level_name [expr {$on_views ? "${timing_top}_views" : $timing_top}]
set stem [file join $timing_home ${level_name}_$timing_name]
foreach suffix {rpt row buffers} {
  file delete $stem.$suffix
}

# Count the level's hold buffers in its own netlist text
set netlist ""
foreach file $timing_netlists {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $timing_top\\M" $line]} {
      set netlist $file
      break
    }
  }
  close $channel
  if {$netlist ne ""} {
    break
  }
}
if {$netlist eq ""} {
  timing_stop "no netlist defines $timing_top"
}
set text_count 0
set inside 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp "^module $timing_top\\M" $line]} {
    set inside 1
  } elseif {[regexp {^endmodule} $line]} {
    set inside 0
  } elseif {$inside && ![regexp {^\s*(wire|input|output|inout|reg|assign)\M} $line] &&
      [regexp {^\s*\S+\s+(\S+)} $line -> word] && [regexp "^\\\\?$hold_prefix" $word]} {
    if {![regexp "^\\s*\[A-Za-z_\]\\w*\\s+\\\\?$hold_prefix\\S*\\s*\\(" $line]} {
      close $channel
      timing_stop "$netlist: unparsed hold buffer line: $line"
    }
    incr text_count
  }
}
close $channel
timing_progress "$timing_name: $netlist holds $text_count instances named $hold_prefix*"

# Take the level's own hold buffers, and its delay cells, from the linked design
set top [sta::top_instance]
array set is_hold {}
set holds {}
foreach instance [concat [get_cells -quiet -hierarchical $hold_prefix*] \
    [get_cells -quiet -hierarchical -filter "ref_name =~ $hold_family*" *]] {
  set name [get_full_name $instance]
  if {[$instance parent] ne $top || [info exists is_hold($name)]} {
    continue
  }
  set is_hold($name) $instance
  lappend holds $name
}
set named [llength [lsearch -all -glob $holds $hold_prefix*]]
timing_progress "$timing_name: [llength $holds] hold buffers in $timing_top, $named named $hold_prefix*"
if {![llength $holds]} {
  timing_stop "$timing_name: no hold buffer found in $timing_top"
}
if {$named != $text_count} {
  timing_stop "$timing_name: the netlist text holds $text_count buffers named $hold_prefix*, the linked design $named"
}

# Each buffer has one input and one output
proc buffer_pin {name direction} {
  set pins [get_pins -of_objects $::is_hold($name) -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    timing_stop "hold buffer $name has [llength $pins] $direction pins"
  }
  return [lindex $pins 0]
}

# The leaf pin or port that drives a pin's net
proc net_driver {pin} {
  set found ""
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {([$other is_leaf] && [$other is_driver]) ||
        ([$other is_top_level_port] && [get_property $other direction] eq "input")} {
      set found $other
    }
  }
  $pins finish
  return $found
}

# Link the buffers into chains, each from the buffer that a non-hold cell drives
array set parent {}
foreach name $holds {
  set driver [net_driver [buffer_pin $name input]]
  if {$driver ne "" && ![$driver is_top_level_port]} {
    set driver_name [get_full_name [$driver instance]]
    if {[info exists is_hold($driver_name)]} {
      set parent($name) $driver_name
    }
  }
}
array set members {}
foreach name $holds {
  set head $name
  set steps 0
  while {[info exists parent($head)]} {
    set head $parent($head)
    if {[incr steps] > [llength $holds]} {
      timing_stop "hold buffers around $name form a loop"
    }
  }
  lappend members($head) $name
}
set heads [lsort -dictionary [array names members]]
timing_progress "$timing_name: [llength $heads] chains"

# The partition a name lies in, if any
proc partition_of {name} {
  foreach partition $::partition_names {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return ""
}

proc is_port {pin} {
  expr {[$pin is_top_level_port]}
}

# Sort a chain by its worst path. Scan shift comes first, then the register
# files and the clock crossings, then the partition boundaries.
proc path_class {start end start_clock end_clock} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_instance [expr {[is_port $end] ? "" : [$end instance]}]
  if {[is_port $end] && [string match scan_out* $end_name]} {
    return scan
  }
  if {[is_port $start] && [string match scan_in* $start_name]} {
    return scan
  }
  if {$end_instance ne "" && [get_full_name $end_instance] in $::partition_names &&
      [string match scan_in* [get_property $end lib_pin_name]]} {
    return scan
  }
  if {$end_instance ne "" && ([get_property $end lib_pin_name] eq "SI" ||
      [string match lockup_latch* [lindex [split [get_full_name $end_instance] /] end]])} {
    return scan
  }
  if {$end_instance ne "" && [get_property $end_instance ref_name] eq "fakeregfile_128x64"} {
    return register_file
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossing
  }
  set start_partition [partition_of $start_name]
  set end_partition [partition_of $end_name]
  if {[is_port $start]} {
    return input_port
  }
  if {$start_partition eq "" && $end_partition ne ""} {
    return station_to_partition
  }
  if {$start_partition ne "" && $end_partition eq ""} {
    return partition_to_station
  }
  return other
}

# Report names of the classes
array set class_title {
  scan                 "scan shift within a chain"
  station_to_partition "top station register to partition input pin"
  partition_to_station "partition output pin to top station register"
  input_port           "input port to its first register"
  crossing             "axi_clk to core_clk crossing"
  register_file        "register file inputs"
  other                "other register to register"
  scan_enable          "scan enable, held in this mode"
  untimed              "no timed path in this mode"
  unread               "path report not read"
}
set class_order {scan station_to_partition partition_to_station input_port crossing register_file other \
  scan_enable untimed unread}
if {![llength $partition_names]} {
  set class_title(input_port) "partition input pin to its first register"
}

# Clock arrival at a pin midway between early and late, in ps
proc pin_middle {name edge} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $edge in {rise fall}} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  timing_fault "$::timing_name: no clock arrival at $name ($edge)"
  return ""
}

# Read the worst hold path through a chain from its full report, in ps.
# The launch clock of a port is its input delay's reference.
proc worst_path {head ends} {
  global members
  set input [buffer_pin $head input]
  with_output_to_variable text [list report_checks -path_delay min -through $input -to $ends \
    -group_path_count 1 -format json]
  # Drop the timer's warnings, which come with the report
  regsub -all -line {^Warning \d+: .*$} $text "" text
  if {[regexp {^\s*No paths found\.?\s*$} $text]} {
    return ""
  }
  if {[catch {json::json2dict $text} parsed] || ![dict exists $parsed checks]} {
    timing_fault "$::timing_name: unparsed path report through $head: [string range $text 0 200]"
    return unread
  }
  set worst ""
  foreach check [dict get $parsed checks] {
    foreach key {startpoint endpoint source_path target_clock_path crpr margin required_time slack} {
      if {![dict exists $check $key]} {
        timing_fault "$::timing_name: the path report through $head has no $key"
        return unread
      }
    }
    if {$worst eq "" || [dict get $check slack] < [dict get $worst slack]} {
      set worst $check
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set ps 1e12

  # The chain's own delay, from its first input to its last output
  set first ""
  set last ""
  foreach point [dict get $worst source_path] {
    if {[dict get $point instance] in $members($head)} {
      if {$first eq ""} {
        set first [dict get $point arrival]
      }
      set last [dict get $point arrival]
    }
  }
  if {$first eq ""} {
    timing_stop "$::timing_name: the worst path through chain $head misses its buffers"
  }
  set source_path [dict get $worst source_path]
  set launch_path [expr {[dict exists $worst source_clock_path] ? [dict get $worst source_clock_path] : {}}]
  set capture_path [dict get $worst target_clock_path]
  if {[llength $launch_path]} {
    set launch [dict get [lindex $launch_path end] arrival]
  } else {
    set launch [dict get [lindex $source_path 0] arrival]
  }
  set capture [expr {[llength $capture_path] ? [dict get [lindex $capture_path end] arrival] : ""}]

  # Take the nominal arrivals midway between early and late, so that the
  # skew excludes the derates. A port launches at its input delay, which
  # counts from the early arrival at its reference pin.
  set launch_middle [expr {$launch * $ps}]
  if {[llength $launch_path]} {
    set launch_middle [pin_middle [dict get [lindex $launch_path end] pin] [dict get $worst source_clock_edge]]
  }
  set capture_middle ""
  if {[llength $capture_path]} {
    set capture_middle [pin_middle [dict get [lindex $capture_path end] pin] [dict get $worst target_clock_edge]]
  }

  # The common point is the last pin both clock paths pass
  set on_launch {}
  foreach point $launch_path {
    dict set on_launch [dict get $point pin] 1
  }
  set common "-"
  foreach point $capture_path {
    if {[dict exists $on_launch [dict get $point pin]]} {
      set common [dict get $point pin]
    }
  }

  # Where a path enters another partition, take the clock's and the data's
  # arrival there
  set start [dict get $worst startpoint]
  set end [dict get $worst endpoint]
  set entry "-"
  set entry_arrival ""
  set entry_data ""
  set partition [partition_of $end]
  if {$partition ne "" && $partition ne [partition_of $start]} {
    foreach point $capture_path {
      if {[partition_of [dict get $point pin]] eq $partition} {
        set entry [dict get $point pin]
        set entry_arrival [expr {[dict get $point arrival] * $ps}]
        break
      }
    }
    foreach point $source_path {
      if {[partition_of [dict get $point pin]] eq $partition} {
        set entry_data [expr {[dict get $point arrival] * $ps}]
        break
      }
    }
  }

  set arrival [dict get [lindex $source_path end] arrival]
  set required [dict get $worst required_time]
  dict create start $start end $end \
    start_clock [expr {[dict exists $worst source_clock] ? [dict get $worst source_clock] : ""}] \
    end_clock [expr {[dict exists $worst target_clock] ? [dict get $worst target_clock] : ""}] \
    slack [expr {[dict get $worst slack] * $ps}] \
    delay [expr {($last - $first) * $ps}] \
    launch [expr {$launch * $ps}] \
    capture [expr {$capture eq "" ? "" : $capture * $ps}] \
    launch_middle $launch_middle capture_middle $capture_middle \
    data [expr {($arrival - ($last - $first) - $launch) * $ps}] \
    library [expr {[dict get $worst margin] * $ps}] \
    credit [expr {-[dict get $worst crpr] * $ps}] \
    required [expr {$required * $ps}] \
    common $common entry $entry entry_arrival $entry_arrival entry_data $entry_data
}

# Follow each chain to its endpoints and take its worst hold path
timing_progress "$timing_name: timing the paths through every chain"
array set chain {}
set count 0
foreach head $heads {
  set ends {}
  foreach pin [get_fanout -from [buffer_pin $head input] -endpoints_only -flat -trace_arcs all] {
    if {[is_port $pin] || [get_property $pin direction] eq "input"} {
      lappend ends $pin
    }
  }
  if {![llength $ends]} {
    timing_stop "$timing_name: chain $head reaches no endpoint"
  }
  set path [worst_path $head $ends]
  if {$path eq "unread"} {
    set chain($head) [dict create class unread ends [llength $ends]]
  } elseif {$path eq ""} {
    # The mode's constants can leave a chain untimed, scan_en above all
    set class untimed
    foreach pin $ends {
      if {![is_port $pin] && [get_property $pin lib_pin_name] eq "SE"} {
        set class scan_enable
      }
    }
    set chain($head) [dict create class $class ends [llength $ends]]
  } else {
    set start [sta::find_pin [dict get $path start]]
    set end [sta::find_pin [dict get $path end]]
    if {$start eq "NULL" || $end eq "NULL"} {
      timing_stop "$timing_name: no pin named [dict get $path start] or [dict get $path end]"
    }
    dict set path class [path_class $start $end [dict get $path start_clock] [dict get $path end_clock]]
    dict set path ends [llength $ends]
    set chain($head) $path
  }
  if {[incr count] % 500 == 0} {
    timing_progress "$timing_name: $count of [llength $heads] chains"
  }
}

# Write every buffer with its chain and class
set channel [open $stem.buffers w]
puts $channel [join {buffer chain class slack chain_delay start end} \t]
foreach head $heads {
  set path $chain($head)
  foreach name $members($head) {
    set fields [list $name $head [dict get $path class]]
    foreach key {slack delay start end} {
      lappend fields [expr {[dict exists $path $key] ? [dict get $path $key] : "-"}]
    }
    puts $channel [join $fields \t]
  }
}
close $channel

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Sum the classes. A chain is short when its path, less the chain's delay,
# would miss the repair margin.
array set buffers {}
array set chains {}
array set endpoints {}
array set short {}
array set spread {}
foreach class $class_order {
  set buffers($class) 0
  set chains($class) 0
  set endpoints($class) {}
  set short($class) 0
  foreach key {data skew ocv library without} {
    set spread($class,$key) {}
  }
}
foreach head $heads {
  set path $chain($head)
  set class [dict get $path class]
  incr buffers($class) [llength $members($head)]
  incr chains($class)
  if {$class in {scan_enable untimed unread}} {
    continue
  }
  dict set endpoints($class) [dict get $path end] 1
  set without [expr {[dict get $path slack] - [dict get $path delay]}]
  dict set chain($head) without $without
  if {$without < [chain_margin [dict get $path end_clock]]} {
    incr short($class)
  }
  lappend spread($class,data) [dict get $path data]
  lappend spread($class,library) [dict get $path library]
  lappend spread($class,without) $without
  if {"" ni [lmap key {capture capture_middle launch_middle} { dict get $path $key }]} {
    dict with path {
      set skew [expr {$capture_middle - $launch_middle}]
      set ocv [expr {$capture - $launch - $skew - $credit}]
    }
    dict set chain($head) skew $skew
    dict set chain($head) ocv $ocv
    lappend spread($class,skew) $skew
    lappend spread($class,ocv) $ocv
  }
}

# Report the classes, then the worst chains of each
set report [open $stem.rpt w]
puts $report "Hold buffers of $timing_top by path class, mode $timing_mode, corner $timing_corner[expr {$on_views ? ", partitions on views" : ""}]"
puts $report "Netlist: $netlist"
puts $report "Constraints: $timing_sdc"
puts $report "Parasitics: $timing_annotation"
puts $report "Clock reconvergence credit: [expr {$timing_crpr ? "on" : "off"}]"
puts $report ""
puts $report "Each chain is timed on its worst hold path. Short chains would miss the $hold_margin ps"
if {$hold_clock_margins ne "none"} {
  puts $report "(into the registers of these clocks: $hold_clock_margins ps)"
}
puts $report "repair margin without their own delay. Medians in ps: data is the launch clock pin"
puts $report "to the endpoint less the chain, skew the capture less the launch clock arrival,"
puts $report "each midway between early and late (a port launches at its input delay, which"
puts $report "counts from its reference's early arrival), derate the early and late spread of the two"
puts $report "clock paths less the reconvergence credit, hold the library hold time, and without"
puts $report "the slack less the chain's delay: data - skew - derate - hold - uncertainty."
puts $report ""
puts $report [format "%-46s %7s %6s %9s %5s %6s %6s %6s %6s %7s" class buffers chains endpoints short \
  data skew derate hold without]
set total 0
foreach class $class_order {
  if {!$buffers($class)} {
    continue
  }
  incr total $buffers($class)
  set medians {}
  foreach key {data skew ocv library without} {
    lappend medians [figure [median $spread($class,$key)]]
  }
  puts $report [format "%-46s %7d %6d %9d %5d %6s %6s %6s %6s %7s" $class_title($class) $buffers($class) \
    $chains($class) [dict size $endpoints($class)] $short($class) {*}$medians]
}
puts $report [format "%-46s %7d %6d" total $total [llength $heads]]
if {$total != [llength $holds]} {
  timing_fault "$timing_name: the classes hold $total buffers of [llength $holds]"
}

puts $report ""
puts $report "Worst chains of each class, by slack without the chain, in ps"
foreach class $class_order {
  set ranked {}
  foreach head $heads {
    if {[dict get $chain($head) class] eq $class && [dict exists $chain($head) without]} {
      lappend ranked [list [dict get $chain($head) without] $head]
    }
  }
  if {![llength $ranked]} {
    continue
  }
  puts $report ""
  puts $report "$class_title($class)"

  # Name the common clock points that most chains of the class share
  set commons {}
  foreach item $ranked {
    dict incr commons [dict get $chain([lindex $item 1]) common]
  }
  set shares {}
  foreach {common number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $commons] 0 5] {
    lappend shares "$common $number"
  }
  puts $report "  common clock points of [llength $ranked] chains: [join $shares {, }]"
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$worst_count - 1}]] {
    set head [lindex $item 1]
    set path $chain($head)
    dict with path {
      puts $report [format "  %s, %d buffers: %s (%s) -> %s (%s)" $head [llength $members($head)] \
        $start $start_clock $end $end_clock]
      puts $report [format "    slack %.1f, chain %.1f, without %.1f, data %.1f, hold %.1f, credit %.1f" \
        $slack $delay $without $data $library $credit]
      if {[dict exists $chain($head) skew]} {
        puts $report [format "    launch %.1f, capture %.1f, skew %.1f, derate %.1f, common clock point %s" \
          $launch_middle $capture_middle $skew $ocv $common]
      }
      if {$entry ne "-"} {
        puts $report [format "    capture clock at %s %s (late), inside the partition %s, data at its pin %s" \
          $entry [figure $entry_arrival] [figure [expr {$capture - $entry_arrival}]] [figure $entry_data]]
      }
    }
  }
}

# Write one row for each class: level, mode, class, buffers, chains, endpoints, short
set channel [open $stem.row w]
foreach class $class_order {
  if {$buffers($class)} {
    puts $channel [join [list $level_name $timing_mode $class_title($class) $buffers($class) \
      $chains($class) [dict size $endpoints($class)] $short($class)] \t]
  }
}
close $channel

# Close with the verdict
if {[llength $timing_faults]} {
  puts $report "FAIL: [llength $timing_faults] faults"
  foreach fault $timing_faults {
    puts $report "  $fault"
  }
  close $report
  file delete $stem.row
  timing_progress "$timing_name FAIL"
  exit 1
}
puts $report "PASS"
close $report
timing_progress "$timing_name PASS"
exit 0
