# Drain engine floorplan

source [file dirname [info script]]/floorplan_common.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]
set core_top [to_microns [$core yMax]]
set entry_bits [llength [ports_in_order table_entry*]]
set events [expr {[llength [ports_in_order drained_event*]] / 4}]

# Snapshot bus of one slice
proc snapshot_bus {slice entry_bits} {
  return [concat \
    [port_bits snapshot_valid $slice $slice] [port_bits snapshot_beat $slice $slice] \
    [port_bits snapshot_entry [expr {$slice * $entry_bits}] [expr {($slice + 1) * $entry_bits - 1}]] \
    [port_bits snapshot_count [expr {$slice * 64}] [expr {$slice * 64 + 63}]]]
}

# Departure links of a group of four
proc departure_links {first} {
  set names {}
  for {set link $first} {$link < $first + 4} {incr link} {
    lappend names {*}[port_bits departure_valid $link $link]
    lappend names {*}[port_bits departure_data [expr {$link * 16}] [expr {$link * 16 + 15}]]
  }
  return $names
}

# North edge: snapshots from the west slices, table and clock, snapshots from the east slices
place_edge_pins [snapshot_bus 0 $entry_bits] north M5 2.0 30.0
place_edge_pins [snapshot_bus 1 $entry_bits] north M5 30.0 58.0
set north_middle [concat \
  [ports_in_order table_valid] [ports_in_order table_command*] \
  [ports_in_order table_entry*] [ports_in_order table_old_port*] \
  [ports_in_order core_rst_n] [ports_in_order core_clk] [ports_in_order scan_en] \
  [ports_in_order status_*]]
place_edge_pins $north_middle north M5 58.0 66.0
place_edge_pins [snapshot_bus 2 $entry_bits] north M5 66.0 94.0
place_edge_pins [snapshot_bus 3 $entry_bits] north M5 94.0 122.0

# South edge: each slice's drained events toward its side, departure links in the channels
place_edge_pins [port_bits drained_event 0 [expr {$events - 1}]] south M5 4.0 22.0
place_edge_pins [departure_links 0] south M5 22.0 40.0
place_edge_pins [port_bits drained_event $events [expr {2 * $events - 1}]] south M5 40.0 58.0
place_edge_pins [port_bits drained_event [expr {2 * $events}] [expr {3 * $events - 1}]] south M5 66.0 84.0
place_edge_pins [departure_links 4] south M5 84.0 102.0
place_edge_pins [port_bits drained_event [expr {3 * $events}] [expr {4 * $events - 1}]] south M5 102.0 120.0

# Scan chains enter on the west edge and leave on the east edge
place_scan_pins scan_in* west M4
place_scan_pins scan_out* east M4

# Banks: a row of four on the south edge of the core and a row of four on the
# north edge, staggered so that no two banks share an x range. Every row of
# the core then has a way across the partition in the half that holds no
# bank, because each drained event gathers from all eight banks. The banks
# alternate south and north from west to east, the outer two flush with the
# core's sides, and each pair faces the logic between them, where the link
# pipelines of its banks are placed.
set banks [find_memories fakeregfile_128x64]
if {[llength $banks] != 8} {
  utl::error FLW 904 "expected eight bank memories, found: $banks"
}
set memory_width 8.36
set memory_height 33.6
set pitch [expr {($core_right - $core_left - $memory_width) / 7}]
set orientations {MY MY R0 R0 MY MY R0 R0}
for {set bank 0} {$bank < 8} {incr bank} {
  set x [format %.3f [expr {$core_left + $bank * $pitch}]]
  set y [expr {$bank % 2 == 0 ? $core_bottom : $core_top - $memory_height}]
  place_memory [lindex $banks $bank] $x $y [lindex $orientations $bank]
}
