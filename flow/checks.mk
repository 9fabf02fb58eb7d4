# Checks of the routed levels: SLVT share, top channels and pin order

CHECKS_HOME := $(BUILD)/checks
SLVT_LIMIT ?= 35
SLVT_NETLISTS ?= $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v)
SLVT_LEAKAGE ?= $(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(foreach vt,RVT SLVT,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*.lib.gz)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib)
PIN_ORDER_HOME := views/pin_order

.PHONY: slvt-share pin-order check-floorplan-routed $(addprefix check-floorplan-routed-,$(LEVELS)) \
	gds-blackboxes gds-blackboxes-faults

# Count every level's cells by flavour, partitions included
slvt-share:
	@mkdir -p $(CHECKS_HOME)
	@set -o pipefail; python3 flow/scripts/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_NETLISTS) --leakage $(SLVT_LEAKAGE) \
	    | tee $(CHECKS_HOME)/slvt_share.txt

# List the black boxes of every level's hand-off GDS: the register files
# alone may hold no layout
gds-blackboxes:
	@for level in $(LEVELS); do \
	    $(PYTHON_EXE) flow/scripts/gds_blackboxes.py $(BUILD)/$$level/final/$$level.gds \
	        --output $(BUILD)/$$level/final/$$level.blackboxes || exit 1; \
	done

