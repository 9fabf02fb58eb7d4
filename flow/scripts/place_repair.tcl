# Setup repair after detailed placement

# Repair setup alone, since hold waits for the clock tree. The detailed
# placement step sets no cells aside, so give the flow's list again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Keep each port's buffer where the level asks for it. The top's later
# setup repair removed buffers that it judged useless, the port buffer of
# axi_bready among them, and every switching port needs one.
if {[env_var_equals KEEP_PORT_BUFFERS 1]} {
  set kept 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] \
      -filter [expr {[get_property $port direction] eq "input" ? "direction==input" : "direction==output"}]]
    if {[llength $pins] != 1} {
      continue
    }
    set cell [get_cells -of_objects $pins]
    if {[string match BUF* [get_property [get_property $cell liberty_cell] name]]} {
      set_dont_touch $cell
      incr kept
    }
  }
  puts "place repair: kept $kept port buffers"
}
