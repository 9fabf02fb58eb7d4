# Testbench of iod_top in Verilator

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4

BENCH_RTL := rtl/common/iod_pkg.sv \
  $(filter-out rtl/common/iod_pkg.sv,$(wildcard rtl/common/*.sv)) \
  rtl/macro/fakeregfile_128x64.sv \
  $(wildcard rtl/slice/*.sv) \
  $(wildcard rtl/drain/*.sv) \
  $(wildcard rtl/top/*.sv)
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := tb/iod_reference.sv tb/iod_tb.sv
BENCH_RUNS := workload store order abort registers resets reset_phases wrap random:1 random:2 release timers
# The core clock period of the runs: the 1.0 GHz grade
BENCH_PERIOD_NS ?= 1.0

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/iod_tb

$(BENCH_DIR)/iod_tb: $(BENCH_RTL) $(BENCH_FILES) tb/iod_tests.svh tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Itb --top-module iod_tb \
	  --Mdir $(BENCH_DIR)/obj -o ../iod_tb \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run each entry of BENCH_RUNS (name, or name:seed) and fail if any fails
bench: $(BENCH_DIR)/iod_tb
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; args="+test=$$name"; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}";; esac; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr : _).log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/iod_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd, -); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-16s pass  %6.1f s  %s\n' "$$run" "$$seconds" "$$figures"; \
	  else \
	    printf '%-16s FAIL  %6.1f s  see %s\n' "$$run" "$$seconds" "$$log"; \
	    grep -m 5 '^ERROR\|%Error' $$log | sed 's/^/    /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	printf 'bench: %s s in all, %d failed\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)" $$failed; \
	[ $$failed -eq 0 ]
