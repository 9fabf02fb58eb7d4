# Floorplan and scan targets of a placed level

source $::env(SCRIPTS_DIR)/util.tcl

set level $::env(DESIGN_NAME)
set misses 0

proc item {name passed detail} {
  if {$passed} {
    puts [format "check: %-34s pass  %s" $name $detail]
  } else {
    puts [format "check: %-34s FAIL  %s" $name $detail]
    incr ::misses
  }
}

proc finish {} {
  if {$::misses > 0} {
    puts "check: $::level: $::misses misses"
    exit 1
  }
  puts "check: $::level: every item passed"
  exit 0
}

# Read the placed level from its DEF
set def_file $::env(CHECK_DEF)
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $def_file
} error]} {
  item read 0 "$def_file: $error"
  finish
}
set block [ord::get_db_block]
item read [expr {[$block getName] eq $level}] "$def_file holds [$block getName]"
if {[$block getName] ne $level} {
  finish
}

set tech [[ord::get_db] getTech]
set per_micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Take the core from the flow's settings, because a DEF keeps only rows
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core [odb::Rect]
$core init [expr {round($core_x0 * $per_micron)}] [expr {round($core_y0 * $per_micron)}] \
  [expr {round($core_x1 * $per_micron)}] [expr {round($core_y1 * $per_micron)}]
set partition [expr {$level ne "iod_top"}]

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / $::per_micron}]]
}

# Sort instances by kind
set blocks {}
set cells {}
set taps {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
item placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Utilization: standard cells, taps and blocks over the core
set used 0.0
foreach inst [concat $blocks $cells $taps] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / ([$core getDX] * double([$core getDY]))}]
item utilization 1 [format "%.1f%% of the core (target 52%% at RTL freeze)" $utilization]

# SLVT share of the cells
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
item slvt [expr {$share <= 35.0}] [format "%.1f%% of %d cells (at most 35%%)" $share [llength $cells]]

# Routing layers of the flow's settings and of the pins
set top_layer [expr {$partition ? "M6" : "M7"}]
item layers:setting [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "signals route up to $::env(MAX_ROUTING_LAYER) (expected $top_layer)"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
item layers:pins [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"
if {$partition} {
  set supply_layers {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      lappend supply_layers "$net:none"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  item layers:supply_pins [expr {$supply_layers eq "M6"}] "supply pins on $supply_layers (expected M6)"
}

# Pin sides
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {[$box yMax] == [$::die yMax]} {
      lappend sides north
    } elseif {[$box yMin] == [$::die yMin]} {
      lappend sides south
    } elseif {[$box xMin] == [$::die xMin]} {
      lappend sides west
    } elseif {[$box xMax] == [$::die xMax]} {
      lappend sides east
    } else {
      lappend sides inside
    }
    lappend sides [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $sides
}

proc check_pins {pattern side layers {from ""} {to ""}} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    lassign [pin_side $bterm] found layer x
    set inside 1
    if {$from ne ""} {
      set inside [expr {$x >= $from && $x <= $to}]
    }
    if {$found ne $side || $layer ni $layers || !$inside} {
      lappend wrong "[$bterm getName]:$found/$layer/[microns $x]"
    }
  }
  set where ""
  if {$from ne ""} {
    set where " x [microns $from] to [microns $to]"
  }
  item "pins:$pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins, $side on [join $layers /]$where, [llength $wrong] misplaced [lrange $wrong 0 3]"
}

set vertical [expr {$partition ? {M5} : {M5 M7}}]
set horizontal {M4 M6}
proc has_ports {pattern} {
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

if {$partition} {
  foreach pattern {descriptor_in_* table_* snapshot_* status_* core_clk core_rst_n scan_en} {
    if {[has_ports $pattern]} {
      check_pins $pattern north $vertical
    }
  }
  foreach pattern {enqueue_out_* drained_event* departure_*} {
    if {[has_ports $pattern]} {
      check_pins $pattern south $vertical
    }
  }
} else {
  foreach pattern {axi_a* axi_w* axi_b* axi_r* axi_irq scan_en} {
    check_pins $pattern west $horizontal
  }
  set third [expr {[$die getDX] / 3}]
  check_pins departure_* south $vertical [expr {[$die xMin] + $third}] [expr {[$die xMin] + 2 * $third}]
  set drain [$block findInst u_drain]
  if {$drain ne "NULL"} {
    set box [$drain getBBox]
    foreach pattern {core_clk axi_clk core_rst_n} {
      check_pins $pattern north $vertical [$box xMin] [$box xMax]
    }
  } else {
    item partitions:u_drain 0 "u_drain not found"
  }

  # Descriptor ports above their slice and enqueue ports below it
  for {set slice 0} {$slice < 4} {incr slice} {
    set inst [$block findInst u_slice$slice]
    if {$inst eq "NULL"} {
      item partitions:u_slice$slice 0 "u_slice$slice not found"
      continue
    }
    set box [$inst getBBox]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(descriptor_in|enqueue_out)_(valid|ready|data)\[([0-9]+)\]$} $name -> bus kind bit]} {
        continue
      }
      set owner [expr {$kind eq "data" ? $bit / 96 : $bit}]
      if {$owner != $slice} {
        continue
      }
      incr count
      set side [expr {$bus eq "descriptor_in" ? "north" : "south"}]
      lassign [pin_side $bterm] found layer x
      if {$found ne $side || $layer ni $vertical || $x < [$box xMin] || $x > [$box xMax]} {
        lappend wrong "$name:$found/[microns $x]"
      }
    }
    item "pins:slice$slice" [expr {$count == 196 && [llength $wrong] == 0}] \
      "$count descriptor and enqueue pins over u_slice$slice, [llength $wrong] misplaced [lrange $wrong 0 3]"
  }
}
check_pins scan_in* west $horizontal
check_pins scan_out* east $horizontal

