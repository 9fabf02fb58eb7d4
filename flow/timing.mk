# Flat timing and clock reports across the levels

TIMING_HOME ?= $(shell realpath -m $(BUILD))/timing
TIMING_JOBS ?= 3
TIMING_TOP ?= iod_top
TIMING_MODES ?= func shift
TIMING_CORNERS ?= slow fast
CLOCK_CORNERS ?= slow typical fast
TIMING_VT ?= RVT LVT SLVT
TIMING_SCRIPTS := $(CURDIR)/flow/scripts

# Each level's files come from its sign-off folder, or with TIMING_FROM=final
# from the layout flow's hand-off folder. TIMING_iod_slice and the like
# override one level.
TIMING_FROM ?= signoff
timing_folder = $(if $(filter final,$(TIMING_FROM)),$(BUILD)/$(1)/final,$(BUILD)/signoff/$(1))
TIMING_iod_top ?= $(call timing_folder,iod_top)
TIMING_iod_slice ?= $(call timing_folder,iod_slice)
TIMING_iod_drain ?= $(call timing_folder,iod_drain)

# The top links every level, with the partitions under these instances
TIMING_INSTANCES ?= u_slice0:iod_slice u_slice1:iod_slice u_slice2:iod_slice u_slice3:iod_slice u_drain:iod_drain
timing_levels = $(if $(filter iod_top,$(TIMING_TOP)),iod_top iod_slice iod_drain,$(TIMING_TOP))
timing_instances = $(if $(filter iod_top,$(TIMING_TOP)),$(TIMING_INSTANCES))

# A hand-off folder holds LEVEL.v and LEVEL.spef (with a copy under each
# corner's name, one extraction for all), a sign-off folder
# layout/final.v and parasitics/SS.spef, TT.spef and FF.spef
timing_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
timing_netlist = $(firstword $(wildcard $(TIMING_$(1))/$(1).v) $(TIMING_$(1))/layout/final.v)
timing_spef = $(firstword $(wildcard $(TIMING_$(1))/$(1).spef) $(TIMING_$(1))/parasitics/$(call timing_tag,$(2)).spef)
timing_parasitics = $(call timing_spef,$(TIMING_TOP),$(1)) \
	$(foreach instance,$(timing_instances),$(word 1,$(subst :, ,$(instance)))=$(call timing_spef,$(word 2,$(subst :, ,$(instance))),$(1)))

# Take the corner's Liberty as the platform lists it, then the register file
timing_library_set = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))_NLDM_LIB_FILES
timing_platform_liberty = $(shell printf 'print: ; @echo $$(%s)\n' $(call timing_library_set,$(1)) | \
	MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/platforms/asap7/config.mk -f - \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ASAP7_USE_VT="$(TIMING_VT)" print)
