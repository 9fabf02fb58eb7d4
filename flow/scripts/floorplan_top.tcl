# Top floorplan

source [file dirname [info script]]/floorplan_common.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]
set core_top [to_microns [$core yMax]]

# Partitions west to east: half the slices, the drain engine, the other half
set slices {}
set drains {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    iod_slice { lappend slices [$inst getName] }
    iod_drain { lappend drains [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || [llength $drains] != 1} {
  utl::error FLW 905 "expected four slices and one drain engine, found $slices $drains"
}
set strip [concat [lrange $slices 0 1] $drains [lrange $slices 2 3]]

# Place them in one orientation, 12.96 um up, 5.184 um apart, the last one
# against the east side of the core
set partition_bottom 12.96
set gap 5.184
set widths 0.0
foreach name $strip {
  set widths [expr {$widths + [to_microns [[[$block findInst $name] getMaster] getWidth]]}]
}
set x [expr {$core_right - $widths - $gap * ([llength $strip] - 1)}]
foreach name $strip {
  place_macro -macro_name $name -location [list [format %.3f $x] $partition_bottom] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  puts "partition $name at [format %.3f $x] $partition_bottom"
  set x [expr {$x + [to_microns [[[$block findInst $name] getMaster] getWidth]] + $gap}]
}
set control_right [expr {[to_microns [[[$block findInst [lindex $strip 0]] getBBox] xMin]] - $gap / 2}]

# Partition pins on a net, or the partition outputs behind the gate that
# drives it. A port that a gate drives from a partition pin
# (descriptor_in_ready) stays over that pin, as the pin order asks.
proc partition_iterms {net} {
  set found {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $found]} {
    return $found
  }
  foreach gate $gates {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# Port over each partition pin that it drives or reads, on the same edge and layer
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [partition_iterms $net] {
    set pin [$iterm getBBox]
    set x [to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set partition_box [[$iterm getInst] getBBox]
    if {[$pin yMax] == [$partition_box yMax]} {
      set y [to_microns [$die yMax]]
    } elseif {[$pin yMin] == [$partition_box yMin]} {
      set y [to_microns [$die yMin]]
    } else {
      continue
    }
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
      -pin_size [list [to_microns [$layer getWidth]] [expr {8 * [to_microns [$layer getWidth]]}]] \
      -force_to_die_boundary
    break
  }
}

# Clocks and core reset at the middle of the north edge, over the drain engine
set drain_box [[$block findInst $drains] getBBox]
set middle [to_microns [expr {([$drain_box xMin] + [$drain_box xMax]) / 2}]]
place_edge_pins [concat [ports_in_order core_rst_n] [ports_in_order core_clk] [ports_in_order axi_clk]] \
  north M5 [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# Register slave and scan control on the west edge, beside the control region
set axi_ports [concat [ports_in_order axi_rst_n] [ports_in_order axi_aw*] [ports_in_order axi_w*] \
  [ports_in_order axi_b*] [ports_in_order axi_ar*] [ports_in_order axi_r*] [ports_in_order axi_irq]]
place_edge_pins $axi_ports west M4 [expr {$core_bottom + 12.0}] [expr {$core_top - 12.0}]
place_edge_pins [ports_in_order scan_en] west M4 [expr {$core_top - 11.0}] [expr {$core_top - 9.0}]

# Scan chains enter at the height of the first slice's scan inputs and leave at the last one's outputs
foreach {side partition direction} [list west [lindex $strip 0] scan_in east [lindex $strip end] scan_out] {
  foreach port [ports_in_order ${direction}*] {
    set pin [[[$block findInst $partition] findITerm $port] getBBox]
    set y [to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    place_edge_pins [list $port] $side M4 [expr {$y - 0.5}] [expr {$y + 0.5}]
  }
}

# Keep a set of cells inside a box
proc fence {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "fence $name: [llength $members] cells in $box"
}

# Which slice a bit of the drain engine's snapshot and event buses belongs to
proc slice_of_bit {pin_name entry_bits events} {
  if {![regexp {^([a-z_]+)\[([0-9]+)\]$} $pin_name -> bus bit]} {
    return -1
  }
  switch $bus {
    snapshot_valid - snapshot_beat { return $bit }
    snapshot_entry { return [expr {$bit / $entry_bits}] }
    snapshot_count { return [expr {$bit / 64}] }
    drained_event { return [expr {$bit / $events}] }
  }
  return -1
}

# Bands above and below the partitions, and the widths of the drain's buses
set halo_y $::env(MACRO_ROWS_HALO_Y)
set partition_top [expr {$partition_bottom + [to_microns [[[$block findInst $drains] getMaster] getHeight]]}]
set north_band [list [expr {$partition_top + $halo_y}] $core_top]
set south_band [list $core_bottom [expr {$partition_bottom - $halo_y}]]
set entry_bits 0
set events 0
foreach iterm [[$block findInst $drains] getITerms] {
  switch -glob [[$iterm getMTerm] getName] {
    snapshot_entry* { incr entry_bits }
    drained_event* { incr events }
  }
}
set entry_bits [expr {$entry_bits / [llength $slices]}]
set events [expr {$events / [llength $slices]}]

# Seed the stations by name, and the control region by the other modules'
# registers, whose hierarchical names survive synthesis
array set label {}
set free {}
foreach inst [lsort [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^u_([a-z]+)_station_([a-z0-9_]+)\.} [$inst getName] -> bus target]} {
    set label($inst) $bus,$target
  } elseif {[string first . [$inst getName]] > 0} {
    set label($inst) control
  } else {
    lappend free $inst
  }
}

# Give each unnamed cell the label most common among its neighbours, over
# nets of at most 16 pins, so that clocks, resets and broadcasts decide nothing
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
for {set round 0} {$round < 32 && [llength $free] > 0} {incr round} {
  set decided {}
  set still_free {}
  foreach inst $free {
    array unset votes
    foreach other [neighbours $inst] {
      if {[info exists label($other)]} {
        incr votes($label($other))
      }
    }
    set best ""
    foreach {name count} [array get votes] {
      if {$best eq "" || $count > $votes($best) || ($count == $votes($best) && $name < $best)} {
        set best $name
      }
    }
    if {$best eq ""} {
      lappend still_free $inst
    } else {
      lappend decided $inst $best
    }
  }
  if {[llength $decided] == 0} {
    break
  }
  foreach {inst name} $decided {
    set label($inst) $name
  }
  set free $still_free
}

array set stations {}
array set members {}
array set span {}
set control {}
foreach inst [array names label] {
  if {$label($inst) eq "control"} {
    lappend control $inst
  } else {
    lappend stations($label($inst)) $inst
  }
}
puts "labels: [llength $control] control cells, [llength $free] free cells"

foreach key [lsort [array names stations]] {
  lassign [split $key ,] bus target
  set slice -1
  if {[regexp {^slice([0-9]+)$} $target -> index]} {
    set partition [lindex $slices $index]
  } elseif {[regexp {^drain_slice([0-9]+)$} $target -> slice]} {
    set partition $drains
  } else {
    set partition $drains
  }
  set pattern [dict get {reset core_rst_n table table_* status status_* snapshot snapshot_* drained drained_event*} $bus]

  # Span the bus's pins on the partition, on the drain engine only those of the slice
  set low ""
  set high ""
  foreach iterm [[$block findInst $partition] getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match $pattern $pin_name]} {
      continue
    }
    if {$slice >= 0 && [slice_of_bit $pin_name $entry_bits $events] != $slice} {
      continue
    }
    set box [$iterm getBBox]
    set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$low eq "" || $x < $low} {
      set low $x
    }
    if {$high eq "" || $x > $high} {
      set high $x
    }
  }
  if {$low eq ""} {
    utl::error FLW 906 "no $pattern pins on $partition for the stations u_${bus}_station_$target"
  }
  set fence_key $partition,[expr {$bus eq "drained" ? "south" : "north"}]
  lappend members($fence_key) {*}$stations($key)
  if {![info exists span($fence_key)]} {
    set span($fence_key) [list $low $high]
  }
  lassign $span($fence_key) known_low known_high
  set span($fence_key) [list [expr {min($low, $known_low)}] [expr {max($high, $known_high)}]]
}

