# Layout flow: floorplan, placement, clock tree, routing, fill and GDS

-include tools/layout.mk

FLOW_LEVELS := iod_slice iod_drain iod_top
FLOW_PARTITIONS := iod_slice iod_drain
FLOW_THREADS ?= 4
PROJECT_ROOT := $(CURDIR)
PICTURE_EXE ?= $(shell command -v openroad)

# Name the netlists as synthesis writes them, through the build link
FLOW_SYNTH_HOME := $(shell realpath -m $(BUILD))

# The platform replaces DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin of its polarity. Clock gates may be resized: the
# RTL's ICGx1 drove its registers with a 209 ps slew.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# Scripts of each stage; a change starts the level over from that stage
PDN_PARTITION_SCRIPTS := flow/scripts/pdn_partition.tcl flow/scripts/pdn_pins.tcl \
	flow/scripts/partition_straps.tcl
iod_slice_floorplan_scripts := flow/scripts/floorplan_slice.tcl $(PDN_PARTITION_SCRIPTS)
iod_drain_floorplan_scripts := flow/scripts/floorplan_drain.tcl flow/scripts/pdn_drain.tcl $(PDN_PARTITION_SCRIPTS)
iod_top_floorplan_scripts := flow/scripts/floorplan_top.tcl flow/scripts/pdn_top.tcl \
	flow/scripts/partition_straps.tcl flow/scripts/set_rc_top.tcl
FLOORPLAN_SCRIPTS := flow/scripts/floorplan_common.tcl flow/scripts/scan_swap.tcl
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl
CTS_SCRIPTS := flow/scripts/cts_prepare.tcl flow/scripts/cts_finish.tcl tools/layout.mk
iod_top_cts_scripts := flow/scripts/cts_prepare_top.tcl flow/scripts/cts_finish_top.tcl \
	flow/scripts/clock_trunk.tcl flow/scripts/clock_trunk_taps.tcl flow/scripts/clock_trunk_axi.tcl \
	flow/scripts/clock_trunk_axi_size.tcl \
	flow/scripts/scan_enable_tree.tcl
