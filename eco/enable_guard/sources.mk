# Release 1.4 slice-enable guard on a patched copy of the sources

ENABLE_GUARD_BUILD := build/enable_guard
ENABLE_GUARD_SRC := $(ENABLE_GUARD_BUILD)/src
ENABLE_GUARD_PATCHES := $(sort $(wildcard eco/enable_guard/*.patch))
ENABLE_GUARD_INPUTS := $(sort $(shell find rtl tb macros tests/cases -type f)) tools/tools.mk $(ENABLE_GUARD_PATCHES)

.PHONY: enable-guard-source enable-guard-bench enable-guard-bench-sim enable-guard-bench-must-fail \
  enable-guard-synth enable-guard-old-rtl

# Keep the checksums of every copied source and every patch, rewritten only
# when one of them changes, so that the copy is redone on a change of content
# and not on a touched file.
$(ENABLE_GUARD_SRC)/.inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENABLE_GUARD_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "enable_guard: sources or patches changed"; fi

# copy the release 1.3 sources and apply the patches in name order
$(ENABLE_GUARD_SRC)/.patched: $(ENABLE_GUARD_SRC)/.inputs.sha256
	@echo "enable_guard: patching a copy of the sources"
	rm -rf $(addprefix $(ENABLE_GUARD_SRC)/,rtl tb macros tests tools) $@
	mkdir -p $(ENABLE_GUARD_SRC)/tests $(ENABLE_GUARD_SRC)/tools
	cp -r rtl tb macros $(ENABLE_GUARD_SRC)/
	cp -r tests/cases $(ENABLE_GUARD_SRC)/tests/
	cp tools/tools.mk $(ENABLE_GUARD_SRC)/tools/
	@for patch in $(ENABLE_GUARD_PATCHES); do \
	  echo "enable_guard: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ENABLE_GUARD_SRC) < $$patch || exit 1; \
	done
	@touch $@

enable-guard-source: $(ENABLE_GUARD_SRC)/.patched

# patched bench runs, in the copy's own folder
ENABLE_GUARD_BENCH = $(MAKE) --no-print-directory -C $(ENABLE_GUARD_SRC) -f tools/tools.mk -f tb/bench.mk

# Build the bench's two binaries side by side, two threads each.
enable-guard-bench: $(ENABLE_GUARD_SRC)/.patched
	$(ENABLE_GUARD_BENCH) -j 2 bench

enable-guard-bench-sim: $(ENABLE_GUARD_SRC)/.patched
	$(ENABLE_GUARD_BENCH) bench-sim

enable-guard-bench-must-fail: $(ENABLE_GUARD_SRC)/.patched
	$(ENABLE_GUARD_BENCH) bench-must-fail

# The patched bench on release 1.3's RTL, in the simulator, where the guard
# run must fail on a slice-enable answer. The file list is the copy's own
# with the RTL swapped.
ENABLE_GUARD_OLD := $(abspath $(ENABLE_GUARD_BUILD)/bench_old_rtl)
ENABLE_GUARD_OLD_DESIGN := $(abspath rtl/tsc_pkg.sv $(sort $(filter-out rtl/tsc_pkg.sv,$(wildcard rtl/*.sv))) \
  macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv)

enable-guard-old-rtl: $(ENABLE_GUARD_SRC)/.patched
	@echo "enable_guard: the patched bench on release 1.3's RTL"
	@$(ENABLE_GUARD_BENCH) BENCH_DIR=$(ENABLE_GUARD_OLD) BENCH_DESIGN="$(ENABLE_GUARD_OLD_DESIGN)" \
	  $(ENABLE_GUARD_OLD)/files.f
	@log=$(ENABLE_GUARD_OLD)/enable_guard.log; \
	( cd $(ENABLE_GUARD_SRC) && $(call sim_run_threads,$(ENABLE_GUARD_OLD)/files.f,tsc_tb,$(BENCH_SEED),$(BENCH_THREADS)) \
	  +test=enable_guard +period_ns=$(BENCH_PERIOD) ) > $$log 2>&1; \
	first=$$(grep -m 1 '^ERROR' $$log); \
	if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && grep -q '^ERROR.*config target 2 ' $$log; then \
	  echo "enable_guard: test=enable_guard fails on release 1.3's RTL as it must: $$first"; \
	else \
	  echo "enable_guard: FAIL, test=enable_guard did not fail on a slice-enable answer of release 1.3's RTL ($$log)"; \
	  exit 1; \
	fi

# The patched top synthesized as flow/top.mk synthesizes the top, on the
# slice's slow timing view, for the equivalence of the ECO netlist and as the
# reference of the netlist patch.
ENABLE_GUARD_SYNTH := $(ENABLE_GUARD_BUILD)/synth
ENABLE_GUARD_TOP_RTL := $(patsubst rtl/%,$(ENABLE_GUARD_SRC)/rtl/%,$(TOP_RTL))
ENABLE_GUARD_SLICE_LIB := build/tsc_slice/views/tsc_slice_slow.lib

$(ENABLE_GUARD_TOP_RTL): $(ENABLE_GUARD_SRC)/.patched ;

$(ENABLE_GUARD_SYNTH)/files.f: $(ENABLE_GUARD_SRC)/.patched
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(ENABLE_GUARD_TOP_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENABLE_GUARD_SYNTH)/synth.sum: $(ENABLE_GUARD_SYNTH)/files.f $(ENABLE_GUARD_TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl \
    $(DONT_USE_FILE) $(ENABLE_GUARD_SLICE_LIB) FORCE
	$(call checksum,$(ASAP7_SLOW_LIBS))

$(ENABLE_GUARD_SYNTH)/tsc_top.v: $(ENABLE_GUARD_SYNTH)/synth.sum
	@echo "enable_guard: synthesizing the patched tsc_top"
	SYNTH_TOP=tsc_top SYNTH_FILES=$(abspath $(ENABLE_GUARD_SYNTH)/files.f) SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(ASAP7_SLOW_LIBS) $(abspath $(ENABLE_GUARD_SLICE_LIB))" \
	SYNTH_DONT_USE=$(DONT_USE_FILE) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_OUT=$(abspath $(ENABLE_GUARD_SYNTH)) \
	$(SYNTH) > $(ENABLE_GUARD_SYNTH)/synth.log 2>&1 || (tail -30 $(ENABLE_GUARD_SYNTH)/synth.log; exit 1)
	cp $(ENABLE_GUARD_SYNTH)/netlist.v $@
	@grep -E '^(cells|registers|area|worst slack)' $(ENABLE_GUARD_SYNTH)/results.txt

enable-guard-synth: $(ENABLE_GUARD_SYNTH)/tsc_top.v

# make test also runs the patched bench in the simulator and its run on
# release 1.3's RTL. The Verilator build of the patched bench runs in make
# signoff, and sign-off's bench runs it in continuous integration, which
# keeps that near its 20-minute aim.
test: enable-guard-bench-sim enable-guard-old-rtl
