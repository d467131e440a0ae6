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
BENCH_INCLUDES := tb/tsc_tb_tests.svh tb/tsc_tb_reset_tests.svh tb/tsc_tb_readback_tests.svh \
  tb/tsc_tb_enable_guard_tests.svh
BENCH_DEFINE := +define+TSC_NUM_SLICES=$(BENCH_SLICES)

# The top's sign-off bench list holds the first twelve runs; make adds the
# configuration read-back and the slice-enable guard. Sign-off takes at most
# twelve runs, so the ECO's list has test=enable_guard in place of
# test=reset_bus, whose bus resets test=reset_both also applies.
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
  test=codec \
  test=readback \
  test=enable_guard

# Reset runs beyond the sign-off list: bus resets with their pin edges on
# either side of a bus_clk edge, and core and bus resets of the shortest
# lengths released one cycle apart at every alignment of the two clocks
# (core first, then bus first).
BENCH_RESET_RUNS := \
  test=reset_bus_edges \
  test=reset_pair_core \
  test=reset_pair_bus

# Runs of the reset build, which binds in the probes that reach inside the
# block: the top's and the slices' synchronizers released one cycle apart.
BENCH_PROBE_SOURCES := tb/tsc_tb_probes.sv
BENCH_PROBE_RUNS := test=reset_skew

# The reset pairs again from a random start state of the block, one run a
# seed of the list, in the reset build so that the start state is printed.
BENCH_START_RUNS := test=reset_pair_core test=reset_pair_bus
BENCH_START_SEEDS := tests/cases/reset_start_seeds.txt

BENCH_BINARY := $(BENCH_DIR)/verilator/Vtsc_tb
BENCH_PROBE_BINARY := $(BENCH_DIR)/verilator_probes/Vtsc_tb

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
# that takes a request on valid alone. A sweep of 100 releases misses
# alignments, and a random start asked of a build that starts at 0 is
# refused. Runs marked probes/ take the reset build, and the probes put a
# fault into the block by force: a bus pipeline that ignores its reset or
# leaves it a cycle late, a top that leaves reset a cycle after the bench
# expects, a slice whose req_ready rises in reset, and synchronizers left
# unskewed.
BENCH_MUST_FAIL := \
  test=reset_length,warm_max=31 \
  test=reset_length,cold_min=32 \
  test=l1_withdraw,l1_capture_on_valid \
  test=reset_pair_bus,iterations=100 \
  test=reset_pair_core,random_start \
  probes/test=reset_bus_edges,bad_bus_reset \
  probes/test=reset_bus_edges,bad_bus_release \
  probes/test=reset_pair_core,bad_late_release \
  probes/test=reset_skew,bad_boundary \
  probes/test=reset_skew,bad_no_skew

.PHONY: bench bench-build bench-seeds bench-sim bench-must-fail bench-random-start bench-random-start-sim

bench-build: $(BENCH_BINARY) $(BENCH_PROBE_BINARY)

$(BENCH_BINARY): $(BENCH_DESIGN) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "building the bench at $(BENCH_SLICES) slices"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tsc_tb \
	  +incdir+tb $(BENCH_DEFINE) --Mdir $(BENCH_DIR)/verilator -j $(BENCH_THREADS) \
	  $(BENCH_DESIGN) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_PROBE_BINARY): $(BENCH_DESIGN) $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_PROBE_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator_probes
	@echo "building the bench with the reset probes at $(BENCH_SLICES) slices"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tsc_tb \
	  +incdir+tb $(BENCH_DEFINE) --Mdir $(BENCH_DIR)/verilator_probes -j $(BENCH_THREADS) \
	  $(BENCH_DESIGN) $(BENCH_SOURCES) $(BENCH_PROBE_SOURCES) > $(BENCH_DIR)/build_probes.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build_probes.log; exit 1; }