timing_liberty = $(foreach library,$(call timing_platform_liberty,$(1)),\
	$(if $(findstring _SEQ_,$(library)),$(TIMING_LIBERTY_HOME)/$(notdir $(library)),$(library))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Copy the sequential libraries without the condition ENA + !ENA*SE on the
# clock gate's CLK to GCLK arcs. With scan_en held at 1 the timer takes that
# arc, which has no rising edge, in place of the default one, so the rising
# clock edge stops at every clock gate in the shift mode.
TIMING_LIBERTY_HOME := $(TIMING_HOME)/liberty
TIMING_SEQUENTIAL := $(foreach vt,$(TIMING_VT),$(foreach corner,SS TT FF,\
	$(TIMING_LIBERTY_HOME)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(TIMING_LIBERTY_HOME)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.$$$$.part && mv $@.$$$$.part $@

# Paths reported through each partition. TIMING_CRPR=0 or 1 overrides each
# script's own choice of clock reconvergence credit.
TIMING_PATHS ?= 10
TIMING_CRPR ?=

# The top's constraints, one file a mode
TIMING_CONSTRAINTS ?= constraints/$(TIMING_TOP)

# Environment of one session: $(1) mode, $(2) corner, $(3) output folder
timing_env = TIMING_TOP=$(TIMING_TOP) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_HOME=$(3) \
	TIMING_PATHS=$(TIMING_PATHS) TIMING_CRPR=$(TIMING_CRPR) \
	TIMING_LIBERTY="$(strip $(call timing_liberty,$(2)))" \
	TIMING_NETLISTS="$(foreach level,$(timing_levels),$(call timing_netlist,$(level)))" \
	TIMING_PARASITICS="$(strip $(call timing_parasitics,$(2)))" \
	TIMING_SDC=$(TIMING_CONSTRAINTS)/$(1).sdc

# Run one session with one thread: $(1) tool name, $(2) script, $(3) mode,
# $(4) corner, $(5) output folder, $(6) log, $(7) extra settings. A session
# passes only on its own PASS line, so a crash or time-out is a failure.
timing_session = mkdir -p $(5) && rm -f $(6) && set -o pipefail; \
	env -u LAYOUT_SCAN_EN_FREE $(call timing_env,$(3),$(4),$(5)) $(7) \
	timeout $(TIMING_TIMEOUT) sta -no_splash -threads 1 -exit $(TIMING_SCRIPTS)/$(2) 2>&1 | \
	tee $(6) | grep --line-buffered -E '^($(1): |FAIL)'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && grep -q '^$(1): $(3)_$(4) PASS$$' $(6); then exit 0; fi; \
	grep -q -E '^$(1): $(3)_$(4) (PASS|FAIL)$$' $(6) || \
	  echo "FAIL: $(3)_$(4): the session ended with status $$status and no verdict, see $(6)"; \
	exit 1
TIMING_TIMEOUT ?= 3600

FLAT_HOME := $(TIMING_HOME)/flat
CLOCK_HOME := $(TIMING_HOME)/clock
FLAT_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
CLOCK_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CLOCK_CORNERS),$(mode)_$(corner)))

# The top's AXI clock is held to the core registers that it exchanges data with
CLOCK_SETTINGS ?= $(if $(filter iod_top,$(TIMING_TOP)),TIMING_SECOND_CLOCK_PORT=axi_clk)

.PHONY: flat-timing clock-report flat-timing-faults clock-report-faults \
	$(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix clock-report-,$(CLOCK_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(TIMING_SEQUENTIAL)
	@echo "flat timing: $* of $(TIMING_TOP)"
	@rm -f $(FLAT_HOME)/$*.row $(FLAT_HOME)/$*.rpt
	@$(call timing_session,flat timing,flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_HOME),$(FLAT_HOME)/$*.log)

$(addprefix clock-report-,$(CLOCK_SESSIONS)): clock-report-%: $(TIMING_SEQUENTIAL)
	@echo "clock report: $* of $(TIMING_TOP)"
	@rm -f $(CLOCK_HOME)/clock_$*.row $(CLOCK_HOME)/clock_$*.rpt
	@$(call timing_session,clock report,clock_report.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CLOCK_HOME),$(CLOCK_HOME)/$*.log,$(CLOCK_SETTINGS))

# Measure the partition pins in flat timing as the budgets they would need,
# latest arrivals at SS and earliest at FF, in the functional mode
BUDGET_HOME := $(TIMING_HOME)/budgets
BUDGET_SESSIONS := func_slow func_fast
.PHONY: pin-budgets $(addprefix pin-budgets-,$(BUDGET_SESSIONS))
$(addprefix pin-budgets-,$(BUDGET_SESSIONS)): pin-budgets-%: $(TIMING_SEQUENTIAL)
	@echo "pin budgets: $* of $(TIMING_TOP)"
	@rm -f $(BUDGET_HOME)/budgets_$*.txt
	@$(call timing_session,pin budgets,pin_budgets.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(BUDGET_HOME),$(BUDGET_HOME)/$*.log)

pin-budgets:
	@mkdir -p $(BUDGET_HOME)
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) $(addprefix pin-budgets-,$(BUDGET_SESSIONS))
	@cat $(addprefix $(BUDGET_HOME)/budgets_,$(addsuffix .txt,$(BUDGET_SESSIONS))) | grep -v '^#' | sort -k2,2 -k1,1 | column -t -s "$$(printf '\t')"

