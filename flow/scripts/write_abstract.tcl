# Abstract and timing views of a routed partition

source $::env(SCRIPTS_DIR)/util.tcl

set name $::env(DESIGN_NAME)
set home $::env(VIEW_HOME)
set corner $::env(VIEW_CORNER)
file mkdir $home

# Read one corner alone, since a session with several gives every view the
# slow corner's clock to output
set libraries [dict get {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Leave the outside drivers out of the constraints, because the view would
# count the clock port's driver into every arc
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract and read the wires back, since extraction alone leaves the timer
# with pin loads only (clock latency 50 ps short, views optimistic)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $home/${name}_${corner}.spef
write_spef $spef
read_spef $spef
report_parasitic_annotation

write_timing_model -library_name ${name}_${corner} -cell_name $name $home/${name}_${corner}.lib
puts "abstract: wrote $home/${name}_${corner}.lib"

# Write the abstract once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $home/$name.lef
  puts "abstract: wrote $home/$name.lef"
}
