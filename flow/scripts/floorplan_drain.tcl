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
place_edge_pins [snapshot_bus 1 $entry_bits] north M5 30.0 59.0
set north_middle [concat \
  [ports_in_order table_valid] [ports_in_order table_command*] \
  [ports_in_order table_entry*] [ports_in_order table_old_port*] \
  [ports_in_order core_rst_n] [ports_in_order core_clk] [ports_in_order scan_en] \
  [ports_in_order status_*]]
place_edge_pins $north_middle north M5 59.0 67.0
place_edge_pins [snapshot_bus 2 $entry_bits] north M5 67.0 96.0
place_edge_pins [snapshot_bus 3 $entry_bits] north M5 96.0 124.0

# South edge: each slice's drained events toward its side, departure links in the channels
place_edge_pins [port_bits drained_event 0 [expr {$events - 1}]] south M5 4.0 22.0
place_edge_pins [departure_links 0] south M5 22.0 40.0
place_edge_pins [port_bits drained_event $events [expr {2 * $events - 1}]] south M5 40.0 59.0
place_edge_pins [port_bits drained_event [expr {2 * $events}] [expr {3 * $events - 1}]] south M5 67.0 86.0
place_edge_pins [departure_links 4] south M5 88.0 106.0
place_edge_pins [port_bits drained_event [expr {3 * $events}] [expr {4 * $events - 1}]] south M5 106.0 122.0

# Scan chains enter on the west edge and leave on the east edge
place_scan_pins scan_in* west M4
place_scan_pins scan_out* east M4

# Banks: a row of four on the south edge of the core and a row of four on the
# north edge. Each row has a bank at each side of the core, facing in, and
# two inner banks that face the outer ones across the link pipelines of the
# pair, so that no logic is left behind a bank at the end of a row. A
# pipeline placed there crossed its own bank on M6. The inner banks of the two
# rows are staggered, so that the wires between the pipelines and the centre
# can cross in the half of the core that holds no bank.
set banks [find_memories fakeregfile_128x64]
if {[llength $banks] != 8} {
  utl::error FLW 904 "expected eight bank memories, found: $banks"
}
set memory_width 8.36
set memory_height 33.6

# Stand every bank at 2.91 um plus about a multiple of 5.4 um, so that each
# pin column keeps 1 um from the M5 strap pairs at 1.536 um plus multiples of
# 5.4 um and none loses its vias to a strap. The offsets are also multiples of
# 0.144 um, the common pitch of the M3 and M5 tracks: a bank half an M5 track
# off left its pins without access and the router with 1,200 violations.
set positions {2.91 2.91 35.31 46.11 83.982 73.182 116.382 116.382}
set orientations {MY MY R0 R0 MY MY R0 R0}
if {[lindex $positions 0] < $core_left || [lindex $positions end] + $memory_width > $core_right} {
  utl::error FLW 907 "the banks do not fit between $core_left and $core_right"
}
for {set bank 0} {$bank < 8} {incr bank} {
  set y [expr {$bank % 2 == 0 ? $core_bottom : $core_top - $memory_height}]
  place_memory [lindex $banks $bank] [lindex $positions $bank] $y [lindex $orientations $bank]
}
