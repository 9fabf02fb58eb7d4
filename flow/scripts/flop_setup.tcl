# Setup between flip-flops

# Return the worst setup path that starts and ends at an edge-triggered
# flip-flop, as slack, start and end, or "" after a fault. The register
# files and the partitions' views time as edge-triggered registers too, but
# they are macros, not flip-flops, and are left out. The timer starts a path
# that passes a transparent latch at that latch, so the search from the
# flip-flops' clock pins holds no path that borrows time.
proc flop_setup {} {
  set flops [dict create]
  foreach cell [all_registers -edge_triggered] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      dict set flops $cell 1
    }
  }
  set clock_pins [lmap pin [all_registers -edge_triggered -clock_pins] {
    expr {[dict exists $flops [$pin instance]] ? $pin : [continue]}
  }]
  set data_pins [lmap pin [all_registers -edge_triggered -data_pins] {
    expr {[dict exists $flops [$pin instance]] ? $pin : [continue]}
  }]
  timing_progress "$::timing_name: setup between [dict size $flops] flip-flops"
  if {![llength $clock_pins] || ![llength $data_pins]} {
    timing_fault "$::timing_name: no edge-triggered flip-flop with clock and data pins"
    return ""
  }

  # Take the worst path of every path group
  set worst ""
  foreach end [find_timing_paths -from $clock_pins -to $data_pins -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    timing_fault "$::timing_name: no setup path from flip-flop to flip-flop"
    return ""
  }
  set slack [get_property $worst slack]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    timing_fault "$::timing_name: the flip-flop setup slack '$slack' is not a number"
    return ""
  }

  # Check that no latch lies on the path
  set latches [dict create]
  foreach cell [all_registers -level_sensitive] {
    dict set latches $cell 1
  }
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[dict exists $latches [$pin instance]]} {
      timing_fault "$::timing_name: the worst flip-flop setup path passes the latch [get_full_name [$pin instance]]"
      return ""
    }
  }
  list $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}
