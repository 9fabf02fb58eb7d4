# Bad inputs of the view timing and the timing comparison

VIEW_FAULTS := absent_instance extra_port
COMPARE_FAULTS := missing_table unparsed_row tolerance_miss
COMPARE_FAULT_TOLERANCE := 5

# Name a partition instance that the top does not have
FAULT_absent_instance_MODE := func
FAULT_absent_instance_CORNER := fast
FAULT_absent_instance = $(call view_env,fast) TIMING_INSTANCES="$(TIMING_INSTANCES) u_slice4:iod_slice"
FAULT_absent_instance_SEEN := ^FAIL: u_slice4 is not in $(TIMING_TOP)

# Give the slice's view a port that no pin group takes
FAULT_extra_port_MODE := func
FAULT_extra_port_CORNER := fast
FAULT_extra_port_VIEW = $(TIMING_HOME)/faults/extra_port_views/iod_slice_ff.lib
FAULT_extra_port = $(call view_env,fast) \
	TIMING_LIBERTY="$(strip $(call timing_liberty,fast) $(filter-out %/iod_slice_ff.lib,$(call timing_views,fast)) $(FAULT_extra_port_VIEW))"
FAULT_extra_port_SEEN := ^FAIL: func_fast: [0-9]+ partition ports are in no pin group, first u_slice0/spare_flag
view-timing-fault-extra_port: $(FAULT_extra_port_VIEW)
$(FAULT_extra_port_VIEW): $(TIMING_VIEWS_iod_slice)/iod_slice_ff.lib
	@mkdir -p $(dir $@)
	sed 's/^\(  cell ("iod_slice") {\)$$/\1\n    pin("spare_flag") {\n      direction : output;\n    }/' $< > $@.part
	grep -q 'pin("spare_flag")' $@.part && mv $@.part $@

# Compare with a flat table that is not there
FAULT_missing_table_VIEW := tests/cases/compare/view
FAULT_missing_table_FLAT := tests/cases/compare/absent
FAULT_missing_table_SESSIONS := func_slow
FAULT_missing_table_SEEN := ^FAIL: tests/cases/compare/absent/func_slow.groups is missing

# Give a slack with its unit
FAULT_unparsed_row_VIEW := tests/cases/compare/garbled
FAULT_unparsed_row_FLAT := tests/cases/compare/flat
FAULT_unparsed_row_SESSIONS := func_slow
FAULT_unparsed_row_SEEN := ^FAIL: tests/cases/compare/garbled/func_slow.groups line 4 can.t be parsed

# Move one flat slack 8 ps from the view's, which fails only with COMPARE_STRICT=1
FAULT_tolerance_miss_VIEW := tests/cases/compare/view
FAULT_tolerance_miss_FLAT := tests/cases/compare/far
FAULT_tolerance_miss_STRICT := 1
FAULT_tolerance_miss_SESSIONS := func_slow
FAULT_tolerance_miss_SEEN := ^FAIL: func_slow: 1 row beyond 5.0 ps
