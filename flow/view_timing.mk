# Timing of the top on the partitions' views, and its comparison with flat timing

# Each partition level's views come from its views folder.
# TIMING_VIEWS_iod_slice and the like override one level.
TIMING_VIEWS_iod_slice ?= $(BUILD)/iod_slice/views
TIMING_VIEWS_iod_drain ?= $(BUILD)/iod_drain/views
timing_partition_levels = $(sort $(foreach instance,$(TIMING_INSTANCES),$(word 2,$(subst :, ,$(instance)))))
timing_view_tag = $(if $(filter slow,$(1)),ss,$(if $(filter fast,$(1)),ff,tt))
timing_views = $(foreach level,$(timing_partition_levels),$(TIMING_VIEWS_$(level))/$(level)_$(call timing_view_tag,$(1)).lib)

# Settings of a view session over those of timing_env: the top's netlist
# and parasitics alone, and the views after the cells. $(1) corner
view_env = TIMING_LIBERTY="$(strip $(call timing_liberty,$(1)) $(call timing_views,$(1)))" \
	TIMING_NETLISTS="$(call timing_netlist,$(TIMING_TOP))" \
	TIMING_PARASITICS="$(call timing_spef,$(TIMING_TOP),$(1))" \
	TIMING_INSTANCES="$(TIMING_INSTANCES)"

VIEW_HOME := $(TIMING_HOME)/view
VIEW_SESSIONS := $(FLAT_SESSIONS)

.PHONY: view-timing timing-compare view-timing-faults timing-compare-faults \
	$(addprefix view-timing-,$(VIEW_SESSIONS))

$(addprefix view-timing-,$(VIEW_SESSIONS)): view-timing-%: $(TIMING_SEQUENTIAL)
	@echo "view timing: $* of $(TIMING_TOP)"
	@rm -f $(VIEW_HOME)/$*.groups
	@$(call timing_session,view timing,view_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(VIEW_HOME),$(VIEW_HOME)/$*.log,$(call view_env,$(word 2,$(subst _, ,$*))))

# Run the sessions and check that each wrote its table
view-timing:
	@mkdir -p $(VIEW_HOME)
	@$(MAKE) --no-print-directory -k -j$(TIMING_JOBS) $(addprefix view-timing-,$(VIEW_SESSIONS)); \
	status=$$?; \
	for session in $(VIEW_SESSIONS); do \
	  [ -f $(VIEW_HOME)/$$session.groups ] || { echo "FAIL: $$session: no $(VIEW_HOME)/$$session.groups"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "view timing: PASS"; else echo "view timing: FAIL"; fi; \
	exit $$status

# Flat timing to set beside the views: each partition from its hand-off
# folder, whose extraction its views were written from, and the top from the
# same files as view timing, so that a difference between the two is the
# views' own. Flat timing on the sign-off runs' extraction reads the
# partitions' insides lighter than their views do (flow/timing.mk).
COMPARE_TIMING_HOME := $(TIMING_HOME)/compare
.PHONY: compare-flat-timing
compare-flat-timing:
	@$(MAKE) --no-print-directory flat-timing TIMING_HOME=$(COMPARE_TIMING_HOME) \
	  $(foreach level,$(timing_partition_levels),TIMING_$(level)=$(BUILD)/$(level)/final)

# Join the view and flat tables of every session. Rows that differ by more
# than the tolerance are marked, and fail the target with COMPARE_STRICT=1.
COMPARE_TOLERANCE ?= 5
COMPARE_STRICT ?= 0
COMPARE_VIEW_HOME ?= $(VIEW_HOME)
COMPARE_FLAT_HOME ?= $(COMPARE_TIMING_HOME)/flat
COMPARE_REPORT ?= $(TIMING_HOME)/compare.txt
compare_command = python3 $(TIMING_SCRIPTS)/compare_timing.py --view $(1) --flat $(2) \
	--tolerance $(3) $(if $(filter 1,$(4)),--strict) --report $(5) $(6)

timing-compare:
	@mkdir -p $(dir $(COMPARE_REPORT))
	@$(call compare_command,$(COMPARE_VIEW_HOME),$(COMPARE_FLAT_HOME),$(COMPARE_TOLERANCE),$(COMPARE_STRICT),$(COMPARE_REPORT),$(FLAT_SESSIONS))

# Show that each check fails on the bad inputs of tests/cases/compare_faults.mk
-include tests/cases/compare_faults.mk

.PHONY: $(addprefix view-timing-fault-,$(VIEW_FAULTS)) $(addprefix timing-compare-fault-,$(COMPARE_FAULTS))
$(addprefix view-timing-fault-,$(VIEW_FAULTS)): view-timing-fault-%: $(TIMING_SEQUENTIAL)
	@$(call timing_fault_case,view timing,view_timing.tcl,$*,$(FAULT_$*_MODE),$(FAULT_$*_CORNER))

# Run one comparison, which must fail with its FAIL line
$(addprefix timing-compare-fault-,$(COMPARE_FAULTS)): timing-compare-fault-%:
	@mkdir -p $(TIMING_HOME)/faults
	@echo "timing compare: fault $*"
	@$(call compare_command,$(FAULT_$*_VIEW),$(FAULT_$*_FLAT),$(COMPARE_FAULT_TOLERANCE),$(FAULT_$*_STRICT),$(TIMING_HOME)/faults/$*.txt,$(FAULT_$*_SESSIONS)) \
	  > $(TIMING_HOME)/faults/$*.log 2>&1 && { echo "timing compare: fault $* passed the check"; exit 1; }; \
	grep -E -m3 '$(FAULT_$*_SEEN)' $(TIMING_HOME)/faults/$*.log \
	  || { echo "timing compare: fault $* failed without '$(FAULT_$*_SEEN)'"; exit 1; }

view-timing-faults:
	@mkdir -p $(TIMING_HOME)/faults
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) $(addprefix view-timing-fault-,$(VIEW_FAULTS))
	@echo "view timing: every fault was seen"

# The tolerance miss must pass, and be marked, without COMPARE_STRICT=1
timing-compare-faults: $(addprefix timing-compare-fault-,$(COMPARE_FAULTS))
	@echo "timing compare: tolerance_miss without COMPARE_STRICT"
	@$(call compare_command,$(FAULT_tolerance_miss_VIEW),$(FAULT_tolerance_miss_FLAT),$(COMPARE_FAULT_TOLERANCE),0,$(TIMING_HOME)/faults/tolerance_report.txt,$(FAULT_tolerance_miss_SESSIONS)) \
	  > $(TIMING_HOME)/faults/tolerance_report.log 2>&1 \
	  || { echo "timing compare: tolerance_miss failed without COMPARE_STRICT"; exit 1; }
	@grep -E ' beyond$$' $(TIMING_HOME)/faults/tolerance_report.log \
	  || { echo "timing compare: tolerance_miss is not marked"; exit 1; }
	@echo "timing compare: every fault was seen"
