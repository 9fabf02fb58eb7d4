# Sizes of the AXI clock's copies

# A copy drives fewer loads and shorter wires than its original, so give
# each copy, from the port on, the size and threshold-voltage flavour at
# which the clock reaches the copy's loads when the original's reaches its
# own, at the slow and the fast corner alike, on the parasitics at hand. A
# copy's loads are the next copies, compared with their originals' inputs,
# or the AXI sinks, compared on their mean with the original's loads. Sizing
# each copy at its output alone and at the slow corner alone left the wire
# behind it and the fast corner unmatched: the routed AXI registers came
# 12 ps (slow) and 15.5 ps (fast) before their partners. Copies are named
# axi_ and their original's name.
set block [ord::get_db_block]
set ::axi_size_scenes {slow fast}

# The rising arrival of a clock at a pin at one corner, the midpoint of early
# and late
proc axi_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 926 "no rising $clock arrival at [get_full_name $pin] ($scene)"
  }
  expr {($early + $late) / 2}
}
proc axi_mean {pins clock scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [axi_arrival $pin $clock $scene]}]
  }
  expr {$total / [llength $pins]}
}

# The input pins on a cell's output net, as timing pins
proc output_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# The largest difference over the corners between the copy's loads and the
# original's
proc copy_error {original copy} {
  set block [ord::get_db_block]
  set worst 0.0
  foreach scene $::axi_size_scenes {
    set copy_pins {}
    set original_pins {}
    set sink_pins {}
    foreach pin [output_loads $copy] {
      set name [get_name [$pin instance]]
      if {[string match axi_* $name] && [$block findInst [string range $name 4 end]] ne "NULL"} {
        lappend copy_pins $pin
        lappend original_pins [sta::find_pin [string range $name 4 end]/[get_name [$pin port]]]
      } else {
        lappend sink_pins $pin
      }
    }
    foreach copy_pin $copy_pins original_pin $original_pins {
      set worst [expr {max($worst, abs([axi_arrival $copy_pin axi_clk $scene] - [axi_arrival $original_pin core_clk $scene]))}]
    }
    if {[llength $sink_pins]} {
      set worst [expr {max($worst, abs([axi_mean $sink_pins axi_clk $scene] - [axi_mean [output_loads $original] core_clk $scene]))}]
    }
  }
  return $worst
}

proc path_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    incr depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  return $depth
}
set pairs {}
foreach copy [$block getInsts] {
  set name [$copy getName]
  if {[string match axi_* $name] && [$block findInst [string range $name 4 end]] ne "NULL"
      && [$copy findITerm A] ne "NULL"} {
    lappend pairs [list [path_depth $copy] [$block findInst [string range $name 4 end]] $copy]
  }
}
if {![llength $pairs]} {
  utl::error FLW 925 "no copies of the core clock's cells for the AXI clock"
}

# Two passes from the port on, since a copy's input load moves the stage
# ahead of it a little
foreach pass {1 2} {
  foreach entry [lsort -integer -index 0 $pairs] {
    lassign $entry depth original copy
    regexp {^([A-Z]+)x[0-9a-z]+_(.*_)[A-Z]+$} [[$original getMaster] getName] -> family stem
    set best [list [$copy getMaster] [copy_error $original $copy]]
    foreach size $::env(CLOCK_TRUNK_AXI_SIZES) {
      foreach flavour $::env(CLOCK_TRUNK_AXI_FLAVOURS) {
        set master [[ord::get_db] findMaster ${family}${size}_$stem$flavour]
        if {$master eq "NULL"} {
          continue
        }
        $copy swapMaster $master
        set error [copy_error $original $copy]
        if {$error < [lindex $best 1] - 0.05} {
          set best [list $master $error]
        }
      }
    }
    $copy swapMaster [lindex $best 0]
    if {$pass == 2} {
      puts [format "clock trunk: %s as %s, its loads within %.1f ps of %s's at the slow and fast corners" \
        [$copy getName] [[lindex $best 0] getName] [lindex $best 1] [$original getName]]
    }
  }
}
