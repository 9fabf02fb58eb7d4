# Routed top with its partitions dropped

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Drop every partition, so that no channel is left to measure
foreach name {u_slice0 u_slice1 u_drain u_slice2 u_slice3} {
  odb::dbInst_destroy [$block findInst $name]
  puts "fault: $name dropped"
}

write_def $::env(FAULT_DEF)