# Run the sessions, then gather one row of each into the summary. A missing
# row is shown as such and fails the target.
flat-timing:
	@mkdir -p $(FLAT_HOME)
	@$(MAKE) --no-print-directory -k -j$(TIMING_JOBS) $(addprefix flat-timing-,$(FLAT_SESSIONS)); \
	status=$$?; \
	{ printf 'mode\tcorner\tsetup\tflip-flop setup\thold\tcrossing setup\tstart\tend\tcrossing hold\tstart\tend\tverdict\n'; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -f $(FLAT_HOME)/$$session.row ]; then cat $(FLAT_HOME)/$$session.row; \
	    else printf '%s\t%s\t-\t-\t-\t-\t-\t-\t-\t-\t-\tFAIL (no result)\n' $${session%_*} $${session#*_}; fi; \
	  done; } | column -t -s "$$(printf '\t')" > $(FLAT_HOME)/summary.txt; \
	cat $(FLAT_HOME)/summary.txt; \
	if grep -q 'FAIL (no result)$$' $(FLAT_HOME)/summary.txt; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; fi; \
	exit $$status

clock-report:
	@mkdir -p $(CLOCK_HOME)
	@$(MAKE) --no-print-directory -k -j$(TIMING_JOBS) $(addprefix clock-report-,$(CLOCK_SESSIONS)); \
	status=$$?; \
	{ printf 'mode\tcorner\tclock\tmean\tskew\tport offset\tgroup\twindow\tclock slew\tlevel\tverdict\n'; \
	  for session in $(CLOCK_SESSIONS); do \
	    if [ -f $(CLOCK_HOME)/clock_$$session.row ]; then cat $(CLOCK_HOME)/clock_$$session.row; \
	    else printf '%s\t%s\t-\t-\t-\t-\t-\t-\t-\t-\tFAIL (no result)\n' $${session%_*} $${session#*_}; fi; \
	  done; } | column -t -s "$$(printf '\t')" > $(CLOCK_HOME)/summary.txt; \
	cat $(CLOCK_HOME)/summary.txt; \
	if grep -q 'FAIL (no result)$$' $(CLOCK_HOME)/summary.txt; then status=1; fi; \
	if [ $$status -ne 0 ]; then echo "clock report: FAIL"; \
	elif grep -q 'OPEN' $(CLOCK_HOME)/summary.txt; then echo "clock report: OPEN, misses on signoff/pending"; \
	else echo "clock report: PASS"; fi; \
	exit $$status

# Show that each check fails on the bad inputs of tests/cases/timing_faults.mk
-include tests/cases/timing_faults.mk

# Run one fault case, which must end in failure with its FAIL line:
# $(1) tool name, $(2) script, $(3) case, $(4) mode, $(5) corner
timing_fault_case = echo "$(1): fault $(3)"; \
	( $(call timing_session,$(1),$(2),$(4),$(5),$(TIMING_HOME)/faults/$(3),$(TIMING_HOME)/faults/$(3).log,$(FAULT_$(3))) ) \
	  > /dev/null && { echo "$(1): fault $(3) passed the check"; exit 1; }; \
	grep -E -m3 '$(FAULT_$(3)_SEEN)' $(TIMING_HOME)/faults/$(3).log \
	  || { echo "$(1): fault $(3) failed without '$(FAULT_$(3)_SEEN)'"; exit 1; }

.PHONY: $(addprefix flat-timing-fault-,$(FLAT_FAULTS)) $(addprefix clock-report-fault-,$(CLOCK_FAULTS))
$(addprefix flat-timing-fault-,$(FLAT_FAULTS)): flat-timing-fault-%: $(TIMING_SEQUENTIAL)
	@$(call timing_fault_case,flat timing,flat_timing.tcl,$*,$(FAULT_$*_MODE),$(FAULT_$*_CORNER))

$(addprefix clock-report-fault-,$(CLOCK_FAULTS)): clock-report-fault-%: $(TIMING_SEQUENTIAL)
	@$(call timing_fault_case,clock report,clock_report.tcl,$*,$(FAULT_$*_MODE),$(FAULT_$*_CORNER))

flat-timing-faults:
	@mkdir -p $(TIMING_HOME)/faults
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) $(addprefix flat-timing-fault-,$(FLAT_FAULTS))
	@echo "flat timing: every fault was seen"

clock-report-faults:
	@mkdir -p $(TIMING_HOME)/faults
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) $(addprefix clock-report-fault-,$(CLOCK_FAULTS))
	@echo "clock report: every fault was seen"