# Show that the black-box check fails on a stray empty cell and on none
gds-blackboxes-faults:
	@mkdir -p $(CHECKS_HOME)/gds_faults
	@$(PYTHON_EXE) tests/cases/gds/faulty_gds.py $(CHECKS_HOME)/gds_faults
	@for case in stray_empty:"no register file: lost_macro" no_blackbox:"holds no black box"; do \
	    name=$${case%%:*}; seen=$${case#*:}; \
	    $(PYTHON_EXE) flow/scripts/gds_blackboxes.py $(CHECKS_HOME)/gds_faults/$$name.gds \
	        --output $(CHECKS_HOME)/gds_faults/$$name.blackboxes > $(CHECKS_HOME)/gds_faults/$$name.log 2>&1 \
	      && { echo "blackboxes: fault $$name passed the check"; exit 1; }; \
	    grep "$$seen" $(CHECKS_HOME)/gds_faults/$$name.log || { echo "blackboxes: fault $$name failed without '$$seen'"; exit 1; }; \
	done
	@echo "blackboxes: every fault was seen"

# Write the pin order of every level from its routed DEF
pin-order:
	@for level in $(LEVELS); do \
	    python3 flow/scripts/pin_order.py $(BUILD)/$$level/final/$$level.def $(PIN_ORDER_HOME)/$$level.pins || exit 1; \
	done

# Floorplan check on the routed DEF, which at the top adds the channels
# and the committed pin order
check-floorplan-routed: $(addprefix check-floorplan-routed-,$(LEVELS))

$(addprefix check-floorplan-routed-,$(LEVELS)): check-floorplan-routed-%:
	@test -f $(BUILD)/$*/final/$*.def || { echo "check: $(BUILD)/$*/final/$*.def is missing"; exit 1; }
	$(call flow_make,$*) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_floorplan.tcl \
		CHECK_DEF=$(PROJECT_ROOT)/$(BUILD)/$*/final/$*.def RUN_LOG_NAME_STEM=check_floorplan_routed

# Show that each check fails on the bad inputs of tests/cases/routed_faults.mk
-include tests/cases/routed_faults.mk

# Run one fault case, which must end in failure with its line: $(1) check, $(2) case
routed_fault_case = echo "$(1): fault $(2)"; \
	$(FAULT_$(2)) > $(FAULTS_HOME)/$(2).log 2>&1 && { echo "$(1): fault $(2) passed the check"; exit 1; }; \
	grep -E -m3 '$(FAULT_$(2)_SEEN)' $(FAULTS_HOME)/$(2).log \
	  || { echo "$(1): fault $(2) failed without '$(FAULT_$(2)_SEEN)'"; exit 1; }

.PHONY: slvt-share-faults pin-order-faults check-floorplan-routed-faults \
	$(addprefix slvt-share-fault-,$(SLVT_FAULTS)) $(addprefix pin-order-fault-,$(PIN_ORDER_FAULTS))

$(addprefix slvt-share-fault-,$(SLVT_FAULTS)): slvt-share-fault-%:
	@mkdir -p $(FAULTS_HOME)
	@$(call routed_fault_case,slvt,$*)
slvt-share-fault-slvt_half_slice: $(FAULT_slvt_half_slice_INPUT)

$(addprefix pin-order-fault-,$(PIN_ORDER_FAULTS)): pin-order-fault-%:
	@mkdir -p $(FAULTS_HOME)
	@$(call routed_fault_case,pin order,$*)
pin-order-fault-order_swapped: $(FAULT_order_swapped_INPUT)

slvt-share-faults: $(addprefix slvt-share-fault-,$(SLVT_FAULTS))
	@echo "slvt: every fault was seen"

pin-order-faults: $(addprefix pin-order-fault-,$(PIN_ORDER_FAULTS))
	@echo "pin order: every fault was seen"

# Write a faulty copy of the routed top, then check it and look for each item's FAIL:
# $(1) case, $(2) script, $(3) items
top_fault_case = echo "check: faults of $(2)"; \
	$(call flow_make,iod_top) run RUN_SCRIPT=$(PROJECT_ROOT)/$(2) \
	  CHECK_DEF=$(PROJECT_ROOT)/$(BUILD)/iod_top/final/iod_top.def \
	  FAULT_DEF=$(PROJECT_ROOT)/$(FAULTS_HOME)/$(1).def RUN_LOG_NAME_STEM=fault_$(1) > $(FAULTS_HOME)/$(1).log 2>&1 \
	  || { echo "check: $(2) did not write its DEF, see $(FAULTS_HOME)/$(1).log"; exit 1; }; \
	$(call flow_make,iod_top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_floorplan.tcl \
	  CHECK_DEF=$(PROJECT_ROOT)/$(FAULTS_HOME)/$(1).def RUN_LOG_NAME_STEM=check_$(1) > $(FAULTS_HOME)/check_$(1).txt 2>&1 \
	  && { echo "check: the routed top with $(1) passed"; exit 1; }; \
	for item in $(3); do \
	  grep -E -m1 "^check: $$item +FAIL" $(FAULTS_HOME)/check_$(1).txt \
	    || { echo "check: the fault at $$item went unseen"; exit 1; }; \
	done

check-floorplan-routed-faults:
	@mkdir -p $(FAULTS_HOME)
	@$(call top_fault_case,top_faults,tests/cases/top_floorplan_faults.tcl,$(TOP_FAULT_ITEMS))
	@$(call top_fault_case,top_bare,tests/cases/top_without_partitions.tcl,$(TOP_BARE_ITEMS))
	@echo "check: every fault was seen"

# Cells of every routed level by origin, and the buffers that the layout
# flow inserted by the net trees they stand on (runs/top_cells.rst)
CELL_CLASSES_LEFS := $(foreach level,$(FLOW_PARTITIONS),--lef $(BUILD)/$(level)/views/$(level).lef)
.PHONY: cell-classes cell-classes-faults
cell-classes:
	@mkdir -p $(CHECKS_HOME)
	@set -o pipefail; for level in $(LEVELS); do \
	    echo "cell classes: $$level"; \
	    python3 flow/scripts/cell_classes.py $(BUILD)/$$level/final/$$level.def $(CELL_CLASSES_LEFS) \
	        --synthesized $$(grep -c '^ *[A-Za-z0-9_]*ASAP7[A-Za-z0-9_]* ' $(BUILD)/$$level/synth/$$level.v) \
	        | tee $(CHECKS_HOME)/cell_classes_$$level.txt || exit 1; \
	done

# Show that the count stops on a buffer with an open input
cell-classes-faults:
	@mkdir -p $(CHECKS_HOME)
	@if python3 flow/scripts/cell_classes.py tests/cases/cells/buffer_open.def \
	        --lef tests/cases/cells/block.lef > /dev/null 2> $(CHECKS_HOME)/cell_classes_fault.txt; then \
	    echo "cell classes: an open buffer input was not seen"; exit 1; fi
	@grep -q "lacks an input or output net" $(CHECKS_HOME)/cell_classes_fault.txt
	@python3 flow/scripts/cell_classes.py tests/cases/cells/buffer_good.def \
	    --lef tests/cases/cells/block.lef > /dev/null
	@echo "cell classes: the open buffer input was seen, the wired copy passes"

# Compare the hand-off files of this build with another build's by content
# (COMPARE_BUILD): the same DEF, netlist, SPEF, SDC and views, and the same
# GDS records but for the date stamps
COMPARE_BUILD ?=
.PHONY: build-compare build-compare-faults
build-compare:
	@[ -n "$(COMPARE_BUILD)" ] || { echo "build compare: FAIL, give COMPARE_BUILD=<other build folder>"; exit 1; }
	@python3 flow/scripts/build_compare.py $(BUILD) $(COMPARE_BUILD) --levels $(LEVELS) \
	    --partitions $(FLOW_PARTITIONS)

# Show that the comparison passes on new date stamps alone and fails on each
# fault of tests/cases/build_compare
build-compare-faults:
	@rm -rf $(CHECKS_HOME)/build_compare && mkdir -p $(CHECKS_HOME)/build_compare
	@python3 tests/cases/build_compare/make_builds.py $(CHECKS_HOME)/build_compare
	@python3 flow/scripts/build_compare.py $(CHECKS_HOME)/build_compare/reference \
	    $(CHECKS_HOME)/build_compare/restamped --levels blk > $(CHECKS_HOME)/build_compare/restamped.log \
	  || { echo "build compare: new date stamps failed the check"; cat $(CHECKS_HOME)/build_compare/restamped.log; exit 1; }
	@for case in moved_box:"FAIL blk final/blk.gds: differs" def_byte:"FAIL blk final/blk.def: differs" \
	    no_spef:"FAIL blk final/blk.spef: missing" cut_gds:"FAIL blk final/blk.gds: .*record"; do \
	    name=$${case%%:*}; seen=$${case#*:}; \
	    python3 flow/scripts/build_compare.py $(CHECKS_HOME)/build_compare/reference \
	        $(CHECKS_HOME)/build_compare/$$name --levels blk > $(CHECKS_HOME)/build_compare/$$name.log 2>&1 \
	      && { echo "build compare: fault $$name passed the check"; exit 1; }; \
	    grep "$$seen" $(CHECKS_HOME)/build_compare/$$name.log || { echo "build compare: fault $$name failed without '$$seen'"; exit 1; }; \
	done
	@python3 flow/scripts/build_compare.py $(CHECKS_HOME)/build_compare/reference --levels blk \
	    --write-digests $(CHECKS_HOME)/build_compare/reference.digests > /dev/null
	@python3 flow/scripts/build_compare.py $(CHECKS_HOME)/build_compare/restamped --levels blk \
	    --digests $(CHECKS_HOME)/build_compare/reference.digests > $(CHECKS_HOME)/build_compare/digests_restamped.log \
	  || { echo "build compare: new date stamps failed against the digests"; exit 1; }
	@python3 flow/scripts/build_compare.py $(CHECKS_HOME)/build_compare/def_byte --levels blk \
	    --digests $(CHECKS_HOME)/build_compare/reference.digests > $(CHECKS_HOME)/build_compare/digests_def_byte.log 2>&1 \
	  && { echo "build compare: fault def_byte passed against the digests"; exit 1; }; \
	  grep "FAIL blk final/blk.def: differs" $(CHECKS_HOME)/build_compare/digests_def_byte.log
	@echo "build compare: every fault was seen"
