# Checks on the slice after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block [ord::get_db_block]
set failures {}

# Read the constraints, holding every object query to a match.
# A query left empty would drop its constraint without an error, so each
# one that comes back empty, unless asked with -quiet, is counted here.
set unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ci_original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [ci_original_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      incr ::unmatched
      puts "ci: QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ci_original_$query $query
}
puts "ci: constraints: $unmatched queries match nothing"
if {$unmatched > 0} {
  lappend failures "constraints that match nothing: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Every endpoint is constrained
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  lappend failures "unconstrained endpoints or unclocked registers"
}
puts "ci: constrained endpoints checked"

# Memories: fixed, in R0 or MY, inside the core, apart, on the grid
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend memories $inst
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "$name is off the manufacturing grid"
  }
}
foreach first $memories {
  foreach second $memories {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "ci: [llength $memories] memories checked"

# Legalize a copy of the placement and check it, memories included
detailed_placement
if {[catch {check_placement -verbose} result]} {
  lappend failures "placement: $result"
}
puts "ci: legal placement checked"

# Every supply pin is on its net, and each net reaches its pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "ci: $unconnected supply pins unconnected"
if {$unconnected > 0} {
  lappend failures "unconnected supply pins: $unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend failures "grid of $net: $result"
  }
}
puts "ci: supply grid checked"

# Keep the netlist for the equivalence check, and the legalized placement for
# the floorplan check
write_verilog $::env(PLACED_HOME)/$::env(DESIGN_NAME)_global_place.v
write_def $::env(PLACED_HOME)/$::env(DESIGN_NAME)_global_place.def

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "ci: FAIL $failure"
  }
  exit 1
}
puts "ci: PASS"
