# Clock tree preparation of the top

source [file dirname [info script]]/cts_prepare.tcl

# Distribute the scan enable
source [file dirname [info script]]/scan_enable_tree.tcl

# Build the clock trunk, and route its nets on M6 and M7 at twice the width
# and spacing
source [file dirname [info script]]/clock_trunk.tcl
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_routing_layers -clock M6-M7

# Have the builder make the trees below the taps as one clock whose sources
# are the taps and the partitions' leaves. It then balances the registers
# behind clock gates with the others in each tap's tree, as it does for a
# whole clock, and leaves the trunk above the taps and the single pin below
# each leaf as they are. Given a list of nets instead, it builds no tree
# behind a gate that is not listed and does not balance one that is.
set ::env(CTS_ARGS) $::env(CLOCK_TRUNK_CTS_ARGS)
set period [get_property [get_clocks core_clk] period]
set sources [concat $::clock_trunk_taps $::clock_trunk_leaves]
delete_generated_clock -all
delete_clock -all
create_clock -name clock_trunk_taps -period $period [get_pins [lmap name $sources { string cat $name /Y }]]
