# Reset runs on the final netlists

ifeq ($(and $(CELL_MODELS),$(CELL_MODEL_FILES),$(BENCH_SOURCES),$(SLICE_NETLIST),$(TOP_NETLIST)),)
$(error include tb/netlist_resets.mk after tb/bench.mk and scripts/checks.mk)
endif

# netlists, run folder, threads and seed
NETLIST_RESET_SLICE ?= $(SLICE_NETLIST)
NETLIST_RESET_TOP ?= $(TOP_NETLIST)
NETLIST_RESET_DIR ?= build/netlist_resets
NETLIST_RESET_THREADS ?= 4
NETLIST_RESET_SEED ?= $(BENCH_SEED)

# The bench takes the design's package for its constants and no other RTL.
# The clock gate's model comes with the cell models.
NETLIST_RESET_SOURCES := rtl/tsc_pkg.sv $(filter-out tb/cells/%,$(BENCH_SOURCES))
NETLIST_RESET_PROBES := tb/tsc_tb_netlist_probes.sv
NETLIST_RESET_OPTIONS := +incdir+$(abspath tb) +define+TSC_NUM_SLICES=8
NETLIST_RESET_DESIGN = $(CELL_MODEL_FILES) $(abspath $(NETLIST_RESET_SLICE) $(NETLIST_RESET_TOP))

# the reset runs of the RTL bench, the reset build's among them
NETLIST_RESET_RUNS := $(filter test=reset_%,$(BENCH_RUNS)) $(BENCH_RESET_RUNS) $(BENCH_PROBE_RUNS:%=probes/%)

# The file lists are written again by every call, so that a netlist given
# on the command line is never left out for an older list.
define netlist_reset_lists
mkdir -p $(NETLIST_RESET_DIR); \
printf '%s\n' $(NETLIST_RESET_OPTIONS) $(NETLIST_RESET_DESIGN) $(abspath $(NETLIST_RESET_SOURCES)) \
  > $(NETLIST_RESET_DIR)/bench.f; \
printf '%s\n' $(abspath $(NETLIST_RESET_PROBES)) | cat $(NETLIST_RESET_DIR)/bench.f - > $(NETLIST_RESET_DIR)/bench_probes.f
endef

NETLIST_RESET_INPUTS = $(CELL_MODELS) $(NETLIST_RESET_SLICE) $(NETLIST_RESET_TOP) $(NETLIST_RESET_SOURCES) \
  $(BENCH_INCLUDES) $(NETLIST_RESET_PROBES)

.PHONY: netlist-resets netlist-resets-must-fail

# Each run keeps its log, and the target fails if any run failed.
netlist-resets: $(NETLIST_RESET_INPUTS)
	@test -n "$(call sim_run_threads,x,x,x,x)" || { echo "sim_run_threads is not set: include tools/tools.mk"; exit 1; }
	@$(netlist_reset_lists)
	@echo "netlist-resets: $(NETLIST_RESET_SLICE) and $(NETLIST_RESET_TOP), seed $(NETLIST_RESET_SEED), logs in $(NETLIST_RESET_DIR)"
	@failed=0; passed=0; missed=0; \
	for run in $(NETLIST_RESET_RUNS); do \
	  files=$(NETLIST_RESET_DIR)/bench.f; \
	  case $$run in probes/*) files=$(NETLIST_RESET_DIR)/bench_probes.f; run=$${run#probes/};; esac; \
	  log=$(NETLIST_RESET_DIR)/$$(echo $$run | tr '=' '_').log; \
	  start=$$(date +%s%N); \
	  $(call sim_run_threads,$$files,tsc_tb,$(NETLIST_RESET_SEED),$(NETLIST_RESET_THREADS)) \
	    +$$run +seed=$(NETLIST_RESET_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	    || echo "BENCH FAIL (exit status $$?)" >> $$log; \
	  end=$$(date +%s%N); \
	  $(bench_verdict); \
	done; \
	echo "netlist-resets: $$passed passed, $$missed failed"; \
	test $$passed -gt 0 && exit $$failed

# Every run of the bench's must-fail list fails on the netlists too, with
# an error of its own. The runs marked probes/ put their faults in through
# the netlist probes.
netlist-resets-must-fail: $(NETLIST_RESET_INPUTS)
	@test -n "$(call sim_run_threads,x,x,x,x)" || { echo "sim_run_threads is not set: include tools/tools.mk"; exit 1; }
	@$(netlist_reset_lists)
	@echo "netlist-resets-must-fail: $(NETLIST_RESET_SLICE) and $(NETLIST_RESET_TOP), logs in $(NETLIST_RESET_DIR)"
	@failed=0; count=0; \
	for run in $(BENCH_MUST_FAIL); do \
	  files=$(NETLIST_RESET_DIR)/bench.f; \
	  case $$run in probes/*) files=$(NETLIST_RESET_DIR)/bench_probes.f; run=$${run#probes/};; esac; \
	  log=$(NETLIST_RESET_DIR)/must_fail_$$(echo $$run | tr '=,' '__').log; \
	  $(call sim_run_threads,$$files,tsc_tb,$(NETLIST_RESET_SEED),$(NETLIST_RESET_THREADS)) \
	    +$$(echo $$run | sed 's/,/ +/g') +seed=$(NETLIST_RESET_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  first=$$(grep -m 1 '^ERROR' $$log); \
	  count=$$((count + 1)); \
	  if grep -q '^BENCH FAIL' $$log && [ -n "$$first" ]; then \
	    printf '%-40s fails as it must: %s\n' "$$run" "$$first"; \
	  else \
	    printf '%-40s FAIL, the run did not fail (%s)\n' "$$run" $$log; failed=1; \
	  fi; \
	done; \
	echo "netlist-resets-must-fail: $$count runs"; \
	test $$count -gt 0 && exit $$failed
