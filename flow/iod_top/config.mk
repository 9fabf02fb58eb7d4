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

# Clock tree: register files on the register tree, then the port budgets
# read again against the tree and setup and hold repaired
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/iod_top/func.sdc
export LAYOUT_SCAN_EN_FREE = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
