# Slice testbench runs

SLICE_BENCH_DIR := build/slice_bench
SLICE_BENCH_PERIOD := 1.111
SLICE_BENCH_THREADS ?= 2
SLICE_BENCH_SEED ?= 1

PYTHON ?= python3
SLICE_BENCH_DESIGN := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/tsc_slice.json'))['files']))") \
  macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv
SLICE_BENCH_SOURCES := tb/cells/ICGx1_ASAP7_75t_L.sv tb/tsc_tb_pkg.sv tb/tsc_ref_model.sv tb/tsc_slice_tb.sv

# the runs of the slice's sign-off bench ("+test=random +seed=2" becomes test=random,seed=2)
SLICE_BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(','.join(word.lstrip('+') for word in run.split()) for run in json.load(open('designs/tsc_slice.json'))['bench']['plusargs']))")

SLICE_BENCH_BINARY := $(SLICE_BENCH_DIR)/verilator/Vtsc_slice_tb

# A run passes when its last line, ahead of Verilator's closing report, is BENCH PASS.
define slice_bench_verdict
last=$$(grep -v '^- ' $$log | tail -1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
  printf '%-28s pass %6d ms %s\n' "$$run" $$(( ($$end - $$start) / 1000000 )) "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
  passed=$$((passed + 1)); \
else \
  printf '%-28s FAIL %6d ms (%s)\n' "$$run" $$(( ($$end - $$start) / 1000000 )) $$log; failed=1; \
  missed=$$((missed + 1)); \
fi
endef

.PHONY: slice-bench slice-bench-build slice-bench-sim

slice-bench-build: $(SLICE_BENCH_BINARY)

$(SLICE_BENCH_BINARY): $(SLICE_BENCH_DESIGN) $(SLICE_BENCH_SOURCES)
	@mkdir -p $(SLICE_BENCH_DIR)/verilator
	@echo "building the slice bench"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tsc_slice_tb \
	  --Mdir $(SLICE_BENCH_DIR)/verilator -j $(SLICE_BENCH_THREADS) \
	  $(SLICE_BENCH_DESIGN) $(SLICE_BENCH_SOURCES) > $(SLICE_BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(SLICE_BENCH_DIR)/build.log; exit 1; }

# every run of the list; a run's words become plusargs (test=random,seed=2 gives +test=random +seed=2)
slice-bench: $(SLICE_BENCH_BINARY)
	@failed=0; passed=0; missed=0; \
	for run in $(SLICE_BENCH_RUNS); do \
	  log=$(SLICE_BENCH_DIR)/$$(echo $$run | tr '=,' '__').log; \
	  start=$$(date +%s%N); \
	  $(SLICE_BENCH_BINARY) $$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(SLICE_BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s%N); \
	  $(slice_bench_verdict); \
	done; \
	echo "slice-bench: $$passed passed, $$missed failed"; \
	exit $$failed

$(SLICE_BENCH_DIR)/files.f: $(SLICE_BENCH_DESIGN) $(SLICE_BENCH_SOURCES)
	@mkdir -p $(SLICE_BENCH_DIR)
	@printf '%s\n' $(SLICE_BENCH_DESIGN) $(SLICE_BENCH_SOURCES) > $@

# the same runs in the four-state simulator (tools/tools.mk), which exits 1 on an error
slice-bench-sim: $(SLICE_BENCH_DIR)/files.f
	@test -n "$(call sim_run,x,x,x)" || { echo "sim_run is not set: include tools/tools.mk"; exit 1; }
	@failed=0; passed=0; missed=0; \
	for run in $(SLICE_BENCH_RUNS); do \
	  log=$(SLICE_BENCH_DIR)/sim_$$(echo $$run | tr '=,' '__').log; \
	  start=$$(date +%s%N); \
	  $(call sim_run,$(SLICE_BENCH_DIR)/files.f,tsc_slice_tb,$(SLICE_BENCH_SEED)) \
	    $$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(SLICE_BENCH_PERIOD) > $$log 2>&1 || \
	    echo "BENCH FAIL (exit status $$?)" >> $$log; \
	  end=$$(date +%s%N); \
	  $(slice_bench_verdict); \
	done; \
	echo "slice-bench-sim: $$passed passed, $$missed failed"; \
	exit $$failed
