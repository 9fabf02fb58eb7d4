# Worst paths of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

# Time the routed stages on extracted wires, the others on estimates
set_propagated_clock [all_clocks]
if {[string match 5_* $::env(REPORT_STAGE)] || [string match 6_* $::env(REPORT_STAGE)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_STAGE).spef
  read_spef $::env(REPORT_STAGE).spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
