# Drain engine partition

export DESIGN_NAME = iod_drain
export DESIGN_NICKNAME = iod_drain
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/$(BUILD)/iod_drain/synth/iod_drain.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/iod_drain/func.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: setup at SS, hold at FF, and TT for the typical view
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIB)

# Floorplan: 126.144 x 84.24 um outline, 8 rows and 3 sites of margin
export DIE_AREA = 0 0 126.144 84.24
export CORE_AREA = 1.296 2.16 124.848 82.08
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan_drain.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_drain.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl

# Clock tree: register files on the register tree, then the port budgets
# read again against the tree and setup and hold repaired
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/iod_drain/func.sdc
export LAYOUT_SCAN_EN_FREE = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
