# Floorplan helpers

# Convert between microns and database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a coordinate in microns to the nearest routing track of a layer
proc snap_to_track {layer_name coordinate direction} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$direction eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [to_dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [to_microns $best]
}

# Sort port names by base name, then by bit
proc ports_in_order {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over a stretch of one die edge, each on a track
proc place_edge_pins {names edge layer_name from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [to_microns [$layer getWidth]]
  set depth [expr {8 * $width}]
  set step [expr {double($to - $from) / $count}]
  if {$step < 2 * [to_microns [$layer getPitch]]} {
    utl::error FLW 901 "[llength $names] pins do not fit on $layer_name between $from and $to"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set x [snap_to_track $layer_name $along x]
        set location [list $x [to_microns [$die yMax]]]
        set size [list $width $depth]
      }
      south {
        set x [snap_to_track $layer_name $along x]
        set location [list $x [to_microns [$die yMin]]]
        set size [list $width $depth]
      }
      west {
        set y [snap_to_track $layer_name $along y]
        set location [list [to_microns [$die xMin]] $y]
        set size [list $depth $width]
      }
      east {
        set y [snap_to_track $layer_name $along y]
        set location [list [to_microns [$die xMax]] $y]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Place the scan ports of one side at the middle of eight equal stripes of the core
proc place_scan_pins {pattern edge layer_name} {
  set core [[ord::get_db_block] getCoreArea]
  set bottom [to_microns [$core yMin]]
  set height [expr {[to_microns [$core yMax]] - $bottom}]
  set names [ports_in_order $pattern]
  set stripes [llength $names]
  set index 0
  foreach name $names {
    set middle [expr {$bottom + ($index + 0.5) * $height / $stripes}]
    place_edge_pins [list $name] $edge $layer_name [expr {$middle - 1.0}] [expr {$middle + 1.0}]
    incr index
  }
}

# Find the memories by their master and sort them by hierarchical name
proc find_memories {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place a memory with its lower left corner at x, y, rows on the M4 tracks of its pins
proc place_memory {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 902 "memory $name not found"
  }
  set y [snap_to_track M4 $y y]
  set y [format %.3f [expr {$y - 0.012}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "memory $name at $x $y $orientation"
}

# Name the bits of a bus from one index to another
proc port_bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