# Memories and partitions: orientation, grid, halo and what their pins face
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $per_micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $per_micron)}]
set grid [$tech getManufacturingGrid]

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Bucket cell boxes by column of 10 um to find neighbours fast
set bucket [expr {10 * $per_micron}]
array set column {}
foreach inst $cells {
  set box [box_list [$inst getBBox]]
  for {set c [expr {[lindex $box 0] / $bucket}]} {$c <= [lindex $box 2] / $bucket} {incr c} {
    lappend column($c) $box
  }
}

proc cells_in {area} {
  set found 0
  for {set c [expr {[lindex $area 0] / $::bucket}]} {$c <= [lindex $area 2] / $::bucket} {incr c} {
    if {![info exists ::column($c)]} {
      continue
    }
    foreach box $::column($c) {
      if {[overlaps $box $area]} {
        incr found
      }
    }
  }
  return $found
}

foreach inst $blocks {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1

  if {![string match fakeregfile* $master]} {
    item "partition:$name" [expr {$orient eq "R0" && [$inst isFixed]}] \
      "$master, $orient, fixed [$inst isFixed], at [microns $x0] [microns $y0]"
    continue
  }

  set on_grid [expr {$x0 % $grid == 0 && $y0 % $grid == 0}]
  set on_track 1
  set track_grid [$block findTrackGrid [$tech findLayer M4]]
  set tracks [$track_grid getGridY]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer $tracks $center] < 0} {
      set on_track 0
    }
  }
  item "memory:$name:grid" [expr {$on_grid && $on_track}] \
    "at [microns $x0] [microns $y0], manufacturing grid $on_grid, M4 pins on track $on_track"

  # Pins face west in R0 and east in MY
  if {$orient eq "R0"} {
    set face [list [expr {$x0 - $halo_x - 5 * $per_micron}] $y0 $x0 $y1]
  } else {
    set face [list $x1 $y0 [expr {$x1 + $halo_x + 5 * $per_micron}] $y1]
  }
  set against {}
  foreach other $blocks {
    if {$other ne $inst && [overlaps $face [box_list [$other getBBox]]]} {
      lappend against [$other getName]
    }
  }
  set in_core [expr {[lindex $face 0] >= [$core xMin] && [lindex $face 2] <= [$core xMax]}]
  set logic [cells_in $face]
  item "memory:$name:facing" [expr {$orient in {R0 MY} && $in_core && [llength $against] == 0 && $logic > 0}] \
    "$orient, pin edge faces $logic cells within 5 um of its halo, inside the core $in_core, against [llength $against] memories"

  # Nothing but taps and end caps inside the halo
  set keep_out [list [expr {$x0 - $halo_x + 1}] [expr {$y0 - $halo_y + 1}] \
    [expr {$x1 + $halo_x - 1}] [expr {$y1 + $halo_y - 1}]]
  set intruders [cells_in $keep_out]
  item "memory:$name:halo" [expr {$intruders == 0}] \
    "$intruders cells within [microns $halo_x] x [microns $halo_y] um of the memory"
}

