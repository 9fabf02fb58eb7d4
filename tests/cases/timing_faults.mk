# Bad inputs of the flat timing and the clock report

FLAT_FAULTS := no_slice_parasitics no_drain_netlist false_flop_paths
CLOCK_FAULTS := tight_clock_slew tight_port_window no_top_parasitics tight_pin_spread tight_axi_match

# Leave out the parasitics of one slice
FAULT_no_slice_parasitics_MODE := func
FAULT_no_slice_parasitics_CORNER := slow
FAULT_no_slice_parasitics = TIMING_CRPR=0 TIMING_PARASITICS="$(strip $(filter-out u_slice2=%,$(call timing_parasitics,slow)))"
FAULT_no_slice_parasitics_SEEN := ^FAIL: func_slow: [0-9]+ loaded nets have no parasitics

# Name a drain netlist that is not there
FAULT_no_drain_netlist_MODE := func
FAULT_no_drain_netlist_CORNER := slow
FAULT_no_drain_netlist = TIMING_NETLISTS="$(foreach level,$(filter-out iod_drain,$(timing_levels)),$(call timing_netlist,$(level))) $(CURDIR)/tests/cases/absent/iod_drain.v"
FAULT_no_drain_netlist_SEEN := ^FAIL: .*tests/cases/absent/iod_drain.v is missing

# Declare every path between edge-triggered registers false, which leaves
# the flip-flop setup column nothing to time. Without the reconvergence
# credit the case takes 3 minutes rather than 28, and a lockup latch's hold
# fails beside it.
FAULT_false_flop_paths_MODE := func
FAULT_false_flop_paths_CORNER := slow
FAULT_false_flop_paths_SDC = $(TIMING_HOME)/faults/false_flop_paths/func.sdc
FAULT_false_flop_paths = TIMING_CRPR=0 TIMING_SDC=$(FAULT_false_flop_paths_SDC)
FAULT_false_flop_paths_SEEN := ^FAIL: func_slow: no setup path from flip-flop to flip-flop
flat-timing-fault-false_flop_paths: $(FAULT_false_flop_paths_SDC)
$(FAULT_false_flop_paths_SDC): $(TIMING_CONSTRAINTS)/func.sdc
	@mkdir -p $(dir $@)
	{ cat $<; echo 'set_false_path -from [all_registers -edge_triggered -clock_pins] -to [all_registers -edge_triggered -data_pins]'; } > $@.part
	mv $@.part $@

# Hold the clock-pin slew to 10 ps
FAULT_tight_clock_slew_MODE := func
FAULT_tight_clock_slew_CORNER := typical
FAULT_tight_clock_slew = TIMING_CLOCK_SLEW_LIMIT=10
FAULT_tight_clock_slew_SEEN := ^FAIL: func_typical: .* clock-pin slew .* limit 10 ps

# Hold the port registers to 1 ps of the mean
FAULT_tight_port_window_MODE := func
FAULT_tight_port_window_CORNER := typical
FAULT_tight_port_window = TIMING_PORT_WINDOW=1 TIMING_PORT_WINDOW_PERCENT=0
FAULT_tight_port_window_SEEN := ^FAIL: func_typical: .* port registers within 1.0 ps

# Name a top SPEF that is not there
FAULT_no_top_parasitics_MODE := shift
FAULT_no_top_parasitics_CORNER := fast
FAULT_no_top_parasitics = TIMING_PARASITICS="$(CURDIR)/tests/cases/absent/$(TIMING_TOP).spef $(wordlist 2,99,$(call timing_parasitics,fast))"
FAULT_no_top_parasitics_SEEN := ^FAIL: .*tests/cases/absent/$(TIMING_TOP).spef is missing

# Hold the partitions' clock pins to 0.01 ps of each other
FAULT_tight_pin_spread_MODE := func
FAULT_tight_pin_spread_CORNER := slow
FAULT_tight_pin_spread = TIMING_PIN_SPREAD=0.01
FAULT_tight_pin_spread_SEEN := ^FAIL: func_slow: partition clock pins within .* limit 0.01 ps

# Hold the AXI registers to 0.01 ps of their core partners, with no pending row
FAULT_tight_axi_match_MODE := func
FAULT_tight_axi_match_CORNER := slow
FAULT_tight_axi_match = TIMING_SECOND_CLOCK_PORT=axi_clk TIMING_SECOND_CLOCK_MATCH=0.01 TIMING_PENDING=$(CURDIR)/tests/cases/empty_pending
FAULT_tight_axi_match_SEEN := ^FAIL: func_slow: axi_clk registers within .* limit 0.01 ps
