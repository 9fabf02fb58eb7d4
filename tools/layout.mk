# Place-and-route tool of the layout flow

# The flow takes it in place of OpenROAD, with OpenROAD's command line and Tcl
LAYOUT_EXE ?= /usr/local/bin/laypnr

# Clock trees: skew bounded, since the tree builder otherwise spends skew on
# timing and the port registers must stay within 30 ps of the mean; clock-pin
# slew aimed under the 60 ps limit at the typical corner
export CTS_ARGS ?= -repair_clock_nets -max_skew 25 -max_slew 45

# Every step aims at sign-off by tables on extracted wires
export PNR_AIM ?= -plain

# After detailed routing, repair setup, hold and limits on extracted wires
export POST_DETAIL_ROUTE_TCL ?= $(PROJECT_ROOT)/tools/hooks/routed_repair.tcl
