# Bad inputs of the hold buffer classes

HOLD_FAULTS := no_hold_buffer split_hold_line dangling_hold_buffer
hold_fault_netlist = TIMING_TOP=hold_tiny TIMING_NETLISTS=$(CURDIR)/tests/cases/$(1).v \
	TIMING_PARASITICS=$(CURDIR)/tests/cases/hold_tiny.spef TIMING_SDC=$(CURDIR)/tests/cases/hold_tiny.sdc

# A netlist without hold buffers
FAULT_no_hold_buffer_MODE := func
FAULT_no_hold_buffer_CORNER := fast
FAULT_no_hold_buffer = $(call hold_fault_netlist,hold_none)
FAULT_no_hold_buffer_SEEN := ^FAIL: func_fast: no hold buffer found in hold_tiny

# A hold buffer written over two lines, which the count can't read
FAULT_split_hold_line_MODE := func
FAULT_split_hold_line_CORNER := fast
FAULT_split_hold_line = $(call hold_fault_netlist,hold_split)
FAULT_split_hold_line_SEEN := ^FAIL: .*hold_split.v: unparsed hold buffer line

# A hold buffer that reaches no endpoint
FAULT_dangling_hold_buffer_MODE := func
FAULT_dangling_hold_buffer_CORNER := fast
FAULT_dangling_hold_buffer = $(call hold_fault_netlist,hold_dangling)
FAULT_dangling_hold_buffer_SEEN := ^FAIL: func_fast: chain hold1 reaches no endpoint
