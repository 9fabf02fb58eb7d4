# Scan shift and reset checks in the simulator

CHECK_HOME ?= $(BUILD_REAL)/checks
CHECK_TIMEOUT ?= 300
CHECK_THREADS ?= 4
SCAN_HOME := $(CHECK_HOME)/scan

# Combinational cells from the kit, sequential cells with a clock-to-output delay
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(addprefix $(SCAN_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
	$(CURDIR)/tests/scan/sequential_cells.sv $(CURDIR)/rtl/macro/fakeregfile_128x64.sv

# The top is simulated with its partitions' placed netlists
SCAN_PLACED = $(BUILD)/$(1)/layout/$(1)_placed.v
SCAN_NETLISTS_iod_slice := $(call SCAN_PLACED,iod_slice)
SCAN_NETLISTS_iod_drain := $(call SCAN_PLACED,iod_drain)
SCAN_NETLISTS_iod_top := $(foreach level,iod_top iod_slice iod_drain,$(call SCAN_PLACED,$(level)))
SCAN_DEFINES_iod_top := +define+SCAN_AXI_CLOCK

# Trace the chains of one netlist set into a folder, then shift every chain in
# the simulator. Kit cells of other threshold voltages are renamed to the RVT
# cells, whose models alone the kit carries.
define scan_shift_run
echo "scan: $(2) in $(1)"; \
for netlist in $(3); do \
  test -f $$netlist || { echo "scan: $$netlist is missing"; echo "scan: $(2) FAIL"; exit 1; }; \
done; \
rm -rf $(1) && mkdir -p $(1); \
for netlist in $(3); do \
  sed 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' $$netlist > $(1)/$$(basename $$netlist); \
done; \
printf '%s\n' $(SCAN_MODELS) $(addprefix $(1)/,$(notdir $(3))) $(CURDIR)/tests/scan/scan_shift_tb.sv > $(1)/files.f; \
start=$$(date +%s); traced=0; shifted=0; \
tclsh tests/scan/trace_chains.tcl -top $(2) -out $(1) $(addprefix $(1)/,$(notdir $(3))) || traced=$$?; \
(cd $(1) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f files.f --top scan_shift_tb -nospecify \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  +define+SCAN_DUT=$(2) $(4) -I$(1) > simulation.log 2>&1) || shifted=$$?; \
grep '^scan:' $(1)/simulation.log; \
if [ $$shifted -eq 124 ]; then echo "scan: the simulator ran past $(CHECK_TIMEOUT) s"; fi; \
if [ $$shifted -ne 0 ]; then grep -v '^scan:' $(1)/simulation.log | grep -m 10 -i 'error'; fi; \
if ! grep -qx 'scan: 8 passed, 0 failed' $(1)/simulation.log; then shifted=1; fi; \
echo "scan: $(2) took $$(( $$(date +%s) - start )) s"; \
if [ $$traced -eq 0 ] && [ $$shifted -eq 0 ]; then echo "scan: $(2) PASS"; \
else echo "scan: $(2) FAIL"; exit 1; fi
endef

.PHONY: scan-shift scan-shift-faults $(addprefix scan-shift-,$(LEVELS))
scan-shift: $(addprefix scan-shift-,$(LEVELS))

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	@$(call scan_shift_run,$(SCAN_HOME)/$*,$*,$(SCAN_NETLISTS_$*),$(SCAN_DEFINES_$*))

# Show that the check fails on a slice with one chain open and one flop out of shift
SCAN_FAULTS := $(SCAN_HOME)/faults
SCAN_FAULT_NETLIST ?= $(call SCAN_PLACED,iod_slice)
scan-shift-faults:
	@test -f $(SCAN_FAULT_NETLIST) || { echo "scan: $(SCAN_FAULT_NETLIST) is missing"; exit 1; }
	@rm -rf $(SCAN_FAULTS) && mkdir -p $(SCAN_FAULTS)/intact
	sed 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' $(SCAN_FAULT_NETLIST) > $(SCAN_FAULTS)/intact/iod_slice.v
	tclsh tests/scan/trace_chains.tcl -top iod_slice -out $(SCAN_FAULTS)/intact $(SCAN_FAULTS)/intact/iod_slice.v > $(SCAN_FAULTS)/intact/trace.log
	tclsh tests/cases/scan_faults.tcl $(SCAN_FAULTS)/intact/iod_slice.v $(SCAN_FAULTS)/intact/chain_order.txt \
	    $(SCAN_FAULTS)/iod_slice_placed.v
	@! ( $(call scan_shift_run,$(SCAN_FAULTS)/run,iod_slice,$(SCAN_FAULTS)/iod_slice_placed.v,) ) \
	    > $(SCAN_FAULTS)/check.log 2>&1 || { echo "scan: the check passed a faulty slice"; exit 1; }
	@for pattern in 'trace: chain 3 .*FAIL open' 'trace: iod_slice: .* [1-9][0-9]* on no chain' \
	    'scan: chain 3 .*FAIL' 'scan: chain 5 .*FAIL' 'scan: chain 0 .*pass' 'scan: iod_slice FAIL'; do \
	  grep -q "$$pattern" $(SCAN_FAULTS)/check.log || { echo "scan: '$$pattern' not seen"; exit 1; }; \
	  grep "$$pattern" $(SCAN_FAULTS)/check.log; \
	done
	@echo "scan: every fault was seen"

# Reset check of the top, from X, on its RTL and on its synthesized netlist
# with the partitions' RTL. Each runs with the AXI reset on F and on F+1.
XCHECK_HOME := $(CHECK_HOME)/xcheck
XCHECK_NETLIST ?= $(BUILD)/iod_top/synth/iod_top.v
XCHECK_RTL = $(addprefix $(1)/,$(RTL_iod_top) rtl/macro/fakeregfile_128x64.sv) \
	$(SCAN_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_GATES = $(filter-out %.sv,$(SCAN_MODELS)) $(CURDIR)/tests/scan/sequential_cells.sv \
	$(addprefix $(CURDIR)/,rtl/macro/fakeregfile_128x64.sv $(filter-out rtl/top/%,$(RTL_iod_top)))

# Run both phases in a folder from a file list
define xcheck_run
echo "xcheck: $(2) in $(1)"; \
mkdir -p $(1); \
printf '%s\n' $(3) $(CURDIR)/tests/xcheck/xcheck_tb.sv > $(1)/files.f; \
failed=0; \
for phase in 0 1; do \
  status=0; \
  (cd $(1) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f files.f --top xcheck_tb -nospecify \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +axi_phase=$$phase > phase$$phase.log 2>&1) || status=$$?; \
  grep '^xcheck:' $(1)/phase$$phase.log; \
  if [ $$status -eq 124 ]; then echo "xcheck: the simulator ran past $(CHECK_TIMEOUT) s"; fi; \
  if [ $$status -ne 0 ]; then grep -v '^xcheck:' $(1)/phase$$phase.log | grep -m 10 -i 'error'; fi; \
  if [ $$status -ne 0 ] || ! grep -qx 'xcheck: 8 passed, 0 failed' $(1)/phase$$phase.log; then failed=1; fi; \
done; \
if [ $$failed -eq 0 ]; then echo "xcheck: $(2) PASS"; else echo "xcheck: $(2) FAIL"; exit 1; fi
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-faults
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@rm -rf $(XCHECK_HOME)/rtl
	@$(call xcheck_run,$(XCHECK_HOME)/rtl,iod_top RTL,$(call XCHECK_RTL,$(CURDIR)))

xcheck-netlist:
	@test -f $(XCHECK_NETLIST) || { echo "xcheck: $(XCHECK_NETLIST) is missing"; echo "xcheck: iod_top netlist FAIL"; exit 1; }
	@rm -rf $(XCHECK_HOME)/netlist && mkdir -p $(XCHECK_HOME)/netlist
	@sed 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' $(XCHECK_NETLIST) > $(XCHECK_HOME)/netlist/iod_top.v
	@$(call xcheck_run,$(XCHECK_HOME)/netlist,iod_top netlist,$(XCHECK_GATES) $(XCHECK_HOME)/netlist/iod_top.v)

# Show that the check fails on the RTL with one control register left out of reset
XCHECK_FAULTS := $(XCHECK_HOME)/faults
xcheck-faults:
	@rm -rf $(XCHECK_FAULTS) && mkdir -p $(XCHECK_FAULTS)
	cp -r rtl $(XCHECK_FAULTS)/rtl
	patch -d $(XCHECK_FAULTS) -p1 < tests/cases/xcheck_rvalid_reset.patch
	@! ( $(call xcheck_run,$(XCHECK_FAULTS)/run,iod_top RTL without the axi_rvalid reset,$(call XCHECK_RTL,$(XCHECK_FAULTS))) ) \
	    > $(XCHECK_FAULTS)/check.log 2>&1 || { cat $(XCHECK_FAULTS)/check.log; echo "xcheck: the check passed a faulty RTL"; exit 1; }
	@for pattern in 'xcheck: axi_rvalid .*FAIL' 'xcheck: descriptor_in_ready .*pass' 'xcheck: iod_top RTL without the axi_rvalid reset FAIL'; do \
	  grep -q "$$pattern" $(XCHECK_FAULTS)/check.log || { echo "xcheck: '$$pattern' not seen"; exit 1; }; \
	  grep "$$pattern" $(XCHECK_FAULTS)/check.log | sort -u; \
	done
	@echo "xcheck: the fault was seen"
