# Clock trunk of the top

source [file dirname [info script]]/floorplan_common.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Partitions west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 5} {
  utl::error FLW 911 "expected five partitions, found [llength $partitions]"
}
lassign $partitions slice0 slice1 drain slice2 slice3

proc box_centre_x {box} {
  to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc clock_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 912 "no clock port $name"
  }
  return [$bterm getNet]
}

# Place a clock buffer and drive a new net from it. The net takes the
# buffer's name with _net, because a SPEF name shared by a net and a cell
# left the net's pins unannotated.
set ::clock_trunk_nets {}
proc trunk_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 913 "no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [to_dbu [expr {$x - [to_microns [$master getWidth]] / 2}]] [to_dbu $y]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::clock_trunk_nets [$output getName]
  return $output
}

# Move loads from their net to another
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Sort the clocks' loads: partitions, the control region, and
# the stations of each partition's column
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set gap [expr {[to_microns [[$slice1 getBBox] xMin]] - [to_microns [[$slice0 getBBox] xMax]]}]
set control_right [expr {[to_microns [[$slice0 getBBox] xMin]] - $gap / 2}]
set core_net [clock_port_net core_clk]
set axi_net [clock_port_net axi_clk]
array set stations {}
set control_sinks {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set x [to_microns [[$inst getBBox] xMin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  } elseif {$x < $control_right} {
    lappend control_sinks $iterm
  } else {
    foreach partition $partitions {
      if {$x < [to_microns [[$partition getBBox] xMax]] + $gap / 2 || $partition eq $slice3} {
        lappend stations([$partition getName]) $iterm
        break
      }
    }
  }
}
set axi_sinks {}
foreach iterm [$axi_net getITerms] {
  lappend axi_sinks $iterm
}

# Binary tree of equal branches: the root at the port, a node over each half
# of the strip and one over each pair of neighbouring partitions. Each pair
# node drives two branches of equal length, so every partition pin is three
# stages and one length of wire from the port.
set spine_cell $::env(CLOCK_TRUNK_CELL)
set spine_y [expr {[to_microns [$core yMax]] - 3 * $row_height}]
set tap_y [expr {[to_microns [[$slice0 getBBox] yMax]] + 3 * $row_height}]
set pins {}
foreach partition $partitions {
  lappend pins [box_centre_x [[$partition findITerm core_clk] getBBox]]
}
lassign $pins x0 x1 x2 x3 x4
set pair_x [list [expr {($x0 + $x1) / 2}] [expr {($x1 + $x2) / 2}] [expr {($x2 + $x3) / 2}] [expr {($x3 + $x4) / 2}]]
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]

set port_x [box_centre_x [[lindex [$core_net getBTerms] 0] getBBox]]
set root [trunk_buffer clock_trunk_root $::env(CLOCK_TRUNK_ROOT_CELL) $port_x $spine_y $core_net]
set west [trunk_buffer clock_trunk_west $spine_cell [lindex $half_x 0] $spine_y $root]
set east [trunk_buffer clock_trunk_east $spine_cell [lindex $half_x 1] $spine_y $root]
set pairs [list \
  [trunk_buffer clock_trunk_west_outer $spine_cell [lindex $pair_x 0] $spine_y $west] \
  [trunk_buffer clock_trunk_west_inner $spine_cell [lindex $pair_x 1] $spine_y $west] \
  [trunk_buffer clock_trunk_east_inner $spine_cell [lindex $pair_x 2] $spine_y $east] \
  [trunk_buffer clock_trunk_east_outer $spine_cell [lindex $pair_x 3] $spine_y $east]]

# Leaves: a buffer beside each partition's clock pin
set ::clock_trunk_leaves {}
foreach partition $partitions pair {0 1 1 2 3} x $pins {
  set net [trunk_buffer clock_trunk_leaf_[$partition getName] $::env(CLOCK_TRUNK_LEAF_CELL) $x $tap_y \
    [lindex $pairs $pair]]
  move_sinks [list [$partition findITerm core_clk]] $net
  lappend ::clock_trunk_leaves clock_trunk_leaf_[$partition getName]
}

# Stations and control region, each tap straight on its node. The delay
# ahead of each tap is set after the tree, against the tree built below it
# (clock_trunk_taps.tcl).
set tap_cell $::env(CLOCK_TRUNK_TAP_CELL)
set ::clock_trunk_taps {}
foreach partition $partitions pair {0 1 2 3 3} x $pins {
  set name [$partition getName]
  set net [trunk_buffer clock_trunk_stations_$name $tap_cell [expr {$x + 1.0}] [expr {$tap_y + $row_height}] \
    [lindex $pairs $pair]]
  move_sinks $stations($name) $net
  lappend ::clock_trunk_taps clock_trunk_stations_$name
}
set control_net [trunk_buffer clock_trunk_control $tap_cell [expr {$x0 - 8.0}] $tap_y [lindex $pairs 0]]
move_sinks $control_sinks $control_net
lappend ::clock_trunk_taps clock_trunk_control

# AXI registers and their clock gates join the control region's tree, so
# that the builder balances them with the core registers beside them. After
# the tree each moves onto a copy of the core clock's path to its own leaf
# buffer, driven from the AXI clock's port (clock_trunk_axi.tcl).
set ::clock_trunk_axi_sinks {}
foreach iterm $axi_sinks {
  lappend ::clock_trunk_axi_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
move_sinks $axi_sinks $control_net

# The taps' nets are the builder's
set ::clock_trunk_nets [lmap net $::clock_trunk_nets {
  if {[regsub {_net$} $net {}] in $::clock_trunk_taps} {
    continue
  }
  set net
}]
global_connect
puts "clock trunk: [llength $::clock_trunk_nets] trunk nets, taps $::clock_trunk_taps"
