# Flat session of the levels

# Stop the session on a fault that leaves nothing to report
proc timing_stop {message} {
  puts "FAIL: $message"
  exit 1
}

# Note a fault and go on, so that every figure is still reported
set timing_faults {}
proc timing_fault {message} {
  lappend ::timing_faults $message
  puts "FAIL: $message"
}

proc timing_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    timing_stop "$name is not set"
  }
  return $default
}

proc timing_progress {message} {
  puts "$::timing_tool: $message"
  flush stdout
}

set timing_top [timing_setting TIMING_TOP]
set timing_mode [timing_setting TIMING_MODE]
set timing_corner [timing_setting TIMING_CORNER]
set timing_libraries [timing_setting TIMING_LIBERTY]
set timing_netlists [timing_setting TIMING_NETLISTS]
set timing_parasitics [timing_setting TIMING_PARASITICS]
set timing_sdc [timing_setting TIMING_SDC]
set timing_home [timing_setting TIMING_HOME]
set timing_name ${timing_mode}_$timing_corner

# Check every input before loading any
set timing_spefs [lmap entry $timing_parasitics { lindex [split $entry =] end }]
foreach file [concat $timing_libraries $timing_netlists $timing_spefs [list $timing_sdc]] {
  if {![file readable $file]} {
    timing_stop "$file is missing"
  }
}
file mkdir $timing_home

# Read the cells, standard cells first so that times are in ps
timing_progress "$timing_name: reading [llength $timing_libraries] libraries"
suppress_msg 1212
foreach library $timing_libraries {
  read_liberty $library
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  timing_stop "the first library read does not time in ps"
}

# Link the top over every level's netlist
timing_progress "$timing_name: linking $timing_top from [llength $timing_netlists] netlists"
foreach netlist $timing_netlists {
  read_verilog $netlist
}
if {[catch {link_design $timing_top} message] || ![sta::network_is_linked]} {
  timing_stop "$timing_top does not link: $message"
}

# Name the partitions, the top's children that are not cells
proc timing_children {} {
  set found {}
  set children [[sta::top_instance] child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {![$child is_leaf]} {
      lappend found $child
    }
  }
  $children finish
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $found]
}
set timing_partitions [timing_children]
timing_progress "$timing_name: partitions [lmap child $timing_partitions { get_full_name $child }]"

# Read the top's parasitics, then each partition's under its instance
foreach entry $timing_parasitics {
  if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
    if {[sta::find_instance $instance] eq "NULL"} {
      timing_stop "parasitics name $instance, which is not in $timing_top"
    }
    timing_progress "$timing_name: parasitics of $instance from $file"
    read_spef -path $instance $file
  } else {
    timing_progress "$timing_name: parasitics of $timing_top from $entry"
    read_spef $entry
  }
}

# True for a driver whose net reaches no cell input or output port
proc timing_unloaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  set pins [$pin connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
    }
  }
  $pins finish
  return [expr {!$loaded}]
}

# Check that every loaded net has parasitics. Nets that reach no load
# (unused register file and adder outputs) have no wires, so they are
# counted apart.
timing_progress "$timing_name: checking the parasitic annotation"
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set dangling {}
set partial {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "whole" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "whole"} {
    if {[timing_unloaded $name]} {
      lappend dangling $name
    } else {
      lappend unannotated $name
    }
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
    lappend partial $name
  }
}
if {$section eq ""} {
  timing_stop "report_parasitic_annotation printed no summary"
}
set timing_annotation "[llength $unannotated] unannotated, [llength $partial] partly annotated, [llength $dangling] dangling drivers"
timing_progress "$timing_name: $timing_annotation"

# Name the kinds of dangling driver, by cell and pin
set kinds {}
foreach name $dangling {
  set pin [sta::find_pin $name]
  set kind [expr {[$pin is_top_level_port] ? "port" : "[get_name [[$pin instance] cell]]/[get_name [$pin port]]"}]
  dict incr kinds [regsub {\[[0-9]+\]$} $kind ""]
}
dict for {kind count} $kinds {
  timing_progress "$timing_name: dangling $kind $count"
}
if {[llength $unannotated]} {
  timing_fault "$timing_name: [llength $unannotated] loaded nets have no parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  timing_fault "$timing_name: [llength $partial] nets have parasitics for part of their loads, first [lrange $partial 0 4]"
}

# Take the clock reconvergence credit where the script asks for it. Across
# the flat top it splits the data paths' tags by launching clock buffer,
# which costs about 6 GB and 15 minutes a session, so the clock report,
# whose latencies don't depend on it, leaves it out.
set timing_crpr [timing_setting TIMING_CRPR $timing_crpr_default]
sta::set_crpr_enabled $timing_crpr

# Read the mode's constraints against the built clock tree
timing_progress "$timing_name: reading $timing_sdc"
set ::clock_tree_built 1
if {[catch {read_sdc $timing_sdc} message]} {
  timing_stop "$timing_sdc: $message"
}
if {![llength [all_clocks]]} {
  timing_stop "$timing_sdc creates no clock"
}
set_propagated_clock [all_clocks]

# Derate the register files by 10%, as every level's own constraints do,
# because their Liberty is a typical view only
set timing_macros [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $timing_macros]} {
  set_timing_derate -early -cell_delay 0.90 $timing_macros
  set_timing_derate -late -cell_delay 1.10 $timing_macros
}
