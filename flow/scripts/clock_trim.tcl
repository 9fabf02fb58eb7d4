# Threshold-voltage trim of the clock trunk's leaves and the AXI clock's
# copies, on routed wires
#
# The trunk's pair node between u_slice1 and u_drain drives two leaves and
# the others one, and the routes of the branches differ, so the partition
# clock pins arrive some ps apart however the trunk is placed. The AXI
# clock's copies are sized on placement estimates at the slow corner alone,
# so that the routed wires and the fast corner leave the AXI registers some
# ps before their core partners. Here, on the extracted wires at the slow
# and fast corners, each leaf buffer and each AXI copy may take another
# threshold-voltage flavour of its cell. The flavours of a cell share its
# footprint and pins, so no cell moves and no wire changes.
#
# CLOCK_TRIM_FLAVOURS names the flavours by their cell name suffix. The
# leaves take the combination with the least spread of the pins' late
# arrivals over both corners; the copies are changed one at a time, each
# time the change that most reduces the larger of the two corners' offsets
# between the AXI registers' mean arrival and their partners'.

set ::clock_trim_scenes {slow fast}
set ::clock_trim_flavours $::env(CLOCK_TRIM_FLAVOURS)
set block [ord::get_db_block]

# Time the routed wires
set spef [file join $::env(RESULTS_DIR) 5_2_clock_trim.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# A pin's early and late rising arrival of a clock at one corner
proc trim_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 960 "clock trim: no rising $clock arrival at [get_full_name $pin] ($scene)"
  }
  list $early $late
}

# The mean of the pins' midpoints between early and late arrival
proc trim_mean {pins clock scene} {
  set total 0.0
  foreach pin $pins {
    lassign [trim_arrival $pin $clock $scene] early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $pins]}
}

# The other flavours of a cell, as masters
proc trim_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_)([A-Z]+)$} $name -> stem own] || $own ni $::clock_trim_flavours} {
    return [list [$inst getMaster]]
  }
  set masters {}
  foreach flavour $::clock_trim_flavours {
    set master [[ord::get_db] findMaster $stem$flavour]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  return $masters
}

proc trim_cells {insts} {
  join [lmap inst $insts { string cat [$inst getName] ": " [[$inst getMaster] getName] }] ", "
}

# Leaves: the spread of the partition pins' late arrivals
set leaves {}
set pins {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_leaf_* [$inst getName]]} {
    lappend leaves $inst
    set partition [string range [$inst getName] [string length clock_trunk_leaf_] end]
    lappend pins [get_pins $partition/core_clk]
  }
}
if {![llength $leaves]} {
  utl::error FLW 961 "clock trim: no clock_trunk_leaf_ cells"
}
proc pin_spread {pins} {
  set worst 0.0
  set figures {}
  foreach scene $::clock_trim_scenes {
    set late [lmap pin $pins { lindex [trim_arrival $pin core_clk $scene] 1 }]
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    lappend figures [format "%s %.1f ps" $scene $spread]
    set worst [expr {max($worst, $spread)}]
  }
  list $worst [join $figures ", "]
}
lassign [pin_spread $pins] before text
puts "clock trim: partition clock pins before, spread $text ([trim_cells $leaves])"

# Try every combination of the leaves' flavours
set choices [lmap leaf $leaves { trim_masters $leaf }]
set best [list $before [lmap leaf $leaves { $leaf getMaster }]]
proc leaf_combinations {choices} {
  if {![llength $choices]} {
    return [list {}]
  }
  set result {}
  foreach rest [leaf_combinations [lrange $choices 1 end]] {
    foreach master [lindex $choices 0] {
      lappend result [linsert $rest 0 $master]
    }
  }
  return $result
}
foreach combination [leaf_combinations $choices] {
  foreach leaf $leaves master $combination {
    $leaf swapMaster $master
  }
  set spread [lindex [pin_spread $pins] 0]
  if {$spread < [lindex $best 0] - 0.05} {
    set best [list $spread $combination]
  }
}
foreach leaf $leaves master [lindex $best 1] {
  $leaf swapMaster $master
}
lassign [pin_spread $pins] after text
puts "clock trim: partition clock pins after, spread $text ([trim_cells $leaves])"

# AXI copies: cells named axi_ and their original's name
set copies {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match axi_* $name] && [$block findInst [string range $name 4 end]] ne "NULL"
      && [$inst findITerm A] ne "NULL"} {
    lappend copies $inst
  }
}
if {![llength $copies]} {
  utl::error FLW 962 "clock trim: no copies of the core clock's cells for the AXI clock"
}

# The AXI registers, and the core clock's registers that exchange data with
# them, as the clock report counts them
set axi_pins [all_registers -rise_clock [get_clocks axi_clk] -edge_triggered -clock_pins]
set core_pins [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins]
set core_set [dict create]
foreach pin $core_pins {
  dict set core_set [get_full_name $pin] $pin
}
set axi_cells [lmap pin $axi_pins { $pin instance }]
set partners [dict create]
foreach instance [concat \
    [get_fanout -from [get_pins -of_objects $axi_cells -filter "direction == output"] -endpoints_only -flat -only_cells -trace_arcs enabled] \
    [get_fanin -to [get_pins -of_objects $axi_cells -filter "direction == input"] -startpoints_only -flat -only_cells -trace_arcs enabled]] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[dict exists $core_set [get_full_name $pin]]} {
      dict set partners [get_full_name $pin] [dict get $core_set [get_full_name $pin]]
    }
  }
}
set partner_pins [dict values $partners]
if {![llength $axi_pins] || ![llength $partner_pins]} {
  utl::error FLW 963 "clock trim: no AXI registers, or no core registers that exchange data with them"
}
proc axi_offset {axi_pins partner_pins} {
  set worst 0.0
  set figures {}
  foreach scene $::clock_trim_scenes {
    set offset [expr {[trim_mean $axi_pins axi_clk $scene] - [trim_mean $partner_pins core_clk $scene]}]
    lappend figures [format "%s %+.1f ps" $scene $offset]
    set worst [expr {max($worst, abs($offset))}]
  }
  list $worst [join $figures ", "]
}
lassign [axi_offset $axi_pins $partner_pins] before text
puts "clock trim: [llength $axi_pins] AXI registers against [llength $partner_pins] partners before, $text"

# Change one copy at a time while a change reduces the larger offset
set current $before
while 1 {
  set best ""
  foreach copy $copies {
    set own [$copy getMaster]
    foreach master [trim_masters $copy] {
      if {$master eq $own} {
        continue
      }
      $copy swapMaster $master
      set offset [lindex [axi_offset $axi_pins $partner_pins] 0]
      if {$offset < $current - 0.05 && ($best eq "" || $offset < [lindex $best 0])} {
        set best [list $offset $copy $master]
      }
      $copy swapMaster $own
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best current copy master
  puts [format "clock trim: %s from %s to %s, larger offset %.1f ps" [$copy getName] \
    [[$copy getMaster] getName] [$master getName] $current]
  $copy swapMaster $master
}
lassign [axi_offset $axi_pins $partner_pins] after text
puts "clock trim: AXI registers after, $text"
