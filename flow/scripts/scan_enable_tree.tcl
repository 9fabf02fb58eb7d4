# Scan enable distribution

source [file dirname [info script]]/floorplan_common.tcl

set block [ord::get_db_block]

# Find the port and the partitions
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 930 "scan enable tree: no scan_en port, or nothing on it"
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 5} {
  utl::error FLW 931 "scan enable tree: expected five partitions with a scan_en pin, found [llength $partitions]"
}

# Ask the timer whether a cell is a buffer or an inverter
proc cell_function {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {[llength $cell] == 0} {
    return other
  }
  set cell [lindex $cell 0]
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return other
}

# Keep the port buffer, since every switching port needs one, and build
# from its output
set root_net [$port getNet]
set port_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
set port_buffer ""
if {[llength $port_loads] == 1 && [cell_function [[lindex $port_loads 0] getInst]] eq "buffer"} {
  set port_buffer [[lindex $port_loads 0] getInst]
  set root_net [[$port_buffer findITerm Y] getNet]
}

# Collect the ends through the buffers and inverter pairs that placement put
# on the net
set old_buffers {}
set ends {}
set pending [list $root_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set function [cell_function $inst]
    if {$function in {buffer inverter}} {
      lappend old_buffers $inst
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ ($function eq "inverter")}]
      }
    } elseif {$inverted} {
      utl::error FLW 932 "scan enable tree: [$inst getName] takes scan_en inverted"
    } else {
      lappend ends $iterm
    }
  }
}

# Sort the ends: partition pins, the control region and each partition's column
set gap [to_microns [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMax]}]]
set control_right [expr {[to_microns [[[lindex $partitions 0] getBBox] xMin]] - $gap / 2}]
set column_right {}
foreach partition [lrange $partitions 0 end-1] {
  lappend column_right [expr {[to_microns [[$partition getBBox] xMax]] + $gap / 2}]
}
array set kinds {}
set column_ends(control) {}
foreach partition $partitions {
  set column_ends([$partition getName]) {}
}
foreach iterm $ends {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[lsearch -exact $partitions $inst] >= 0} {
    lappend column_ends([$inst getName]) $iterm
    incr kinds(partition/$pin)
    continue
  }
  if {$pin ne "SE"} {
    utl::warn FLW 933 "scan enable tree: scan_en reaches [$inst getName]/$pin, which is no scan enable pin"
  }
  regsub {x[0-9a-z]+_ASAP7.*$} [[$inst getMaster] getName] {} family
  incr kinds($family/$pin)
  set x [to_microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  if {$x < $control_right} {
    lappend column_ends(control) $iterm
    continue
  }
  set column [lindex $partitions end]
  foreach partition [lrange $partitions 0 end-1] right $column_right {
    if {$x < $right} {
      set column $partition
      break
    }
  }
  lappend column_ends([$column getName]) $iterm
}
puts "scan enable tree: [llength $ends] ends, [join [lmap kind [lsort [array names kinds]] { format "%s %d" $kind $kinds($kind) }] {, }]"

# Take the old tree apart
foreach iterm $ends {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan enable tree: removed [llength $old_buffers] buffers and inverters below [expr {$port_buffer eq "" ? "the port" : [$port_buffer getName]}]"

# Stand the branches on the first row above the partitions and the spine in
# the middle of the north band
set core [$block getCoreArea]
set partition_top [[[lindex $partitions 0] getBBox] yMax]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [to_microns [$box yMin]] [to_microns [$box xMin]] [to_microns [$box xMax]] [$row getOrient]]
}
set north_ys [lsort -real -unique [lmap row $rows {
  if {[lindex $row 0] >= [to_microns $partition_top]} { lindex $row 0 } else { continue } }]]
set branch_y [lindex $north_ys 0]
set spine_y [lindex $north_ys [expr {[llength $north_ys] / 2}]]

# Place a new buffer on the nearest row that spans it, on the site grid
proc place_buffer {name cell x y rows} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 934 "scan enable tree: no cell $cell"
  }
  set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set width [to_microns [$master getWidth]]
  set left [expr {round(($x - $width / 2) / $site_width) * $site_width}]
  set nearest ""
  foreach row $rows {
    lassign $row row_y row_left row_right row_orient
    if {$left >= $row_left && $left + $width <= $row_right
        && ($nearest eq "" || abs($row_y - $y) < abs($nearest - $y))} {
      set nearest $row_y
      set orient $row_orient
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 935 "scan enable tree: no row for $name at x $x"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [to_dbu $left] [to_dbu $nearest]
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive a new net from a new buffer. The net takes the buffer's name with
# _net, because a SPEF name shared by a net and a cell left the net's pins
# unannotated.
proc drive_net {inst} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_net]
  [$inst findITerm Y] connect $net
  return $net
}