# every run of the sign-off list, the reset runs, and the runs of the reset build
bench: $(BENCH_BINARY) $(BENCH_PROBE_BINARY)
	@failed=0; passed=0; missed=0; \
	for run in $(BENCH_RUNS) $(BENCH_RESET_RUNS) $(BENCH_PROBE_RUNS:%=probes/%); do \
	  binary=$(BENCH_BINARY); \
	  case $$run in probes/*) binary=$(BENCH_PROBE_BINARY); run=$${run#probes/};; esac; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=' '_').log; \
	  start=$$(date +%s%N); \
	  $$binary +$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s%N); \
	  $(bench_verdict); \
	done; \
	echo "bench: $$passed passed, $$missed failed"; \
	exit $$failed

# every run again with each seed of the list
bench-seeds: $(BENCH_BINARY) $(BENCH_PROBE_BINARY)
	@failed=0; passed=0; missed=0; \
	for seed in $$(grep -v '^#' $(BENCH_SEEDS)); do \
	  for run in $(BENCH_RUNS) $(BENCH_RESET_RUNS) $(BENCH_PROBE_RUNS:%=probes/%); do \
	    binary=$(BENCH_BINARY); \
	    case $$run in probes/*) binary=$(BENCH_PROBE_BINARY); run=$${run#probes/};; esac; \
	    log=$(BENCH_DIR)/$$(echo $$run | tr '=' '_')_seed$$seed.log; \
	    start=$$(date +%s%N); \
	    $$binary +$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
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

$(BENCH_DIR)/files_probes.f: $(BENCH_DESIGN) $(BENCH_SOURCES) $(BENCH_PROBE_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' +incdir+tb $(BENCH_DEFINE) $(BENCH_DESIGN) $(BENCH_SOURCES) $(BENCH_PROBE_SOURCES) > $@

# the same runs in the simulator named by SIM (tools/tools.mk), which exits 1 on an error
bench-sim: $(BENCH_DIR)/files.f $(BENCH_DIR)/files_probes.f
	@test -n "$(call sim_run,x,x,x)" || { echo "sim_run is not set: include tools/tools.mk"; exit 1; }
	@failed=0; passed=0; missed=0; \
	for run in $(BENCH_RUNS) $(BENCH_RESET_RUNS) $(BENCH_PROBE_RUNS:%=probes/%); do \
	  files=$(BENCH_DIR)/files.f; \
	  case $$run in probes/*) files=$(BENCH_DIR)/files_probes.f; run=$${run#probes/};; esac; \
	  log=$(BENCH_DIR)/sim_$$(echo $$run | tr '=' '_').log; \
	  start=$$(date +%s%N); \
	  $(call sim_run,$$files,tsc_tb,$(BENCH_SEED)) +$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || \
	    echo "BENCH FAIL (exit status $$?)" >> $$log; \
	  end=$$(date +%s%N); \
	  $(bench_verdict); \
	done; \
	echo "bench: $$passed passed, $$missed failed"; \
	exit $$failed

# every run that must fail, failing on an error of its own
bench-must-fail: $(BENCH_BINARY) $(BENCH_PROBE_BINARY)
	@failed=0; \
	for run in $(BENCH_MUST_FAIL); do \
	  binary=$(BENCH_BINARY); \
	  case $$run in probes/*) binary=$(BENCH_PROBE_BINARY); run=$${run#probes/};; esac; \
	  log=$(BENCH_DIR)/must_fail_$$(echo $$run | tr '=,' '__').log; \
	  $$binary +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  first=$$(grep -m 1 '^ERROR' $$log); \
	  if grep -q '^BENCH FAIL' $$log && [ -n "$$first" ]; then \
	    printf '%-40s fails as it must: %s\n' "$$run" "$$first"; \
	  else \
	    printf '%-40s FAIL, the run did not fail (%s)\n' "$$run" $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The reset pairs from a random start state. Verilator draws every register
# of the build from the seed.
bench-random-start: $(BENCH_PROBE_BINARY)
	@failed=0; passed=0; missed=0; \
	for seed in $$(grep -v '^#' $(BENCH_START_SEEDS)); do \
	  for run in $(BENCH_START_RUNS); do \
	    log=$(BENCH_DIR)/start_$$(echo $$run | tr '=' '_')_seed$$seed.log; \
	    start=$$(date +%s%N); \
	    $(BENCH_PROBE_BINARY) +$$run +seed=$$seed +random_start +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    end=$$(date +%s%N); \
	    run="$$run random start $$seed"; \
	    $(bench_verdict); \
	  done; \
	done; \
	echo "bench-random-start: $$passed passed, $$missed failed"; \
	exit $$failed

# The same in the simulator, with the block in two states from random
# values: $(call sim_run_random_start,FILE_LIST,TOP,SEED,STATE_SEED,MODULE)
# comes from tools/tools.mk.
bench-random-start-sim: $(BENCH_DIR)/files_probes.f
ifeq ($(value sim_run_random_start),)
	@echo "bench-random-start-sim: sim_run_random_start is not set in tools/tools.mk"; exit 1
endif
	@failed=0; passed=0; missed=0; \
	for seed in $$(grep -v '^#' $(BENCH_START_SEEDS)); do \
	  for run in $(BENCH_START_RUNS); do \
	    log=$(BENCH_DIR)/sim_start_$$(echo $$run | tr '=' '_')_seed$$seed.log; \
	    start=$$(date +%s%N); \
	    $(call sim_run_random_start,$(BENCH_DIR)/files_probes.f,tsc_tb,$$seed,$$seed,tsc_top) +$$run +seed=$$seed \
	      +random_start +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || echo "BENCH FAIL (exit status $$?)" >> $$log; \
	    end=$$(date +%s%N); \
	    run="$$run random start $$seed"; \
	    $(bench_verdict); \
	  done; \
	done; \
	echo "bench-random-start-sim: $$passed passed, $$missed failed"; \
	exit $$failed

# make test takes the random starts in both simulators, the second once
# tools/tools.mk gives its command
test: bench-random-start
ifneq ($(value sim_run_random_start),)
test: bench-random-start-sim
endif
