# Partition pin budgets measured across the levels

set timing_tool "pin budgets"
set timing_crpr_default 0
source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] pin_groups.tcl]

set clock [get_clocks core_clk]
if {[llength $clock] != 1} {
  timing_stop "$timing_name: no clock core_clk"
}
set period [get_property $clock period]
set check [expr {$timing_corner eq "slow" ? "max" : "min"}]
set setup_uncertainty [timing_setting TIMING_SETUP_UNCERTAINTY 32]
set hold_uncertainty [timing_setting TIMING_HOLD_UNCERTAINTY 8]

# Mean clock arrival at each partition's registers, midway between early
# and late, which the partition's own budgets count from
proc register_mean {name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $::clock -rise_clock $::clock -edge_triggered -clock_pins] {
    if {[string first $name/ [get_full_name $pin]] != 0 || [get_property [$pin instance] is_memory]} {
      continue
    }
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high]} {
      continue
    }
    set total [expr {$total + ($low + $high) / 2.0}]
    incr count
  }
  if {!$count} {
    timing_stop "$::timing_name: no clocked register in $name"
  }
  return [expr {$total / $count}]
}

# Latest or earliest arrival and the matching required time of a leaf pin
proc pin_times {pin check} {
  set found {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${check}_$edge]
    set slack [get_property $pin slack_${check}_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($arrival) > 1e6} {
      continue
    }
    set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
    lappend found [list $arrival $required]
  }
  return $found
}

# Measure each grouped pin of each partition as the delay its budget would
# need: for an input the arrival on the inside after the partition's mean,
# for an output what the top takes after the pin
pin_group_map $timing_partitions
set report [open [file join $timing_home budgets_$timing_name.txt] w]
puts $report "# Pin budgets measured in flat timing, mode $timing_mode, corner $timing_corner, period $period ps"
puts $report "# instance\tgroup\tdirection\tcheck\tpartition mean\tdelay\tpin"
foreach partition $timing_partitions {
  set name [get_full_name $partition]
  set mean [register_mean $name]
  timing_progress [format "%s: %s registers' mean arrival %.1f ps" $timing_name $name $mean]
  set worst [dict create]
  dict for {leaf entry} $pin_crossings {
    lassign [dict get $pin_crossings $leaf] boundary
    lassign [dict get $pin_crossings $leaf $boundary] side instance group
    if {$instance ne $name || $side ne "in"} {
      continue
    }
    set direction [get_property $boundary direction]
    set is_load [expr {[get_property $leaf direction] eq "input"}]
    if {($direction eq "input") != $is_load} {
      continue
    }
    foreach times [pin_times $leaf $check] {
      lassign $times arrival required
      if {$direction eq "input"} {
        set delay [expr {$arrival - $mean}]
        set worse [expr {$check eq "max" ? 1 : -1}]
      } elseif {$check eq "max"} {
        set delay [expr {$period + $mean - $setup_uncertainty - $required}]
        set worse 1
      } else {
        set delay [expr {$mean + $hold_uncertainty - $required}]
        set worse -1
      }
      set key [list $group $direction]
      if {![dict exists $worst $key] || $worse * ($delay - [lindex [dict get $worst $key] 0]) > 0} {
        dict set worst $key [list $delay [get_full_name $boundary]]
      }
    }
  }
  if {![dict size $worst]} {
    timing_fault "$timing_name: no timed pin in $name"
  }
  dict for {key value} $worst {
    lassign $key group direction
    lassign $value delay pin
    puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%s" $name $group $direction $check $mean $delay $pin]
  }
}
close $report
if {[llength $timing_faults]} {
  puts "$timing_tool: $timing_name FAIL"
  exit 1
}
puts "$timing_tool: $timing_name PASS"
exit 0
