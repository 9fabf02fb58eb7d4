# Tool commands and their targets

SYNTHESIS ?= gatesyn
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
SYNTH_THREADS ?= 4

# Resolve the build link, because equivalence refuses paths through a link
BUILD_REAL := $(shell realpath -m $(BUILD))
SIGNOFF_HELPERS := /opt/signoff

# Read each level's sources from its design file, so that synthesis and sign-off agree
DESIGN_iod_slice ?= designs/iod_slice.json
DESIGN_iod_drain ?= designs/iod_drain.json
DESIGN_iod_top ?= designs/iod_top.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_iod_slice := $(call design_files,$(DESIGN_iod_slice))
RTL_iod_drain := $(call design_files,$(DESIGN_iod_drain))
RTL_iod_top := $(call design_files,$(DESIGN_iod_top))

# The partitions are black boxes at the top until their views exist
BLACKBOX_iod_top := iod_slice iod_drain
RESETS_iod_slice := core_rst_n
RESETS_iod_drain := core_rst_n
RESETS_iod_top := core_rst_n axi_rst_n

.PHONY: synth $(addprefix synth-,$(LEVELS)) $(addprefix equivalence-,iod_slice) tools-force
synth: $(addprefix synth-,$(LEVELS))

# Rewrite a level's input digest only when an input's content changes, so that a
# rerun after a touch or a fresh checkout leaves the netlist as it is.
define synth_level
SYNTH_OUT_$(1) := $(BUILD_REAL)/$(1)/synth

$$(SYNTH_OUT_$(1))/inputs.sha256: tools-force
	@mkdir -p $$(@D)
	@{ $(SYNTHESIS) --version; echo "$$(RTL_$(1)) | $$(BLACKBOX_$(1)) | $$(RESETS_$(1))"; \
	   sha256sum $$(RTL_$(1)) constraints/$(1)/func.sdc tools/synth.tcl; } > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@

$$(SYNTH_OUT_$(1))/$(1).v: $$(SYNTH_OUT_$(1))/inputs.sha256
	@echo "synthesis: $(1)"
	@printf '%s\n' $$(RTL_$(1)) > $$(SYNTH_OUT_$(1))/files.f
	rm -rf $$(SYNTH_OUT_$(1))/stages
	$(SYNTHESIS) tools/synth.tcl -level $(1) -files $$(SYNTH_OUT_$(1))/files.f \
	    -sdc constraints/$(1)/func.sdc -sdc_dir $(SIGNOFF_HELPERS) -out $$(SYNTH_OUT_$(1)) \
	    -blackbox "$$(BLACKBOX_$(1))" -resets "$$(RESETS_$(1))" -threads $(SYNTH_THREADS) \
	    > $$(SYNTH_OUT_$(1))/synth.log 2>&1 || { tail -20 $$(SYNTH_OUT_$(1))/synth.log; exit 1; }
	@grep -E '^(synthesis|Note: \[FLOW-04[0-2]\]|worst slack)' $$(SYNTH_OUT_$(1))/synth.log

synth-$(1): $$(SYNTH_OUT_$(1))/$(1).v
	@echo "synthesis: $(1) netlist $$<"
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

tools-force:

# Release 1.1's top, the start of the ECO, from the RTL that flow/eco.mk restores
SYNTH_OUT_iod_top_start := $(BUILD_REAL)/iod_top/start/synth
$(SYNTH_OUT_iod_top_start)/iod_top.v: $(ECO_START_SOURCES)/sources.sha256 tools/synth.tcl constraints/iod_top/func.sdc
	@echo "synthesis: iod_top as released in 1.1"
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(ECO_START_SOURCES)/,$(RTL_iod_top)) > $(@D)/files.f
	rm -rf $(@D)/stages
	$(SYNTHESIS) tools/synth.tcl -level iod_top -files $(@D)/files.f \
	    -sdc constraints/iod_top/func.sdc -sdc_dir $(SIGNOFF_HELPERS) -out $(@D) \
	    -blackbox "$(BLACKBOX_iod_top)" -resets "$(RESETS_iod_top)" -threads $(SYNTH_THREADS) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(synthesis|Note: \[FLOW-04[0-2]\]|worst slack)' $(@D)/synth.log

.PHONY: synth-iod_top-start
synth-iod_top-start: $(SYNTH_OUT_iod_top_start)/iod_top.v

# Equivalence of the slice netlist with its RTL. Point EQUIVALENCE_NETLIST at the
# placed, scan-stitched netlist to prove the layout's copy.
EQUIVALENCE_NETLIST ?= $(SYNTH_OUT_iod_slice)/iod_slice.v
EQUIVALENCE_STAGES ?= $(SYNTH_OUT_iod_slice)/stages
EQUIVALENCE_DIR := $(BUILD_REAL)/iod_slice/eqcheck
EQUIVALENCE_LIBRARIES := $(shell sed -n 's/^ *- *\(\/.*\.lib.*\)$$/\1/p' tools/eqcheck/iod_slice.yaml)

equivalence-iod_slice: $(EQUIVALENCE_NETLIST)
	@echo "equivalence: iod_slice against $(EQUIVALENCE_NETLIST)"
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(SYNTHESIS) ref --top iod_slice $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/inputs/reference.findings -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_iod_slice)
	tclsh tools/eqcheck/remove_ports.tcl $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v iod_slice scan_out
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/inputs/stages
	cp tools/eqcheck/iod_slice.yaml $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml
	@echo "equivalence: iod_slice passed"