# Timing of the top on the partitions' views
-include flow/view_timing.mk

# Hold buffers of each level by path class, at the fast corner
HOLD_HOME := $(TIMING_HOME)/hold
HOLD_JOBS ?= 2
HOLD_LEVELS ?= iod_slice iod_drain iod_top
HOLD_MODES ?= func shift
HOLD_SESSIONS := $(foreach level,$(HOLD_LEVELS),$(addprefix $(level)_,$(HOLD_MODES)))

# The top's layout repairs hold into the AXI registers 10 ps further
# (LAYOUT_AXI_HOLD_EXTRA), so a chain there is short against 18 ps
HOLD_SETTINGS_iod_top := HOLD_CLOCK_MARGINS='axi_clk 18'
$(foreach level,$(HOLD_LEVELS),$(eval hold-classes-$(level)_%: TIMING_TOP = $(level)))
.PHONY: hold-classes hold-classes-faults hold-classes-iod_top_views_func $(addprefix hold-classes-,$(HOLD_SESSIONS))
$(addprefix hold-classes-,$(HOLD_SESSIONS)): hold-classes-%: $(TIMING_SEQUENTIAL)
	@echo "hold classes: $(lastword $(subst _, ,$*)) mode of $(TIMING_TOP)"
	@rm -f $(HOLD_HOME)/$*_fast.row
	@$(call timing_session,hold classes,hold_classes.tcl,$(lastword $(subst _, ,$*)),fast,$(HOLD_HOME),$(HOLD_HOME)/$*.log,$(HOLD_SETTINGS_$(TIMING_TOP)))

# The top again on the partitions' views, as its layout's repair saw it
hold-classes-iod_top_views_func: $(TIMING_SEQUENTIAL)
	@echo "hold classes: func mode of iod_top on views"
	@rm -f $(HOLD_HOME)/iod_top_views_func_fast.row
	@$(call timing_session,hold classes,hold_classes.tcl,func,fast,$(HOLD_HOME),$(HOLD_HOME)/iod_top_views_func.log,$(call view_env,fast))
HOLD_SESSIONS_ALL = $(HOLD_SESSIONS) $(if $(filter iod_top,$(HOLD_LEVELS)),iod_top_views_func)

hold-classes:
	@mkdir -p $(HOLD_HOME)
	@$(MAKE) --no-print-directory -k -j$(HOLD_JOBS) $(addprefix hold-classes-,$(HOLD_SESSIONS_ALL)); status=$$?; \
	for session in $(HOLD_SESSIONS_ALL); do cat $(HOLD_HOME)/$${session}_fast.row 2>/dev/null || \
	  printf '%s\t-\tFAIL (no result)\n' $$session; done | column -t -s "$$(printf '\t')" > $(HOLD_HOME)/summary.txt; \
	cat $(HOLD_HOME)/summary.txt; \
	if [ $$status -eq 0 ] && ! grep -q FAIL $(HOLD_HOME)/summary.txt; then echo "hold classes: PASS"; \
	else echo "hold classes: FAIL"; exit 1; fi

-include tests/cases/hold_faults.mk
$(addprefix hold-classes-fault-,$(HOLD_FAULTS)): hold-classes-fault-%: $(TIMING_SEQUENTIAL)
	@mkdir -p $(TIMING_HOME)/faults
	@$(call timing_fault_case,hold classes,hold_classes.tcl,$*,$(FAULT_$*_MODE),$(FAULT_$*_CORNER))
hold-classes-faults: $(addprefix hold-classes-fault-,$(HOLD_FAULTS))
	@echo "hold classes: every fault was seen"

# Write the worst flat slack of every partition and pin group, each mode and
# corner, into the run record
FLAT_EXCERPT ?= runs/flat_timing.rst
FLAT_EXCERPT_TITLE ?= Flat timing by partition and pin group
.PHONY: flat-excerpt
flat-excerpt:
	python3 flow/scripts/flat_excerpt.py $(FLAT_HOME) --title "$(FLAT_EXCERPT_TITLE)" > $(FLAT_EXCERPT).part
	mv $(FLAT_EXCERPT).part $(FLAT_EXCERPT)
