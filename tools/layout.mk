# Place-and-route tool of the layout flow

# The flow takes it in place of OpenROAD, with OpenROAD's command line and Tcl
LAYOUT_EXE ?= /usr/local/bin/laypnr

# Clock trees: skew bounded, since the tree builder otherwise spends skew on
# timing and the port registers must stay within 30 ps of the mean; clock-pin
# slew aimed under the 60 ps limit at the typical corner
export CTS_ARGS ?= -repair_clock_nets -max_skew 25 -max_slew 45

# After detailed routing, repair setup, hold and limits on extracted wires,
# hold to a margin that a level's settings may give
export POST_DETAIL_ROUTE_TCL ?= $(PROJECT_ROOT)/tools/hooks/routed_repair.tcl
export ROUTED_HOLD_MARGIN ?= 6

# The top's trees below its clock trunk are balanced by their latencies
# alone: with the data paths in view the tree builder spent 160 ps of skew
# along the strip and put the control region 80 ps after the partitions
export CLOCK_TRUNK_CTS_ARGS ?= $(CTS_ARGS) -no_timing

# The top turns the layout tool's coupling cures off
export COUPLING_CURES_TCL ?= $(PROJECT_ROOT)/tools/hooks/coupling_cures.tcl
