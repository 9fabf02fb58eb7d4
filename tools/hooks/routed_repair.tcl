# Timing repair on the routed level, from extracted parasitics, before fill.
# The place-and-route tool routes and extracts again after each round and
# undoes a round that loses.

# Give the flow's list of cells set aside again: the detailed routing step
# sets none, and the hold repair took the platform's HB delay cells
set_dont_use $::env(DONT_USE_CELLS)

# Take out the hold buffers that the routed wires do not need, where a level
# asks for it, so that the repair buys hold on these wires alone
if {[env_var_exists_and_non_empty ROUTED_HOLD_TRIM_TCL]} {
  source $::env(ROUTED_HOLD_TRIM_TCL)
}

repair_routed_timing -rounds 3 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min
