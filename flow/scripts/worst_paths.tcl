# Worst setup paths of a level at one stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc

# Time at the slow corner on the stage's wire estimates
if {[string match 5_* $::env(PATHS_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set count $::env(PATHS_COUNT)
puts "worst paths: $count endpoints into $::env(PATHS_REPORT)"
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -format full -fields {fanout cap slew} -digits 1 > $::env(PATHS_REPORT)
report_worst_slack -max
