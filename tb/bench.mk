# Testbench runs

# BENCH_SLICES=6 or 7 builds the block and the bench at that slice count,
# where ray IDs from 64 x NUM_SLICES up are invalid
BENCH_SLICES ?= 8
BENCH_DIR := build/bench/n$(BENCH_SLICES)
BENCH_PERIOD := 1.111
BENCH_THREADS ?= 2
BENCH_SEED ?= 1
BENCH_SEEDS := tests/cases/bench_seeds.txt

BENCH_DESIGN := rtl/tsc_pkg.sv $(sort $(filter-out rtl/tsc_pkg.sv,$(wildcard rtl/*.sv))) \
  macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv
BENCH_SOURCES := tb/cells/ICGx1_ASAP7_75t_L.sv tb/tsc_tb_pkg.sv tb/tsc_ref_model.sv \
  tb/tsc_l1_model.sv tb/tsc_bench.sv tb/tsc_tb.sv
BENCH_INCLUDES := tb/tsc_tb_tests.svh
BENCH_DEFINE := +define+TSC_NUM_SLICES=$(BENCH_SLICES)

BENCH_RUNS := \
  test=workload \
  test=latency \
  test=deep \
  test=config \
  test=invalid \
  test=reset_core \
  test=reset_bus \
  test=reset_both \
  test=backpressure \
  test=same_ray \
  test=review \
  test=codec

BENCH_BINARY := $(BENCH_DIR)/verilator/Vtsc_tb

# A run passes when its last line, ahead of Verilator's closing report, is BENCH PASS.
define bench_verdict
last=$$(grep -v '^- ' $$log | tail -1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
  printf '%-32s pass %6d ms %s\n' "$$run" $$(( ($$end - $$start) / 1000000 )) "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
  passed=$$((passed + 1)); \
else \
  printf '%-32s FAIL %6d ms (%s)\n' "$$run" $$(( ($$end - $$start) / 1000000 )) $$log; failed=1; \
  missed=$$((missed + 1)); \
fi
endef

# Runs that must fail, each with its plusargs joined by commas: core resets
# of 31 and 32 cycles, which the interface does not allow, and an L1 model
# that takes a request on valid alone.
BENCH_MUST_FAIL := \
  test=reset_length,warm_max=31 \
  test=reset_length,cold_min=32 \
  test=l1_withdraw,l1_capture_on_valid

.PHONY: bench bench-build bench-seeds bench-sim bench-must-fail

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_DESIGN) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "building the bench at $(BENCH_SLICES) slices"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tsc_tb \
	  +incdir+tb $(BENCH_DEFINE) --Mdir $(BENCH_DIR)/verilator -j $(BENCH_THREADS) \
	  $(BENCH_DESIGN) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# every run of the sign-off list
bench: $(BENCH_BINARY)
	@failed=0; passed=0; missed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=' '_').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s%N); \
	  $(bench_verdict); \
	done; \
	echo "bench: $$passed passed, $$missed failed"; \
	exit $$failed

# every run again with each seed of the list
bench-seeds: $(BENCH_BINARY)
	@failed=0; passed=0; missed=0; \
	for seed in $$(grep -v '^#' $(BENCH_SEEDS)); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$(echo $$run | tr '=' '_')_seed$$seed.log; \
	    start=$$(date +%s%N); \
	    $(BENCH_BINARY) +$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    end=$$(date +%s%N); \
	    run="$$run seed=$$seed"; \
	    $(bench_verdict); \
	  done; \
	done; \
	echo "bench: $$passed passed, $$missed failed"; \
	exit $$failed

$(BENCH_DIR)/files.f: $(BENCH_DESIGN) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' +incdir+tb $(BENCH_DEFINE) $(BENCH_DESIGN) $(BENCH_SOURCES) > $@

# the same runs in the simulator named by SIM (tools/tools.mk), which exits 1 on an error
bench-sim: $(BENCH_DIR)/files.f
	@test -n "$(call sim_run,x,x,x)" || { echo "sim_run is not set: include tools/tools.mk"; exit 1; }
	@failed=0; passed=0; missed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim_$$(echo $$run | tr '=' '_').log; \
	  start=$$(date +%s%N); \
	  $(call sim_run,$(BENCH_DIR)/files.f,tsc_tb,$(BENCH_SEED)) +$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || \
	    echo "BENCH FAIL (exit status $$?)" >> $$log; \
	  end=$$(date +%s%N); \
	  $(bench_verdict); \
	done; \
	echo "bench: $$passed passed, $$missed failed"; \
	exit $$failed

# every run that must fail, failing on an error of its own
bench-must-fail: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_MUST_FAIL); do \
	  log=$(BENCH_DIR)/must_fail_$$(echo $$run | tr '=,' '__').log; \
	  $(BENCH_BINARY) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  first=$$(grep -m 1 '^ERROR' $$log); \
	  if grep -q '^BENCH FAIL' $$log && [ -n "$$first" ]; then \
	    printf '%-40s fails as it must: %s\n' "$$run" "$$first"; \
	  else \
	    printf '%-40s FAIL, the run did not fail (%s)\n' "$$run" $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
