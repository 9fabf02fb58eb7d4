# Bad inputs of the flat timing and the clock report

FLAT_FAULTS := no_slice_parasitics no_drain_netlist
CLOCK_FAULTS := tight_clock_slew tight_port_window no_top_parasitics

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
