# Functional ECO of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb 5_route.sdc
source $::env(ECO_PATCH)

# Time as the layout did after the tree: the port budgets against the built
# tree, and hold against the constraints' uncertainty with the layout's margin
delete_clock -all
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {$::env(LAYOUT_HOLD_UNCERTAINTY) * 1.0}] [all_clocks]
set_clock_uncertainty -hold [expr {$::env(LAYOUT_HOLD_UNCERTAINTY) + $::env(LAYOUT_AXI_HOLD_EXTRA)}] \
  -from [all_clocks] -to [get_clocks axi_clk]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
set_thread_count $::env(NUM_CORES)

# Find objects by the netlist's names, which the database keeps with
# escaped bus brackets where they are not a port's
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name in the database"
}

proc eco_pin {instance pin} {
  set iterm [[eco_find Inst $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

set touched [dict create]
proc eco_touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Count the start's cells, fill aside
proc eco_is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}
set start_cells 0
foreach inst [$block getInsts] {
  if {![eco_is_fill [$inst getMaster]]} {
    incr start_cells
  }
}
puts "eco: start database with $start_cells cells besides fill"

# Take the global routes of the start, so that only touched nets route again
global_route -start_incremental

# Create the patch's nets and cells at their targets
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name x y source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}
foreach connection $eco_connections {
  lassign $connection instance pin net_name
  set net [eco_find Net $net_name]
  [eco_pin $instance $pin] connect $net
  eco_touch $net
}

# Reconnect the changed registers' data pins; their old nets lose a load
foreach reconnection $eco_reconnections {
  lassign $reconnection instance pin old_name new_name
  set iterm [eco_pin $instance $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_find Net $new_name]
  $iterm connect $net
  eco_touch $net
  puts "eco: $instance/$pin from $old_name to $new_name"
}

# New registers as scan flops on their sibling's clock leaf, each stitched
# into the chain after its sibling
foreach flop $eco_flops {
  lassign $flop name master_name x y clock data output scan_enable scan_in successor successor_pin sibling
  if {[string first "\\\[" [[eco_find Inst $sibling] getName]] >= 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  foreach {pin net_name} [list CLK $clock D $data QN $output SE $scan_enable SI $scan_in] {
    set net [eco_find Net $net_name]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  set iterm [eco_pin $successor $successor_pin]
  if {[[$iterm getNet] getName] ne [[eco_find Net $scan_in] getName]} {
    error "eco: $successor/$successor_pin is not on $scan_in"
  }
  $iterm disconnect
  $iterm connect [eco_find Net $output]
  puts "eco: $name on $clock beside $sibling, scan chain $scan_in -> $name -> $successor/$successor_pin"
}

# Sweep the cells that lost every load
set swept 0
foreach name $eco_swept {
  set inst [eco_find Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        error "eco: $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "eco: $name drives a port"
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_touch $net
      if {![$iterm isInputSignal]} {
        lappend outputs $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  incr swept
}
puts "eco: [llength $new_cells] cells added, $swept swept"
global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb

# Place new cells alone: take out the fill near each one, lock every other
# cell around legalization, put back the fill that no new cell overlaps as
# it was, and fill the rest anew
set fill_lost {}
proc eco_place {cells report} {
  global block db fill_lost
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set window_x 4000
  set window_y [expr {3 * $site_height}]
  set fill_removed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
      if {![eco_is_fill [$other getMaster]]} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
          && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
        lappend fill_removed [list [$other getName] [[$other getMaster] getName] \
          [$box xMin] [$box yMin] [$other getOrient]]
        odb::dbInst_destroy $other
      }
    }
  }

  set kept_status [dict create]
  set targets [dict create]
  foreach inst [$block getInsts] {
    if {$inst ni $cells} {
      dict set kept_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      dict set targets [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept_status $name]} {
      $inst setPlacementStatus [dict get $kept_status $name]
    }
  }
  check_placement -verbose

  set placed [open $report a]
  foreach inst $cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] px py
    puts $placed [format "%-44s %-22s target %8.3f %8.3f placed %8.3f %8.3f moved %6.3f um" [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$px / 1000.0}] \
      [expr {$py / 1000.0}] [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]]
  }
  close $placed

  set restored 0
  foreach fill $fill_removed {
    lassign $fill name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set overlaps 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x_max && [$box yMax] > $y && [$box yMin] < $y_max} {
        set overlaps 1
        break
      }
    }
    if {$overlaps} {
      lappend fill_lost $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "eco: [llength $fill_removed] fill cells taken out around [llength $cells] new cells, $restored put back"
}

