# Bad inputs of the SLVT share, the pin order and the routed top's floorplan

SLVT_FAULTS := slvt_half_slice slvt_no_drain slvt_top_alone slvt_garbled slvt_no_cells
PIN_ORDER_FAULTS := order_absent order_garbled order_no_pins order_swapped
FAULTS_HOME := $(CHECKS_HOME)/faults
routed_netlist = $(BUILD)/$(1)/final/$(1).v
slvt_command = python3 flow/scripts/slvt_share.py --limit $(SLVT_LIMIT)

# Move every second RVT cell of the routed slice to SLVT
FAULT_slvt_half_slice_INPUT := $(FAULTS_HOME)/iod_slice_half.v
FAULT_slvt_half_slice = $(slvt_command) $(FAULT_slvt_half_slice_INPUT) $(call routed_netlist,iod_drain) $(call routed_netlist,iod_top)
FAULT_slvt_half_slice_SEEN := ^slvt: iod_slice .* FAIL$$
$(FAULT_slvt_half_slice_INPUT): $(call routed_netlist,iod_slice)
	@mkdir -p $(dir $@)
	awk '/_ASAP7_75t_R / && count++ % 2 == 0 { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } 1' $< > $@

# Name a drain netlist that is not there
FAULT_slvt_no_drain = $(slvt_command) $(call routed_netlist,iod_slice) tests/cases/absent/iod_drain.v $(call routed_netlist,iod_top)
FAULT_slvt_no_drain_SEEN := ^slvt: FAIL tests/cases/absent/iod_drain.v is missing

# Give the top without its partitions
FAULT_slvt_top_alone = $(slvt_command) $(call routed_netlist,iod_top)
FAULT_slvt_top_alone_SEEN := ^slvt: FAIL .* neither memories nor given partitions: iod_drain iod_slice

# Give a slice cut off inside an instance
FAULT_slvt_garbled = $(slvt_command) tests/cases/slvt/garbled.v
FAULT_slvt_garbled_SEEN := ^slvt: FAIL tests/cases/slvt/garbled.v:11: unparsed statement

# Give a drain engine without instances
FAULT_slvt_no_cells = $(slvt_command) tests/cases/slvt/no_cells.v
FAULT_slvt_no_cells_SEEN := ^slvt: iod_drain +0 .*FAIL \(no cells counted\)

# Hold the top to an order file that is not there
FAULT_order_absent = python3 flow/scripts/pin_order.py --check $(BUILD)/iod_top/final/iod_top.def tests/cases/absent/iod_top.pins
FAULT_order_absent_SEEN := ^pin order: read +FAIL +tests/cases/absent/iod_top.pins is missing

# Hold the top to an order file with a line short of its order
FAULT_order_garbled = python3 flow/scripts/pin_order.py --check $(BUILD)/iod_top/final/iod_top.def tests/cases/pin_order/garbled.pins
FAULT_order_garbled_SEEN := ^pin order: read +FAIL +tests/cases/pin_order/garbled.pins:11: unparsed line

# Write the order of a DEF without pins
FAULT_order_no_pins = python3 flow/scripts/pin_order.py tests/cases/pin_order/no_pins.def $(FAULTS_HOME)/no_pins.pins
FAULT_order_no_pins_SEEN := ^pin order: FAIL tests/cases/pin_order/no_pins.def: no PINS section

# Hold the top to its order with two descriptor pins swapped
FAULT_order_swapped_INPUT := $(FAULTS_HOME)/iod_top_swapped.pins
FAULT_order_swapped = python3 flow/scripts/pin_order.py --check $(BUILD)/iod_top/final/iod_top.def $(FAULT_order_swapped_INPUT)
FAULT_order_swapped_SEEN := ^pin order: sequence +FAIL +2 pins out of order \(descriptor_in_data\[1\] descriptor_in_data\[0\]\)
$(FAULT_order_swapped_INPUT): $(PIN_ORDER_HOME)/iod_top.pins
	@mkdir -p $(dir $@)
	awk '$$1 == "descriptor_in_data[0]" { $$5 = 3 } $$1 == "descriptor_in_data[1]" { $$5 = 2 } 1' $< > $@

# Faults in the routed top: u_slice0 8 um west, a port on another edge,
# another on M7, two ports swapped, one dropped and one added
TOP_FAULT_ITEMS := channel:u_slice0-u_slice1 channels pins:order:set pins:order:edges \
	pins:order:layers pins:order:sequence pins:order

# The routed top with no partition left
TOP_BARE_ITEMS := channels bands
