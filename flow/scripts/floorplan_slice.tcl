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
place_edge_pins $north_west north M5 2.0 32.0

set descriptor_data [ports_in_order descriptor_in_data*]
set north_middle [concat \
  [ports_in_order descriptor_in_valid] [lrange $descriptor_data 0 47] \
  [ports_in_order core_rst_n] [ports_in_order core_clk] [ports_in_order scan_en] \
  [lrange $descriptor_data 48 end] [ports_in_order descriptor_in_ready]]
place_edge_pins $north_middle north M5 34.0 70.0

set north_east [concat \
  [ports_in_order snapshot_valid] [ports_in_order snapshot_beat] \
  [ports_in_order snapshot_entry*] [ports_in_order snapshot_count*] \
  [ports_in_order status_*]]
place_edge_pins $north_east north M5 72.0 98.0

# South edge: drained events under the release logic, enqueue output in the middle
place_edge_pins [ports_in_order drained_event*] south M5 2.0 26.0

set south_middle [concat \
  [ports_in_order enqueue_out_valid] [ports_in_order enqueue_out_data*] \
  [ports_in_order enqueue_out_ready]]
place_edge_pins $south_middle south M5 37.5 63.0

# Scan chains enter on the west edge and leave on the east edge
place_scan_pins scan_in* west M4
place_scan_pins scan_out* east M4

# Memories: the two halves of the held store face each other across the output
# stage, and the counter memory sits against the east edge facing west. Each pin
# column falls halfway between two pairs of M5 straps, so that every pin keeps
# its via to M5 and none lies under a strap.
set memories [find_memories fakeregfile_128x64]
set counter [lsearch -all -inline -regexp $memories {count}]
set store [lsearch -all -inline -not -regexp $memories {count}]
if {[llength $counter] != 1 || [llength $store] != 2} {
  utl::error FLW 903 "expected one counter memory and two store memories, found: $memories"
}

set memory_width 8.36
place_memory [lindex $store 0] 28.458 $core_bottom MY
place_memory [lindex $store 1] 63.774 $core_bottom R0
place_memory [lindex $counter 0] [expr {$core_right - $memory_width}] $core_bottom R0
