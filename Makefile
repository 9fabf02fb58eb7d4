# Bhola-IOD build

SHELL := /bin/bash
BUILD ?= build
LEVELS := iod_slice iod_drain iod_top

# Every level is built from its RTL through the layout flow. The ECO of
# flow/eco.mk starts from a released top, rebuilt here from its own RTL.
ECO_START_HOME := $(BUILD)/iod_top/start
ECO_START_SOURCES := $(shell realpath -m $(ECO_START_HOME))/rtl
HANDOFF_iod_slice := final-iod_slice
HANDOFF_iod_drain := final-iod_drain
HANDOFF_iod_top := final-iod_top

.PHONY: all help
all: help

help:
	@echo "make model      model checking of the protocol and the counter pipelines"
	@echo "make bench      testbench runs on the RTL"
	@echo "make synth      synthesis of every level"
	@echo "make place      floorplan and placement of every level"
	@echo "make check      the project's own checks on the placed levels"
	@echo "make scan-shift scan shift simulation through every chain of every level"
	@echo "make xcheck     four-state check that no control output is unknown after reset"
	@echo "make test       sign-off of the lock, design files and testbench"
	@echo "make early      early sign-off of every level's constraints"
	@echo "make handoff    every level to GDS, with the partitions' abstracts and timing views"
	@echo "make signoff    hand-off, whole sign-off of every level, flat timing and own checks"
	@echo "make release    as make signoff, with the release bars instead of recording figures"

-include tools/tools.mk
-include tools/scan.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/timing.mk
-include flow/checks.mk
-include flow/eco.mk

# Sign-off checks that need only the sources
TEST_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 6

.PHONY: test early $(addprefix early-,$(LEVELS))
test:
	signoff run signoff/iod_top.toml --only $(TEST_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/test-iod_top
	signoff run signoff/iod_slice.toml --only lock,design --out $(BUILD)/signoff/test-iod_slice
	signoff run signoff/iod_drain.toml --only lock,design --out $(BUILD)/signoff/test-iod_drain

# Judge the slice on its placed layout and the others on their netlists
EARLY_iod_slice ?= $(BUILD)/iod_slice/layout/iod_slice_global_place.def
EARLY_iod_drain ?= $(BUILD)/iod_drain/synth/iod_drain.v
EARLY_iod_top ?= $(BUILD)/iod_top/synth/iod_top.v

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%:
	@test -f $(EARLY_$*) || { echo "early: $(EARLY_$*) is missing"; exit 1; }
	signoff run signoff/$*.toml --early $(EARLY_$*) --out $(BUILD)/signoff/early-$*
early-iod_drain: synth-iod_drain
early-iod_top: synth-iod_top

# Prove the slice as CI places it, scan chains stitched, equal to its RTL
.PHONY: ci-equivalence
ci-equivalence:
	$(MAKE) --no-print-directory equivalence-iod_slice \
	    EQUIVALENCE_NETLIST=$(BUILD_REAL)/iod_slice/layout/iod_slice_global_place.v

# The project's own checks on the placed levels
.PHONY: check
check: check-floorplan scan-shift xcheck

# Hand-off views of every level: GDS, DEF, netlist, SPEF and SDC of each,
# and the partitions' LEF and Liberty for each corner
.PHONY: handoff bumps
handoff: $(foreach level,$(LEVELS),$(HANDOFF_$(level))) $(addprefix abstract-,$(FLOW_PARTITIONS))
	$(MAKE) --no-print-directory bumps

# Bump feed points of the top for the IR-drop check, from its M9 straps
bumps: $(HANDOFF_iod_top)
	python3 flow/scripts/bump_sources.py $(BUILD)/iod_top/final/iod_top.def --output signoff/iod_top.bumps.toml

# Whole sign-off of every level, one at a time, partitions first, then flat
# timing across the levels on the sign-off runs' own extraction, then the
# project's own checks on the routed levels. The layout tool's extraction,
# which the hand-off SPEF holds, prices only the nets that can decide timing
# exactly and reads the top 9% heavier than sign-off's, so flat timing waits
# for the sign-off runs' parasitics (about 15 minutes, four sessions at once).
SIGNOFF_RUN_JOBS ?= 4
SIGNOFF_TIMING_JOBS ?= 4
# --record writes the figures of each level to runs/signoff.csv; a release
# run instead compares them with that file and allows nothing open
SIGNOFF_RECORD ?= --record
.PHONY: signoff release $(addprefix signoff-,$(LEVELS))
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--release

signoff:
	$(MAKE) --no-print-directory -j1 handoff
	$(MAKE) --no-print-directory -j1 $(addprefix signoff-,$(LEVELS))
	$(MAKE) --no-print-directory flat-timing TIMING_JOBS=$(SIGNOFF_TIMING_JOBS)
	$(MAKE) --no-print-directory -j1 signoff-checks

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(MAKE) --no-print-directory $(HANDOFF_$*)
	signoff run signoff/$*.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$*

SCAN_ROUTED_iod_slice := $(BUILD)/iod_slice/final/iod_slice.v
SCAN_ROUTED_iod_drain := $(BUILD)/iod_drain/final/iod_drain.v
SCAN_ROUTED_iod_top := $(foreach level,iod_top iod_slice iod_drain,$(BUILD)/$(level)/final/$(level).v)

# Own checks: scan shift and four-state reset on the routed netlists, the
# clock report across the hierarchy, the SLVT share of every level, the
# floorplan check of each routed DEF with the top's channels and pin order,
# and the black boxes of each GDS
.PHONY: signoff-checks
signoff-checks:
	$(MAKE) --no-print-directory scan-shift $(foreach level,$(LEVELS),SCAN_NETLISTS_$(level)='$(SCAN_ROUTED_$(level))')
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(BUILD)/iod_top/final/iod_top.v
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory slvt-share check-floorplan-routed gds-blackboxes
