# Repeaters on long runs of the top

# A net gets repeaters for its length alone only where it runs at least
# GRT_REPEATER_LENGTH along the bands or across the partitions, measured over
# its pins outside the control region. Longer nets elsewhere are held for
# this repair. The global-route stage's own repair then keeps to the limits.
set block [ord::get_db_block]
set limit $::env(GRT_REPEATER_LENGTH)

# The partitions' row and the control region's east side
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
if {![llength $partitions]} {
  utl::error FLW 941 "repeaters: no partitions"
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $partitions { $box yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap box $partitions { $box yMax }]]
set control_right [tcl::mathfunc::min {*}[lmap box $partitions { $box xMin }]]
set dbu [$block getDefUnits]

# Measure each signal net over its pins
set long {}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set span [expr {double($right - $left + $top - $bottom) / $dbu}]
  if {$span < $limit} {
    continue
  }
  set along [expr {max(0, $right - max($left, $control_right))}]
  set across [expr {max(0, min($top, $row_top) - max($bottom, $row_bottom))}]
  if {double($along + $across) / $dbu >= $limit} {
    lappend long [$net getName]
  } else {
    lappend held $net
  }
}
utl::info FLW 942 "repeaters: [llength $long] nets run $limit um or more along the bands or across the partitions, [llength $held] longer nets elsewhere are held"

# Cut the long runs, the others held
foreach net $held {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -max_wire_length $limit
foreach net $held {
  $net setDoNotTouch 0
}
