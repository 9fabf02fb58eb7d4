# Repair after the clock tree, top

# Replace the taps' clocks by the level's own, set the delay ahead of each
# tap, and move the AXI registers' branch onto the AXI clock's port, which
# then copies the control region's delay stages too
delete_clock -all
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source [file dirname [info script]]/clock_trunk_taps.tcl
source [file dirname [info script]]/clock_trunk_axi.tcl

# Read the port budgets again against the built tree's mean arrival. The
# layout repairs hold against the constraints' uncertainty and its margin
# together, with the repair's own margin just under zero: with a margin of
# its own, the repair also pads endpoints that meet hold, and put 920 buffers
# on partition outputs into stations where 100 chains needed them.
read_sdc $::env(LEVEL_SDC)
set_clock_uncertainty -hold $::env(LAYOUT_HOLD_UNCERTAINTY) [all_clocks]

# The shift mode, which the layout does not time, holds the AXI ports from
# the unit's mean arrival, where this mode holds them from the AXI
# registers' own, up to 10 ps later. Hold the AXI registers by that much more.
set_clock_uncertainty -hold [expr {$::env(LAYOUT_HOLD_UNCERTAINTY) + $::env(LAYOUT_AXI_HOLD_EXTRA)}] \
  -from [all_clocks] -to [get_clocks axi_clk]
estimate_parasitics -placement

# Repair setup, then legalize. Hold waits for the routed wires: repaired
# here on placement estimates, it put 2,056 buffers on partition outputs
# into stations where the final views need 22 chains.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
