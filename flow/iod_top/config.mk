# Top level

export DESIGN_NAME = iod_top
export DESIGN_NICKNAME = iod_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/$(BUILD)/iod_top/synth/iod_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/iod_top/func.sdc

# Partitions as placed abstracts, with one timing view for each corner
export PARTITION_HOME = $(PROJECT_ROOT)/$(BUILD)
export ADDITIONAL_LEFS = $(PARTITION_HOME)/iod_slice/views/iod_slice.lef \
	$(PARTITION_HOME)/iod_drain/views/iod_drain.lef
export SLOW_PARTITION_LIBS = $(PARTITION_HOME)/iod_slice/views/iod_slice_ss.lib \
	$(PARTITION_HOME)/iod_drain/views/iod_drain_ss.lib
export FAST_PARTITION_LIBS = $(PARTITION_HOME)/iod_slice/views/iod_slice_ff.lib \
	$(PARTITION_HOME)/iod_drain/views/iod_drain_ff.lib

# Partitions' GDS for the merge; their register files are black boxes
export ADDITIONAL_GDS = $(PARTITION_HOME)/iod_slice/final/iod_slice.gds \
	$(PARTITION_HOME)/iod_drain/final/iod_drain.gds
export GDS_ALLOW_EMPTY = fake.*

# Corners: setup at SS, hold at FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_PARTITION_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_PARTITION_LIBS)

# Floorplan: 664.416 x 110.16 um strip, 2.16 um of margin, 10.8 um bands
export DIE_AREA = 0 0 664.416 110.16
export CORE_AREA = 2.16 2.16 662.256 108.0
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan_top.tcl
export MACRO_ROWS_HALO_X = 2.592
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_top.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/set_rc_top.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl
export KEEP_PORT_BUFFERS = 1

# Clock trunk (specification, Clock trunk): root at the port, halves and
# pairs on M6 and M7, a leaf at each partition pin, delay stages ahead of the
# taps of the stations and the control region, and the AXI registers on
# copies of the control region's paths. After the tree the stages ahead of
# each tap are counted and sized from CLOCK_TRUNK_DELAY_CELLS, and each new
# stage starts as the first of them. The low-VT buffer is the fastest of the
# set, so that two stages can close a gap a little wider than one stage.
export CLOCK_TRUNK_ROOT_CELL = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_LEAF_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_TAP_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_TRUNK_DELAY_CELLS = BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R \
	BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL
export CLOCK_TRUNK_AXI_SIZES = x2 x3 x4 x4f x5 x6f x8 x10 x11 x12 x12f x13 x16f x24
export CLOCK_TRUNK_AXI_FLAVOURS = R L SL

# Clock tree: the trunk and the builder's trees below it, then the port
# budgets read again against the tree and setup repaired
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/iod_top/func.sdc
export LAYOUT_SCAN_EN_FREE = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_prepare_top.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_finish_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5

# Global route: repair to the limits, and repeaters on long runs alone. The
# layout tool's repair also buffers nets that switching neighbours might
# slow, which no limit of the specification or of sign-off asks for; at the
# top that took 8,556 buffers, 1,778 of them on local nets under 20 um, and
# the unit signs off without them (T19). Those cures are off from the
# floorplan on (COUPLING_CURES_TCL), and a net gets repeaters for its length
# only where it runs 150 um or more along a band or across the partitions:
# below the 174 um at which a repeater starts to pay on M4 and M6, and above
# the 140 um at which setup repair already splits the station buses.
# Shorter runs cost setup on those buses (100 um: 92 repeaters in, 41 kept).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_repeaters.tcl
export GRT_REPEATER_LENGTH = 150

# Clock trim: on the routed wires, before the hold trim and repair, the
# trunk's leaves and the AXI clock's copies take the threshold-voltage
# flavours that bring the partition clock pins together and the AXI
# registers to their partners at the slow and fast corners (clock_trim.tcl).
# Flavours share footprint and pins, so no wire changes. The routed hook
# takes both trims as the level's hold trim (routed_trim_top.tcl).
export CLOCK_TRIM_FLAVOURS = R L SL

# Hold: repaired on the extracted wires after routing alone, against the
# constraints' 8 ps of uncertainty and an 8 ps margin (cts_finish_top.tcl).
# Repaired at global route as well, on its estimates, the top took 134 hold
# buffers, and 64 of their 101 chains met the margin without them once
# routed. A margin of a whole period below zero keeps the global route's
# repair from buying any. The setup repair after the clock tree still buys a
# few, whatever the margin, so the routed repair first takes out each chain
# that the routed wires can spare.
export LAYOUT_HOLD_UNCERTAINTY = 16
export LAYOUT_AXI_HOLD_EXTRA = 10
export HOLD_SLACK_MARGIN = -1000
export ROUTED_HOLD_MARGIN = -0.1
export ROUTED_HOLD_TRIM_TCL = $(PROJECT_ROOT)/flow/scripts/routed_trim_top.tcl
