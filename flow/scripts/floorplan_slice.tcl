# Slice floorplan

source [file dirname [info script]]/floorplan_common.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]

# North edge: table broadcast, descriptor input, snapshot and status
set north_west [concat \
  [ports_in_order table_valid] [ports_in_order table_command*] \
  [ports_in_order table_entry*] [ports_in_order table_value*] \
  [ports_in_order table_mask*] [ports_in_order table_old_port*] \
  [ports_in_order table_new_port*] [ports_in_order table_enable]]
place_edge_pins $north_west north M5 2.0 37.0

set descriptor_data [ports_in_order descriptor_in_data*]
set north_middle [concat \
  [ports_in_order descriptor_in_valid] [lrange $descriptor_data 0 47] \
  [ports_in_order core_rst_n] [ports_in_order core_clk] [ports_in_order scan_en] \
  [lrange $descriptor_data 48 end] [ports_in_order descriptor_in_ready]]
place_edge_pins $north_middle north M5 40.0 82.0

set north_east [concat \
  [ports_in_order snapshot_valid] [ports_in_order snapshot_beat] \
  [ports_in_order snapshot_entry*] [ports_in_order snapshot_count*] \
  [ports_in_order status_*]]
place_edge_pins $north_east north M5 84.0 115.0

# South edge: drained events and the enqueue output under the output stage
place_edge_pins [ports_in_order drained_event*] south M5 2.0 18.0

set south_middle [concat \
  [ports_in_order enqueue_out_valid] [ports_in_order enqueue_out_data*] \
  [ports_in_order enqueue_out_ready]]
place_edge_pins $south_middle south M5 19.0 41.0

# Scan chains enter on the west edge and leave on the east edge
place_scan_pins scan_in* west M4
place_scan_pins scan_out* east M4

# Memories: the two halves of the held store face each other across the
# output stage, the high half against the west side of the core and the
# counter memory against the east side, so that no logic is left behind a
# memory. Every pin column lies at least 2 um from the nearest pair of M5
# straps, so that every pin keeps its via to M5.
set memories [find_memories fakeregfile_128x64]
set counter [lsearch -all -inline -regexp $memories {count}]
set store [lsearch -all -inline -not -regexp $memories {count}]
if {[llength $counter] != 1 || [llength $store] != 2} {
  utl::error FLW 903 "expected one counter memory and two store memories, found: $memories"
}

set memory_width 8.36
place_memory [lindex $store 0] $core_left $core_bottom MY
place_memory [lindex $store 1] 42.465 $core_bottom R0
place_memory [lindex $counter 0] [expr {$core_right - $memory_width}] $core_bottom R0
