# Hold buffers beyond need on routed wires

# Time the routed wires
set spef [file join $::env(RESULTS_DIR) 5_2_hold_trim.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# Link the hold buffers into chains, each from the buffer that no hold buffer drives
set heads {}
array unset ::hold_next
array set ::hold_next {}
foreach instance [get_cells -quiet hold*] {
  set name [get_name $instance]
  set input [get_pins -of_objects $instance -filter "direction == input"]
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    set other [get_name [get_cells -of_objects $pin]]
    if {[string match hold* $other]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    lappend heads $name
  } else {
    lappend ::hold_next($driver) $name
  }
}

proc chain_members {head} {
  set members {}
  set open [list $head]
  while {[llength $open]} {
    set open [lassign $open name]
    lappend members $name
    if {[info exists ::hold_next($name)]} {
      lappend open {*}$::hold_next($name)
    }
  }
  return $members
}

# Time a chain: the least slack of the hold paths through it, each less the
# chain's own delay on it, taken at the last buffer of every branch; nothing
# where no hold path passes
proc slack_without {head} {
  set members [chain_members $head]
  set least ""
  foreach name $members {
    if {[info exists ::hold_next($name)]} {
      continue
    }
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set first ""
    set last ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^([^/]+)/[^/]+$} $pin -> instance] && $instance in $members} {
        if {$first eq ""} {
          set first [get_property $point arrival]
        }
        set last [get_property $point arrival]
      }
    }
    set without [expr {[get_property $path slack] - ($last - $first)}]
    if {$least eq "" || $without < $least} {
      set least $without
    }
  }
  return $least
}

# Rank the chains that the routed hold repair's margin would do without
set margin $::env(ROUTED_HOLD_MARGIN)
set ranked {}
foreach head $heads {
  set without [slack_without $head]
  if {$without ne "" && $without >= $margin} {
    lappend ranked [list $without $head]
  }
}
puts "hold trim: [llength [get_cells -quiet hold*]] hold buffers in [llength $heads] chains,\
  [llength $ranked] chains meet hold without their own delay"

# Take the chains out one at a time, most slack first, and time each again
# before it goes: two chains on one path can each be spared alone but not both
global_route -start_incremental
set removed 0
set chains 0
foreach item [lsort -real -decreasing -index 0 $ranked] {
  set head [lindex $item 1]
  set without [slack_without $head]
  if {$without eq "" || $without < $margin} {
    continue
  }
  set members [chain_members $head]
  puts "hold trim: $head, [llength $members] buffers, [format %.1f $without] ps to spare without them"
  remove_buffers [get_cells $members]
  incr removed [llength $members]
  incr chains
}
global_route -end_incremental
puts "hold trim: removed $removed hold buffers in $chains chains"

# Route the nets that lost their wires
if {$removed} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_hold_trim_drc.rpt -verbose 0
}