# Price the spine with the placement estimate's signal wire, by which the
# repairs judge it, in kilohms and femtofarads per micron so that products
# come out in picoseconds
proc wire_rc {} {
  set corner [sta::cmd_corner]
  list [expr {[est::wire_signal_resistance $corner] * 1e-9}] \
    [expr {[est::wire_signal_capacitance $corner] * 1e9}]
}
proc drive_resistance {cell} {
  get_property [lindex [get_lib_pins */$cell/Y] 0] drive_resistance
}
proc input_capacitance {cell} {
  get_property [lindex [get_lib_pins */$cell/A] 0] capacitance
}
set buffer_cells {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# Estimate the edge at the far end of a leg, with two of the cell's inputs
# there: the cell's own edge on the whole load plus ln 9 times the wire's
# Elmore delay. The timer finds 25% less on the placed spine.
proc cell_edge {cell length} {
  lassign [wire_rc] resistance capacitance
  expr {[drive_resistance $cell] * ($capacitance * $length + 2 * [input_capacitance $cell])}
}
proc leg_edge {cell length} {
  lassign [wire_rc] resistance capacitance
  set pins [expr {2 * [input_capacitance $cell]}]
  expr {[cell_edge $cell $length] + log(9) * $resistance * $length * ($capacitance * $length / 2 + $pins)}
}

# Tap the spine at the control region's corner and at each partition pin
set taps [list $control_right]
foreach partition $partitions {
  set box [[$partition findITerm scan_en] getBBox]
  lappend taps [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set drop [expr {$spine_y - $branch_y}]

# Cut the gaps between taps into legs whose wire alone takes at most half of
# an edge of 100 ps, a third of the cells' 320 ps limit, because no repair
# may mend the spine later. Then take the smallest cell whose own edge on a
# leg is at most a quarter, so that the wire sets the edge and the driver
# holds the spine against coupling from its neighbours.
set spine_slew 100.0
lassign [wire_rc] wire_resistance wire_capacitance
set leg_limit [expr {sqrt($spine_slew / (log(9) * $wire_resistance * $wire_capacitance))}]
set stages {}
set longest 0.0
foreach west [lrange $taps 0 end-1] east [lrange $taps 1 end] {
  set count [expr {int(ceil(($east - $west + $drop) / $leg_limit))}]
  lappend stages $count
  set longest [expr {max($longest, ($east - $west + $drop) / $count)}]
}
set spine_cell [lindex $buffer_cells end]
foreach cell $buffer_cells {
  if {[cell_edge $cell $longest] <= $spine_slew / 4 && [leg_edge $cell $longest] <= $spine_slew} {
    set spine_cell $cell
    break
  }
}
puts [format "scan enable tree: spine of %s, legs up to %.0f um, edge %.0f ps by estimate" \
  $spine_cell $longest [leg_edge $spine_cell $longest]]

# Size each branch for the load it takes before the repair shares it out;
# the repair then sizes it again for its own subtree
proc branch_cell {cells iterms width slew} {
  lassign [wire_rc] resistance capacitance
  set load [expr {$capacitance * $width}]
  foreach iterm $iterms {
    set pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set load [expr {$load + [get_property [lindex $pin 0] capacitance]}]
    }
  }
  foreach cell $cells {
    if {[drive_resistance $cell] * $load <= $slew} {
      return $cell
    }
  }
  return [lindex $cells end]
}

# Build the spine: a buffer at the control region's corner, then one over
# each partition pin, with repeaters between where a gap is too long
set spine_nets {}
set spine_insts {}
set input_net $root_net
set tap_nets {}
for {set leg 0} {$leg < [llength $taps] - 1} {incr leg} {
  set west [lindex $taps $leg]
  set east [lindex $taps $leg+1]
  set count [lindex $stages $leg]
  for {set stage 0} {$stage < $count} {incr stage} {
    set x [expr {$west + ($east - $west) * $stage / $count}]
    set inst [place_buffer scan_en_spine_${leg}_$stage $spine_cell $x $spine_y $rows]
    [$inst findITerm A] connect $input_net
    set input_net [drive_net $inst]
    lappend spine_insts $inst
    lappend spine_nets $input_net
    if {$leg == 0 && $stage == 0} {
      lappend tap_nets $input_net
    }
  }
  lappend tap_nets $input_net
}

# Hang the control region's branch beside the spine's first buffer and each
# column's at its partition pin, where it drives the pin and the column's
# own ends
set branch_insts {}
set height [expr {[to_microns [$core yMax]] - [to_microns [$core yMin]]}]
set names [concat control [lmap partition $partitions { $partition getName }]]
foreach name $names tap $taps tap_net $tap_nets {
  if {$name eq "control"} {
    set x [expr {$tap - 2.0}]
    set y $spine_y
    set width [expr {$control_right - [to_microns [$core xMin]] + $height}]
  } else {
    set x $tap
    set y $branch_y
    set width [expr {[to_microns [[[$block findInst $name] getBBox] getDX]] + $gap + $height}]
  }
  set iterms $column_ends($name)
  set inst [place_buffer scan_en_branch_$name \
    [branch_cell $buffer_cells $iterms $width $spine_slew] $x $y $rows]
  [$inst findITerm A] connect $tap_net
  set net [drive_net $inst]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend branch_insts $inst
  lassign [$inst getLocation] left bottom
  puts [format "scan enable tree: branch %s, %s at (%.1f, %.1f), %d ends" $name \
    [[$inst getMaster] getName] [to_microns $left] [to_microns $bottom] [llength $iterms]]
}
global_connect

# Keep the spine as built. scan_en has no setup check in the layout's
# constraints, so the timing repairs size its cells for area alone: without
# this they took the spine's BUFx12f down to BUFx2 and BUFx3.
foreach net [concat [list $root_net] $spine_nets] {
  $net setDoNotTouch 1
}
foreach inst $spine_insts {
  $inst setDoNotTouch 1
}

# Buffer each branch down to its ends now. The next electrical repair
# comes after global routing, and the timing repairs before it would time
# the scan enable pins behind unbuffered branches.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# Report the spine
set worst 0.0
foreach net [concat [list $root_net] $spine_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
}
puts [format "scan enable tree: %d spine buffers, %d branches, worst slew on the spine %.1f ps" \
  [llength $spine_insts] [llength $branch_insts] $worst]