# One fence for each partition and band, over the union of its buses' pins
# and 8 um beyond, in the rows next to the partition's edge. Its height gives
# the cells twice their area, so that the rest of the band is left to buffers
# and wires. A margin of 4 um made the slices' drained fences 14 rows high,
# and the bus from u_drain found too few tracks where it entered them.
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach fence_key [lsort [array names members]] {
  lassign [split $fence_key ,] partition side
  lassign $span($fence_key) low high
  set box [[$block findInst $partition] getBBox]
  set left [expr {max([to_microns [$box xMin]] - $gap / 2, $low - 8.0)}]
  set right [expr {min([to_microns [$box xMax]] + $gap / 2, $high + 8.0, $core_right)}]
  set area 0.0
  foreach inst $members($fence_key) {
    set master [$inst getMaster]
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  set rows [expr {max(2, int(ceil(2.0 * $area / ($right - $left) / $row_height)))}]
  set height [expr {$rows * $row_height}]
  if {$side eq "north"} {
    set bottom [lindex $north_band 0]
    set top [expr {min($bottom + $height, $core_top)}]
  } else {
    set top [lindex $south_band 1]
    set bottom [expr {max($top - $height, $core_bottom)}]
  }
  fence stations_${partition}_$side [list $left $bottom $right $top] $members($fence_key)
}

# The other modules of the top (slave, registers, sequencer, timers) at the
# west end. Cells of the top module itself, such as the inverters behind the
# stations' flops, stay free to sit beside what they drive.
fence control [list $core_left $core_bottom $control_right $core_top] $control

# Repair to the limits alone from here on (tools/hooks)
source $::env(COUPLING_CURES_TCL)
