# Sizes of the AXI clock's copies

# A copy drives fewer loads than its original, so give each copy, from the
# port on, the size at which its output comes with the original's at the
# slow corner on the parasitics at hand. Copies are named axi_ and their
# original's name.
set block [ord::get_db_block]
proc output_arrival {inst} {
  get_property [get_pins [$inst getName]/Y] arrival_max_rise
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
foreach entry [lsort -integer -index 0 $pairs] {
  lassign $entry depth original copy
  regexp {^([A-Z]+)x[0-9a-z]+_(.*)$} [[$original getMaster] getName] -> family suffix
  set target [output_arrival $original]
  set best ""
  foreach size $::env(CLOCK_TRUNK_AXI_SIZES) {
    set master [[ord::get_db] findMaster ${family}${size}_$suffix]
    if {$master eq "NULL"} {
      continue
    }
    $copy swapMaster $master
    set error [expr {abs([output_arrival $copy] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  $copy swapMaster [lindex $best 0]
  puts [format "clock trunk: %s as %s, %.1f ps from %s" [$copy getName] [[lindex $best 0] getName] \
    [expr {[output_arrival $copy] - $target}] [$original getName]]
}
