# Trial hook (PRE_GLOBAL_ROUTE_TCL): leave out the electrical repair that the
# global-route stage runs before its setup and hold repair. Not part of the
# released flow; runs/top_cells.rst gives the trial T19 that used it.
proc ::repair_design_helper {} {
  puts "trial: electrical repair at global route left out"
}
