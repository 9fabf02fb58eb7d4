# Timing of the top on the partitions' views

set timing_tool "view timing"
set timing_crpr_default 1
source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] pin_groups.tcl]
source [file join [file dirname [info script]] flop_setup.tcl]

# Take each partition instance, which must be a cell of its level's view
set partitions {}
set levels {}
foreach entry [timing_setting TIMING_INSTANCES] {
  lassign [split $entry :] name level
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    timing_stop "$name is not in $timing_top"
  }
  if {![$instance is_leaf] || [get_name [$instance cell]] ne $level} {
    timing_stop "$name is a [get_name [$instance cell]], not a view of $level"
  }
  lappend partitions $instance
  dict set levels $level 1
}

# Check that no other instance of a view is left out
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[dict exists $levels [get_name [$child cell]]] && $child ni $partitions} {
    timing_fault "$timing_name: [get_full_name $child] is a view of [get_name [$child cell]] that TIMING_INSTANCES leaves out"
  }
}
$children finish
timing_progress "$timing_name: partitions on views [lmap partition $partitions { get_full_name $partition }]"

# Group the partition pins
set ungrouped [pin_group_map $partitions]
if {[llength $ungrouped]} {
  timing_fault "$timing_name: [llength $ungrouped] partition ports are in no pin group, first [lrange $ungrouped 0 4]"
}
timing_progress "$timing_name: [llength $pin_group_rows] pin groups"

# Search every endpoint through each partition. A path ends at the view's
# pin, where the view's own checks stand for the paths inside.
foreach partition $partitions {
  set name [get_full_name $partition]
  timing_progress "$timing_name: paths through $name"
  set ends [find_timing_paths -through [get_pins $name/*] -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count 1]
  pin_group_classify $ends
  timing_progress "$timing_name: [llength $ends] endpoints through $name"
}

# Write the table and show the worst group of each check
pin_group_write [file join $timing_home $timing_name.groups] \
  "View timing of $timing_top, mode $timing_mode, corner $timing_corner"
foreach check {setup hold} {
  set worst ""
  dict for {key path} $pin_group_worst {
    if {[lindex $key 2] eq $check && ($worst eq "" || [lindex $path 0] < [lindex $worst 1 0])} {
      set worst [list $key $path]
    }
  }
  if {$worst eq ""} {
    timing_fault "$timing_name: no $check path crosses a pin group"
    continue
  }
  lassign $worst key path
  timing_progress [format "%s: worst %s %.1f ps, %s %s, %s -> %s" $timing_name $check \
    [lindex $path 0] [lindex $key 0] [lindex $key 1] [lindex $path 1] [lindex $path 2]]
}

# Show the top's worst setup over every path and between its own
# flip-flops. The views are macros, so paths into or out of a partition
# count only in the first.
set worst ""
foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
    set worst $end
  }
}
if {$worst eq ""} {
  timing_fault "$timing_name: no constrained setup path"
} else {
  timing_progress [format "%s: worst setup of the top %.1f ps, %s -> %s" $timing_name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
set flop [flop_setup]
if {$flop ne ""} {
  timing_progress [format "%s: worst flip-flop setup of the top %.1f ps, %s -> %s" $timing_name {*}$flop]
}

# Close with the verdict
if {[llength $timing_faults]} {
  timing_progress "$timing_name FAIL"
  exit 1
}
timing_progress "$timing_name PASS"
exit 0
