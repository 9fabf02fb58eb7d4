# AXI clock branch

# The AXI registers' branches were built on the core clock beside the control
# region's. Here each moves to a copy of the core clock's path from its port
# to the branch, cell for cell beside the originals, so that both clocks
# arrive together.
set block [ord::get_db_block]
set axi_port [$block findBTerm axi_clk]
if {$axi_port eq "NULL"} {
  utl::error FLW 921 "no axi_clk port"
}

# Walk from a branch's first cell up to the core clock's port
proc path_to_port {inst} {
  set path {}
  set net [[$inst findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      utl::error FLW 922 "the core clock's path to [$inst getName] passes [$net getName], which no buffer drives"
    }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "core_clk"} {
    utl::error FLW 923 "[$inst getName] hangs on [$net getName], not on the core clock"
  }
  return $path
}

# Copy each cell two rows below its original, once, and chain the copies
# from the AXI clock's port
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::copies {}
proc copy_path {path} {
  set block [ord::get_db_block]
  set input [[$block findBTerm axi_clk] getNet]
  foreach original $path {
    set name axi_[$original getName]
    set copy [$block findInst $name]
    if {$copy eq "NULL"} {
      set copy [odb::dbInst_create $block [$original getMaster] $name]
      lassign [$original getLocation] x y
      $copy setLocation $x [expr {$y - 2 * $::row_height}]
      $copy setOrient [$original getOrient]
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      $output setNonDefaultRule [[[$original findITerm Y] getNet] getNonDefaultRule]
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $output
      lappend ::copies [list $original $copy]
    }
    set input [[$copy findITerm Y] getNet]
  }
  return $input
}

# Move each AXI branch onto the copy of its path
foreach {name first} {axi_clock_tap axi_clock_delay1} {
  set branch [$block findInst $first]
  if {$branch eq "NULL"} {
    set branch [$block findInst $name]
  }
  if {$branch eq "NULL"} {
    utl::error FLW 924 "no AXI clock branch $name"
  }
  set input [copy_path [path_to_port $branch]]
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $input
}
global_connect

# A copy drives fewer branches than its original, so give each copy, from
# the port on, the size at which its output comes with the original's at
# the slow corner
estimate_parasitics -placement
proc output_arrival {inst} {
  get_property [get_pins [$inst getName]/Y] arrival_max_rise
}
foreach pair $::copies {
  lassign $pair original copy
  set vt [lindex [split [[$original getMaster] getName] _] end]
  set target [output_arrival $original]
  set best ""
  foreach size $::env(CLOCK_TRUNK_AXI_SIZES) {
    set master [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$vt]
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

puts "clock trunk: AXI branches moved onto copies of [llength $::copies] cells"