ROUTE_SCRIPTS := $(wildcard tools/hooks/*.tcl) tools/layout.mk
iod_top_route_scripts := flow/scripts/grt_repeaters.tcl flow/scripts/hold_trim.tcl flow/scripts/clock_trim.tcl \
	flow/scripts/routed_trim_top.tcl

# A stage's inputs as one stamp, written again only when their content
# changes, so that a new checkout, which only dates the files, redoes nothing
.PHONY: FLOW_FORCE
define flow_stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FLOW_FORCE,$^) > $@.new
@cmp -s $@.new $@ && rm -f $@.new || { mv -f $@.new $@; echo "flow: inputs of $(notdir $@) changed"; }
endef

# FLOW_WORK_<level> puts a level's layout into a folder of its own, for a trial
flow_home = $(or $(FLOW_WORK_$(1)),$(PROJECT_ROOT)/$(BUILD)/$(1)/layout)

flow_results = $(call flow_home,$(1))/results/asap7/$(1)/base

# Call the flow for one level, one stage at a time, never remaking synthesis
flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(call flow_home,$(1)) \
	PROJECT_ROOT=$(PROJECT_ROOT) BUILD=$(BUILD) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(call flow_results,$(1))/1_2_yosys.v \
	-o $(call flow_results,$(1))/1_2_yosys.sdc

# The top is placed with the partitions' abstracts and timing views
iod_top_views := $(foreach level,$(FLOW_PARTITIONS),\
	$(BUILD)/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level)_ss.lib)

# The top's GDS takes in the partitions' own
iod_top_gds_inputs := $(foreach level,$(FLOW_PARTITIONS),$(BUILD)/$(level)/final/$(level).def)

.PHONY: floorplan place check-floorplan check-floorplan-faults ci-place-iod_slice ci-place-faults path-classes

# The stage and the number of endpoints that make path-classes reads
PATHS_STAGE ?= 3_place
PATHS_COUNT ?= 20000
path-classes: $(addprefix path-classes-,$(FLOW_LEVELS))
floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(FLOW_LEVELS))

define flow_level

$(1)_netlist ?= $(FLOW_SYNTH_HOME)/$(1)/synth/$(1).v
$(1)_constraints ?= constraints/$(1)/func.sdc
$(1)_results := $(call flow_results,$(1))
$(1)_layout := $(BUILD)/$(1)/layout
$(1)_views_home := $(BUILD)/$(1)/views

# Draw a partition as JPEG, because a PNG of its standard cells is over 200 KB
$(1)_picture_type := $(if $(filter $(1),$(FLOW_PARTITIONS)),jpg,png)

# Take in a new netlist or constraint set and start the level over
$$($(1)_results)/netlist.inputs: FLOW_FORCE $$($(1)_netlist) $$($(1)_constraints)
	$$(flow_stamp)

$$($(1)_results)/1_2_yosys.v: $$($(1)_results)/netlist.inputs
	@echo "flow: new netlist or constraints for $(1)"
	mkdir -p $$(dir $$@)
	cp $$($(1)_netlist) $$@
	cp $$($(1)_constraints) $$(dir $$@)1_2_yosys.sdc
	rm -f $$(dir $$@)1_synth.odb

# Each stage starts again when its scripts or settings change in content
$$($(1)_results)/floorplan.inputs: FLOW_FORCE flow/$(1)/config.mk \
		$(FLOORPLAN_SCRIPTS) $$($(1)_floorplan_scripts) $$($(1)_views)
	$$(flow_stamp)
$$($(1)_results)/place.inputs: FLOW_FORCE $(PLACE_SCRIPTS)
	$$(flow_stamp)
$$($(1)_results)/cts.inputs: FLOW_FORCE $(CTS_SCRIPTS) $$($(1)_cts_scripts)
	$$(flow_stamp)
$$($(1)_results)/route.inputs: FLOW_FORCE $(ROUTE_SCRIPTS) $$($(1)_route_scripts)
	$$(flow_stamp)
$$($(1)_results)/finish.inputs: FLOW_FORCE $$($(1)_gds_inputs)
	$$(flow_stamp)

$$($(1)_results)/2_floorplan.odb: $$($(1)_results)/1_2_yosys.v $$($(1)_results)/floorplan.inputs
	@echo "flow: floorplan of $(1)"
	$(call flow_make,$(1)) clean_floorplan clean_place
	$(call flow_make,$(1)) floorplan

$$($(1)_results)/3_place.odb: $$($(1)_results)/2_floorplan.odb $$($(1)_results)/place.inputs
	@echo "flow: placement of $(1)"
	$(call flow_make,$(1)) clean_place
	$(call flow_make,$(1)) place

$$($(1)_results)/4_cts.odb: $$($(1)_results)/3_place.odb $$($(1)_results)/cts.inputs
	@echo "flow: clock tree of $(1)"
	$(call flow_make,$(1)) clean_cts clean_route clean_finish
	$(call flow_make,$(1)) cts

$$($(1)_results)/5_route.odb: $$($(1)_results)/4_cts.odb $$($(1)_results)/route.inputs
	@echo "flow: routing of $(1)"
	$(call flow_make,$(1)) clean_route clean_finish
	$(call flow_make,$(1)) route

$$($(1)_results)/6_final.odb: $$($(1)_results)/5_route.odb $$($(1)_results)/finish.inputs
	@echo "flow: fill, parasitics and GDS of $(1)"
	$(call flow_make,$(1)) clean_finish
	$(call flow_make,$(1)) finish

# Hand-off files of the routed level: GDS, DEF, netlist, SDC of each mode,
# and SPEF for each corner. The kit has one set of extraction rules, so the
# three SPEF files hold the same extraction under each corner's name.
$(1)_final ?= $(BUILD)/$(1)/final
$$($(1)_final)/$(1).def: $$($(1)_results)/6_final.odb
	mkdir -p $$(dir $$@)
	for kind in def gds v spef; do cp $$($(1)_results)/6_final.$$$$kind $$($(1)_final)/$(1).$$$$kind; done
	for corner in ss tt ff; do cp $$($(1)_results)/6_final.spef $$($(1)_final)/$(1)_$$$$corner.spef; done
	cp constraints/$(1)/func.sdc constraints/$(1)/shift.sdc $$($(1)_final)/

# Write the placed level, its report and its picture
$$($(1)_layout)/$(1).def: $$($(1)_results)/3_place.odb flow/scripts/write_placed.tcl \
		flow/scripts/placed_figures.tcl
	$(call flow_make,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_placed.tcl \
		PLACED_HOME=$(PROJECT_ROOT)/$$($(1)_layout) RUN_LOG_NAME_STEM=write_placed
	$(MAKE) --no-print-directory picture-$(1)

# Write a routed partition's abstract and its timing views, one corner a session
$$($(1)_results)/views.inputs: FLOW_FORCE flow/scripts/write_abstract.tcl
	$$(flow_stamp)

$$($(1)_views_home)/$(1).lef $$($(1)_views_home)/$(1)_ss.lib &: $$($(1)_results)/6_final.odb \
		$$($(1)_results)/views.inputs
	$$(foreach corner,ss tt ff,$(call flow_make,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_abstract.tcl \
		VIEW_HOME=$(PROJECT_ROOT)/$$($(1)_views_home) VIEW_CORNER=$$(corner) RUN_LOG_NAME_STEM=view_$$(corner) &&) true

.PHONY: path-classes-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) check-floorplan-$(1) picture-$(1) picture-routed-$(1) abstract-$(1)
floorplan-$(1): $$($(1)_results)/2_floorplan.odb
cts-$(1): $$($(1)_results)/4_cts.odb
route-$(1): $$($(1)_results)/5_route.odb
final-$(1): $$($(1)_final)/$(1).def
place-$(1): $$($(1)_layout)/$(1).def
abstract-$(1): $$($(1)_views_home)/$(1).lef

picture-$(1):
	QT_QPA_PLATFORM=offscreen $(call flow_make,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/picture.tcl \
		DEF_FILE=$(PROJECT_ROOT)/$$($(1)_layout)/$(1).def \
		PICTURE_FILE=$(PROJECT_ROOT)/doc/images/$(1)_placed.$$($(1)_picture_type) RUN_LOG_NAME_STEM=picture

# Draw the routed level as JPEG, from its final DEF
picture-routed-$(1): $$($(1)_final)/$(1).def
	QT_QPA_PLATFORM=offscreen $(call flow_make,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/picture.tcl \
		DEF_FILE=$(PROJECT_ROOT)/$$($(1)_final)/$(1).def \
		PICTURE_FILE=$(PROJECT_ROOT)/doc/images/$(1)_routed.jpg RUN_LOG_NAME_STEM=picture_routed

check-floorplan-$(1):
	$(call flow_make,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_floorplan.tcl \
		CHECK_DEF=$(PROJECT_ROOT)/$$($(1)_layout)/$(1).def RUN_LOG_NAME_STEM=check_floorplan

# Sort the worst setup paths of a stage's database into classes
path-classes-$(1):
	mkdir -p $(BUILD)/$(1)/paths
	$(call flow_make,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/worst_paths.tcl \
		PATHS_STAGE=$(PATHS_STAGE) PATHS_COUNT=$(PATHS_COUNT) RUN_LOG_NAME_STEM=worst_paths \
		PATHS_REPORT=$(PROJECT_ROOT)/$(BUILD)/$(1)/paths/$(PATHS_STAGE).rpt
	python3 flow/scripts/path_classes.py $(BUILD)/$(1)/paths/$(PATHS_STAGE).rpt --level $(1) \
		--output $(BUILD)/$(1)/paths/$(PATHS_STAGE)_classes.txt

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The slice as CI places it, through global placement
CI_PLACED := $(BUILD)/iod_slice/layout/iod_slice_global_place.def
$(CI_PLACED):
	$(MAKE) --no-print-directory ci-place-iod_slice

# Show that the floorplan check fails on a slice with known faults, and on
# settings that route the slice up to M7
check-floorplan-faults: $(CI_PLACED)
	@echo "check: faults of tests/cases/floorplan_faults.tcl"
	$(call flow_make,iod_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/floorplan_faults.tcl \
		CHECK_DEF=$(PROJECT_ROOT)/$(CI_PLACED) \
		FAULT_DEF=$(PROJECT_ROOT)/$(BUILD)/iod_slice/layout/iod_slice_faults.def RUN_LOG_NAME_STEM=faults
	! $(call flow_make,iod_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_floorplan.tcl \
		CHECK_DEF=$(PROJECT_ROOT)/$(BUILD)/iod_slice/layout/iod_slice_faults.def \
		MAX_ROUTING_LAYER=M7 RUN_LOG_NAME_STEM=check_faults > $(BUILD)/iod_slice/layout/check_faults.txt
	@for item in layers:setting pins:descriptor_in_ memory:.*count.*facing scan:chain3 scan:coverage; do \
		grep -q "check: $$item.*FAIL" $(BUILD)/iod_slice/layout/check_faults.txt \
			|| { echo "check: the fault at $$item went unseen"; exit 1; }; \
		grep "check: $$item.*FAIL" $(BUILD)/iod_slice/layout/check_faults.txt; \
	done
	@echo "check: every fault was seen"

# Through global placement, with the checks that CI holds the slice to
ci-place-iod_slice: $(iod_slice_results)/1_2_yosys.v
	$(call flow_make,iod_slice) 3_3_place_gp
	$(call flow_make,iod_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/ci_place.tcl \
		PLACED_HOME=$(PROJECT_ROOT)/$(BUILD)/iod_slice/layout RUN_LOG_NAME_STEM=ci_place
	$(call flow_make,iod_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_floorplan.tcl \
		CHECK_DEF=$(PROJECT_ROOT)/$(BUILD)/iod_slice/layout/iod_slice_global_place.def \
		RUN_LOG_NAME_STEM=check_floorplan_ci

# Show that the CI checks fail on constraints with known faults
ci-place-faults: $(CI_PLACED)
	@echo "ci: faults of tests/cases/slice_unconstrained.sdc"
	mkdir -p $(BUILD)/iod_slice/layout/faults
	! $(call flow_make,iod_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/ci_place.tcl \
		SDC_FILE=$(PROJECT_ROOT)/tests/cases/slice_unconstrained.sdc \
		PLACED_HOME=$(PROJECT_ROOT)/$(BUILD)/iod_slice/layout/faults RUN_LOG_NAME_STEM=ci_faults \
		> $(BUILD)/iod_slice/layout/ci_faults.txt
	@for item in "constraints that match nothing" "unconstrained endpoints"; do \
		grep -q "ci: FAIL $$item" $(BUILD)/iod_slice/layout/ci_faults.txt \
			|| { echo "ci: the fault '$$item' went unseen"; exit 1; }; \
		grep "ci: FAIL $$item" $(BUILD)/iod_slice/layout/ci_faults.txt; \
	done
	@echo "ci: every fault was seen"
