# Supply pins of a partition

# Cut each M6 supply pin into pieces centred on the top's M7 straps. The top
# draws those straps from the partition's origin, so each piece holds one
# crossing, and the top's drop analysis takes the partition's current in at
# every crossing rather than at the middle of each whole stripe.
source [file join [file dirname [info script]] partition_straps.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($partition_strap_pitch * $dbu)}]
set gap [expr {round(0.1 * $dbu)}]
set half [expr {$pitch / 2 - $gap}]

# Strap centres from the partition's origin: ground first, then power
set width [expr {round($partition_strap_width * $dbu)}]
set first [expr {round($partition_strap_offset * $dbu)}]
set centre(VSS) $first
set centre(VDD) [expr {$first + $width + round($partition_strap_spacing * $dbu)}]
set origin [[$block getDieArea] xMin]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 901 "no supply pin on $name to cut"
  }

  # Give each stripe one piece for every strap that crosses it
  set term [lindex [$net getBTerms] 0]
  set pieces 0
  foreach box $boxes {
    lassign $box layer xlo ylo xhi yhi
    set pin [odb::dbBPin_create $term]
    for {set x [expr {$origin + $centre($name)}]} {$x - $half < $xhi} {incr x $pitch} {
      set left [expr {max($xlo, $x - $half)}]
      set right [expr {min($xhi, $x + $half)}]
      if {$right - $left < $width} continue
      odb::dbBox_create $pin $layer $left $ylo $right $yhi
      incr pieces
    }
    $pin setPlacementStatus FIRM
  }
  puts "pins: $name on [llength $boxes] stripes in $pieces pieces"
}
