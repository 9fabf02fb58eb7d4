# AXI clock branch

# The AXI registers and gates were built into the control region's tree on
# the core clock. Here each moves onto a copy of the core clock's cells from
# its port down to the sink's leaf buffer, driven from the AXI clock's port,
# so that both clocks reach the crossing registers through the same cells and
# wires. Copies of cells that several AXI sinks share are made once.
set block [ord::get_db_block]
set axi_port [$block findBTerm axi_clk]
if {$axi_port eq "NULL"} {
  utl::error FLW 921 "no axi_clk port"
}

# The cells from the core clock's port down to a net
proc path_to_port {net} {
  set path {}
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      utl::error FLW 922 "the core clock's path to [$net getName] has a cell that is no buffer"
    }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "core_clk"} {
    utl::error FLW 923 "[$net getName] is not on the core clock"
  }
  return $path
}

# Copy each cell of a path two rows below its original, once, chained from
# the AXI clock's port; return the last copy's net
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

# Move every AXI sink onto the copy of its path
if {![info exists ::clock_trunk_axi_sinks] || ![llength $::clock_trunk_axi_sinks]} {
  utl::error FLW 924 "no AXI clock sinks were set aside before the tree"
}
foreach sink $::clock_trunk_axi_sinks {
  lassign $sink inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set input [copy_path [path_to_port [$iterm getNet]]]
  $iterm disconnect
  $iterm connect $input
}
global_connect

# Size the copies on placement estimates
estimate_parasitics -placement
source [file dirname [info script]]/clock_trunk_axi_size.tcl
puts "clock trunk: [llength $::clock_trunk_axi_sinks] AXI sinks moved onto copies of [llength $::copies] cells"