# Every cell lies within 30 um of a tap in its own row, whose wells it shares
array set row_taps {}
foreach inst $taps {
  set box [$inst getBBox]
  lappend row_taps([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
}
set reach [expr {30 * $per_micron}]
set untapped 0
foreach inst $cells {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set near 0
  if {[info exists row_taps([$box yMin])]} {
    foreach tap $row_taps([$box yMin]) {
      if {abs($tap - $center) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    incr untapped
  }
}
item taps [expr {$untapped == 0 && [llength $taps] > 0}] \
  "$untapped cells farther than 30 um from a tap in their row, [llength $taps] taps"

# Channels between partitions, bands and row ends at the top
if {!$partition} {
  set channels {}
  set overlapping {}
  foreach a $blocks {
    set box_a [box_list [$a getBBox]]
    lassign $box_a ax0 ay0 ax1 ay1
    foreach b $blocks {
      if {$a eq $b} {
        continue
      }
      set box_b [box_list [$b getBBox]]
      lassign $box_b bx0 by0 bx1 by1
      if {[string compare [$a getName] [$b getName]] < 0 && [overlaps $box_a $box_b]} {
        lappend overlapping "[$a getName]/[$b getName]"
      }

      # Take the gap to a partition east or north of this one, if none stands in it
      set gap {}
      if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
        set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        set width [expr {$bx0 - $ax1}]
      } elseif {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
        set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        set width [expr {$by0 - $ay1}]
      }
      if {$gap eq {}} {
        continue
      }
      set blocked 0
      foreach other $blocks {
        if {$other ne $a && $other ne $b && [overlaps $gap [box_list [$other getBBox]]]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend channels [list [lindex $gap 0] [lindex $gap 1] "[$a getName]-[$b getName]" $width]
      }
    }
  }

  set widest 0
  foreach channel [lsort -integer -index 0 [lsort -integer -index 1 $channels]] {
    lassign $channel x y name width
    set widest [expr {max($widest, $width)}]
    item "channel:$name" [expr {$width <= 10 * $per_micron}] \
      "[microns $width] um at x [microns $x] (at most 10)"
  }
  item channels [expr {[llength $blocks] == 5 && [llength $channels] > 0 && [llength $overlapping] == 0
    && $widest <= 10 * $per_micron}] \
    [string trim "[llength $blocks] partitions, [llength $channels] channels between them, widest [microns $widest] um (at most 10), [llength $overlapping] overlapping $overlapping"]

  # Measure the bands and row ends from the die edge
  if {[llength $blocks] > 0} {
    lassign [box_list [[lindex $blocks 0] getBBox]] west south east north
    foreach inst $blocks {
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      set west [expr {min($west, $x0)}]
      set south [expr {min($south, $y0)}]
      set east [expr {max($east, $x1)}]
      set north [expr {max($north, $y1)}]
    }
    item bands 1 "north [microns [expr {[$die yMax] - $north}]] um, south [microns [expr {$south - [$die yMin]}]] um from the die edge"
    item ends 1 "west [microns [expr {$west - [$die xMin]}]] um (top control), east [microns [expr {[$die xMax] - $east}]] um from the die edge"
  } else {
    item bands 0 "no partition to measure from"
  }
}

# Top ports in the committed pin order
if {!$partition} {
  set order_file [env_var_or_empty PIN_ORDER_FILE]
  if {$order_file eq ""} {
    set order_file $::env(PROJECT_ROOT)/views/pin_order/$level.pins
  }
  set status [catch {exec python3 $::env(PROJECT_ROOT)/flow/scripts/pin_order.py --check $def_file $order_file 2>@1} output]
  set aspects 0
  foreach line [split $output "\n"] {
    if {[regexp {^pin order: (\S+)\s+(pass|FAIL)\s+(.*)$} $line -> aspect verdict detail]} {
      item "pins:order:$aspect" [expr {$verdict eq "pass"}] $detail
      incr aspects
    }
  }
  set verdict none
  regexp -line {^pin order: (PASS|FAIL)$} $output -> verdict
  item pins:order [expr {$status == 0 && $verdict eq "PASS" && $aspects > 0}] \
    "$aspects items against $order_file, verdict $verdict, exit status $status"
}

# Stations beside their partition at the top
if {!$partition} {
  set far {}
  set stations 0
  set farthest 0
  foreach inst $cells {
    if {![regexp {^u_[a-z]+_station_([a-z]+)([0-9]*)} [$inst getName] -> kind index]} {
      continue
    }
    incr stations
    set owner [$block findInst [expr {$kind eq "slice" ? "u_slice$index" : "u_drain"}]]
    set a [$inst getBBox]
    set b [$owner getBBox]
    set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set distance [expr {max($dx, $dy)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 5 * $per_micron} {
      lappend far [$inst getName]
    }
  }
  item stations [expr {$stations > 0 && [llength $far] == 0}] \
    "$stations station cells, farthest [microns $farthest] um from its partition (at most 5), [llength $far] beyond [lrange $far 0 2]"
}

# Scan chains from scan_in to scan_out
proc chain_next {net} {
  # Follow the net through buffers and inverters to the scan inputs it reaches
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $inst $pin]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops 0
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
item scan:full [expr {$plain == 0 && $flops > 0}] "$flops scan flops, $plain flops without scan"

set chained 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs $index
  }
}
set scan_inputs [lsort -integer $scan_inputs]
item scan:chains [expr {[llength $scan_inputs] == 8}] "[llength $scan_inputs] chains (expected 8)"
foreach index $scan_inputs {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set path {}
  set last_kind port
  set ending "broken"
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set ending "[llength $next] scan inputs after [$net getName]"
      break
    }
    set next [lindex $next 0]
    set kind [lindex $next 0]
    if {$kind eq "port"} {
      set ending [lindex $next 1]
      break
    }
    set inst [lindex $next 1]
    if {$kind eq "flop"} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      lappend path [$inst getName]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend path "[$inst getName]/[lindex $next 2]"
      set out [$inst findITerm "scan_out\[$index\]"]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }
    set last_kind $kind
  }
  incr chained $length
  set expected_end "scan_out\[$index\]"
  set good [expr {$ending eq $expected_end && $length > 0}]
  if {$partition} {
    set good [expr {$good && $last_kind eq "latch" && [lindex $path end] eq "lockup_latch_$index"}]
  } else {
    set expected [list "lockup_latch_$index" \
      "u_slice0/scan_in\[$index\]" "u_slice1/scan_in\[$index\]" "u_drain/scan_in\[$index\]" \
      "u_slice2/scan_in\[$index\]" "u_slice3/scan_in\[$index\]"]
    set good [expr {$good && [lrange $path end-5 end] eq $expected}]
  }
  item "scan:chain$index" $good \
    "scan_in\[$index\], $length flops, [join $path { , }], ends at $ending"
}
item scan:coverage [expr {$chained == $flops}] "$chained of $flops scan flops on a chain"

finish
