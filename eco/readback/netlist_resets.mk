# Reset runs of the testbench on the final netlists

ifeq ($(and $(READBACK_FINAL),$(CELL_MODELS),$(BENCH_SOURCES)),)
$(error include eco/readback/netlist_resets.mk after tb/bench.mk, scripts/checks.mk and the settings of eco/readback.mk)
endif

# The bench of the patched copy runs on the cell models, the slice's final
# netlist and a top netlist, by default the ECO top's.
NETLIST_RESET_DIR ?= build/reset_netlist
NETLIST_RESET_TOP ?= $(READBACK_FINAL)/tsc_top.v
NETLIST_RESET_SLICE ?= $(SLICE_NETLIST)
NETLIST_RESET_THREADS ?= 4
NETLIST_RESET_SEED ?= $(BENCH_SEED)

# The bench needs the design's package for its constants, but no other RTL.
NETLIST_RESET_BENCH := $(READBACK_SRC)/rtl/tsc_pkg.sv \
  $(patsubst tb/%,$(READBACK_SRC)/tb/%,$(filter-out tb/cells/%,$(BENCH_SOURCES)))
NETLIST_RESET_PROBES := eco/readback/tsc_tb_netlist_probes.sv
NETLIST_RESET_OPTIONS := +incdir+$(abspath $(READBACK_SRC)/tb) +define+TSC_NUM_SLICES=8
NETLIST_RESET_DESIGN = $(CELL_MODEL_FILES) $(abspath $(NETLIST_RESET_SLICE) $(NETLIST_RESET_TOP))

NETLIST_RESET_RUNS := $(filter test=reset_%,$(BENCH_RUNS)) $(BENCH_RESET_RUNS) $(BENCH_PROBE_RUNS:%=probes/%)

.PHONY: readback-reset-netlist readback-reset-netlist-must-fail

$(NETLIST_RESET_DIR)/files.f: $(CELL_MODELS) $(NETLIST_RESET_SLICE) $(NETLIST_RESET_TOP) $(READBACK_SRC)/.patched
	@mkdir -p $(@D)
	@printf '%s\n' $(NETLIST_RESET_OPTIONS) $(NETLIST_RESET_DESIGN) $(abspath $(NETLIST_RESET_BENCH)) > $@

$(NETLIST_RESET_DIR)/files_probes.f: $(NETLIST_RESET_DIR)/files.f $(NETLIST_RESET_PROBES)
	@printf '%s\n' $(abspath $(NETLIST_RESET_PROBES)) | cat $< - > $@

# Each run keeps its log, and the target fails if any run failed.
readback-reset-netlist: $(NETLIST_RESET_DIR)/files.f $(NETLIST_RESET_DIR)/files_probes.f
	@test -n "$(call sim_run_threads,x,x,x,x)" || { echo "sim_run_threads is not set: include tools/tools.mk"; exit 1; }
	@echo "reset runs on $(NETLIST_RESET_SLICE) and $(NETLIST_RESET_TOP), logs in $(NETLIST_RESET_DIR)"
	@failed=0; passed=0; missed=0; \
	for run in $(NETLIST_RESET_RUNS); do \
	  files=$(NETLIST_RESET_DIR)/files.f; \
	  case $$run in probes/*) files=$(NETLIST_RESET_DIR)/files_probes.f; run=$${run#probes/};; esac; \
	  log=$(NETLIST_RESET_DIR)/$$(echo $$run | tr '=' '_').log; \
	  start=$$(date +%s%N); \
	  $(call sim_run_threads,$$files,tsc_tb,$(NETLIST_RESET_SEED),$(NETLIST_RESET_THREADS)) \
	    +$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || echo "BENCH FAIL (exit status $$?)" >> $$log; \
	  end=$$(date +%s%N); \
	  $(bench_verdict); \
	done; \
	echo "readback-reset-netlist: $$passed passed, $$missed failed"; \
	exit $$failed

# The runs that must fail, the faults of the probes among them, each with
# its first error.
readback-reset-netlist-must-fail: $(NETLIST_RESET_DIR)/files.f $(NETLIST_RESET_DIR)/files_probes.f
	@failed=0; \
	for run in $(BENCH_MUST_FAIL); do \
	  files=$(NETLIST_RESET_DIR)/files.f; \
	  case $$run in probes/*) files=$(NETLIST_RESET_DIR)/files_probes.f; run=$${run#probes/};; esac; \
	  log=$(NETLIST_RESET_DIR)/must_fail_$$(echo $$run | tr '=,' '__').log; \
	  $(call sim_run_threads,$$files,tsc_tb,$(NETLIST_RESET_SEED),$(NETLIST_RESET_THREADS)) \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  first=$$(grep -m 1 '^ERROR' $$log); \
	  if grep -q '^BENCH FAIL' $$log && [ -n "$$first" ]; then \
	    printf '%-40s fails as it must: %s\n' "$$run" "$$first"; \
	  else \
	    printf '%-40s FAIL, the run did not fail (%s)\n' "$$run" $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