# Route the touched nets again: their wires go, the rest stay
proc eco_route {nets} {
  global block
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: detailed routing left $violations violations"
  if {$violations > 0} {
    error "eco: routing violations remain"
  }
}

# Slack of the patch's own paths, on extracted wires
proc eco_slack {pins} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set slacks {}
  foreach pin $pins {
    set setup [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast] 0] slack]
    lappend slacks [list $pin $setup $hold]
  }
  return $slacks
}

set endpoints {}
foreach reconnection $eco_reconnections {
  lappend endpoints "[lindex $reconnection 0]/[lindex $reconnection 1]"
}
foreach flop $eco_flops {
  lassign $flop name
  lappend endpoints "$name/D" "$name/SI" "[lindex $flop 9]/[lindex $flop 10]"
}

file delete $reports/placement.txt
eco_place $new_cells $reports/placement.txt
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
set all_touched $touched
eco_route $touched
orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb

# Pad the patch's endpoints that miss the layout's hold margin with buffers
# ahead of the pin, and route those nets again; other paths are left alone
set hold_cell $::env(ECO_HOLD_CELL)
set hold_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach item [eco_slack $endpoints] {
    lassign $item pin setup hold
    if {$hold < 0} {
      lappend short $pin
    }
  }
  if {[llength $short] == 0} {
    break
  }
  global_route -start_incremental
  set touched [dict create]
  set added {}
  foreach pin $short {
    set iterm [get_pins $pin]
    lassign [[[sta::sta_to_db_pin $iterm] getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $iterm -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    if {[catch {$buffer getName} buffer_name]} {
      set buffer_name [get_full_name $buffer]
    }
    set inst [$block findInst $buffer_name]
    lappend added $inst
    lappend hold_buffers [$inst getName]
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
    puts "eco: round $round, $hold_cell [$inst getName] ahead of $pin"
  }
  eco_place $added $reports/placement.txt
  eco_route $touched
  set all_touched [dict merge $all_touched $touched]
  set new_cells [concat $new_cells $added]
}
orfs_write_db $::env(RESULTS_DIR)/eco_4_hold.odb

set report [open $reports/patch_timing.txt w]
puts $report [format "%-56s %14s %14s" "Endpoint" "setup SS (ps)" "hold FF (ps)"]
set worst_hold 1e9
set worst_setup 1e9
foreach item [eco_slack $endpoints] {
  lassign $item pin setup hold
  puts $report [format "%-56s %14.1f %14.1f" $pin $setup $hold]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set worst_setup [expr {min($worst_setup, $setup)}]
}
puts $report "hold buffers added: [llength $hold_buffers] [join $hold_buffers]"
puts $report "hold measured against the constraints' uncertainty plus the layout's margin ($::env(LAYOUT_HOLD_UNCERTAINTY) ps in all)"
close $report
puts [exec cat $reports/patch_timing.txt]
if {$worst_hold < 0 || $worst_setup < 0} {
  error "eco: the patch's paths miss timing (setup $worst_setup, hold $worst_hold ps)"
}

set lost [open $reports/fill_removed.txt w]
puts $lost [join $fill_lost "\n"]
close $lost
set touched_file [open $reports/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $all_touched]] "\n"]
close $touched_file
puts "eco: [llength $new_cells] cells added, $swept swept, [llength $fill_lost] fill cells lost under them, [dict size $all_touched] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
