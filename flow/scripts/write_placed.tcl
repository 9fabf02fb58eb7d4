# Placed database, DEF and report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set name $::env(DESIGN_NAME)
set home $::env(PLACED_HOME)

# Write the placed level
write_db $home/$name.odb
write_def $home/$name.def
write_verilog $home/${name}_placed.v

# Report timing, size and congestion at the slow corner
estimate_parasitics -placement
set report [open $home/${name}_placed.rpt w]
source [file dirname [info script]]/placed_figures.tcl
set figures [placed_figures]

# Estimate congestion by a global route of the placed cells, not kept
source $::env(FASTROUTE_TCL)
set congestion_file $home/${name}_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set overflow 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $stream
}
lappend figures global_route_overflow $overflow

foreach {figure value} $figures {
  puts $report [format "%-28s %s" $figure $value]
  puts [format "placed: %-28s %s" $figure $value]
}
close $report
