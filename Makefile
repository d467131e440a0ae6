# Hogback-TSC build

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
include tb/bench.mk
include tb/slice_bench.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/pins.mk
include tb/netlist_resets.mk
include flow/handoff.mk
include flow/top_views.mk
-include model/model.mk
include scripts/release.mk
include scripts/power.mk
include scripts/masks.mk
include scripts/eco_checks.mk

LINT_FILES := rtl/tsc_pkg.sv $(sort $(filter-out rtl/tsc_pkg.sv,$(wildcard rtl/*.sv))) \
  macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv

.PHONY: help lint test ci ci-signoff ci-flow signoff signoff-slice signoff-top signoff-release

help:
	@echo "make test        lint, and every testbench run in both simulators"
	@echo "make ci          what continuous integration runs"
	@echo "make model       the protocol and pipeline models (outside CI)"
	@echo "make slice-place the slice through placement; see flow/flow.mk"
	@echo "make top-place   the top through placement; see flow/top.mk"
	@echo "make handoff     the hand-off views of both levels from their final databases, in build/handoff"

# lint both levels
lint:
	@echo "lint: tsc_slice"
	@verilator --lint-only -Wall -Wno-fatal --top-module tsc_slice $(LINT_FILES) 2>&1 | grep -E '^%(Error|Warning)' | head -40; \
	  verilator --lint-only -Wno-fatal --top-module tsc_slice $(LINT_FILES)
	@echo "lint: tsc_top"
	@verilator --lint-only -Wno-fatal --top-module tsc_top $(LINT_FILES)

test: lint bench bench-sim slice-bench slice-bench-sim

# Sign-off's source checks of each level, in a folder of its own. The two
# can run side by side (make -j 2 ci-signoff), seven jobs for each level.
CI_SIGNOFF := build/signoff-ci
CI_SIGNOFF_JOBS ?= 7
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_SIGNOFF_CONFIGS := tsc_slice tsc_top
.PHONY: $(addprefix ci-signoff-,$(CI_SIGNOFF_CONFIGS))
ci-signoff: $(addprefix ci-signoff-,$(CI_SIGNOFF_CONFIGS))

$(addprefix ci-signoff-,$(CI_SIGNOFF_CONFIGS)): ci-signoff-%:
	@mkdir -p build
	signoff run signoff/$*.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(CI_SIGNOFF)/$* \
	  > $(CI_SIGNOFF)_$*.log 2>&1; status=$$?; tail -12 $(CI_SIGNOFF)_$*.log; exit $$status

# the slice through global placement, its equivalence, early sign-off and
# floorplan check, and the top's constraints on its synthesized netlist
ci-flow: slice-place slice-equiv-placed slice-early slice-check-floorplan top-early-synth

.PHONY: top-early-synth
top-early-synth: top-synth
	signoff run signoff/tsc_top.toml --early build/tsc_top/synth/tsc_top.v --out build/signoff-early/tsc_top

ci: test ci-signoff ci-flow

# every level from a clean checkout to GDS, sign-off whole at each level,
# slice first, then the project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a passing run.
SIGNOFF_FLAGS ?=
signoff-slice: slice-final slice-views
	signoff run signoff/tsc_slice.toml -j 8 $(SIGNOFF_FLAGS)

# The top's levels check reads the slice's whole run, which make signoff
# runs first.
signoff-top: slice-views top-final
	signoff run signoff/tsc_top.toml -j 8 $(SIGNOFF_FLAGS)

# the release bars on both levels that make signoff built
signoff-release:
	signoff run signoff/tsc_slice.toml -j 8 --release --out build/signoff-release/tsc_slice
	signoff run signoff/tsc_top.toml -j 8 --release --out build/signoff-release/tsc_top

# Each part runs in a make of its own, because the top's flow reads the
# slice's views only if they exist when its makefile is read. A failed part
# does not stop the next, and the target fails if any part did. The release
# check compares both levels' final layouts with the digests of the
# release's record, and the power breakdown is written from both sign-off
# runs.
SIGNOFF_CHECKS := signoff-checks-tests signoff-checks top-check-pins check-pins-test \
  netlist-resets netlist-resets-must-fail slice-lef-check slice-lef-check-test release-check release-check-test \
  power-breakdown power-breakdown-test
signoff:
	@$(MAKE) signoff-slice; slice=$$?; \
	$(MAKE) signoff-top; top=$$?; \
	$(MAKE) -k $(SIGNOFF_CHECKS); checks=$$?; \
	echo "signoff: slice $$slice, top $$top, own checks $$checks (0 is a pass)"; \
	test $$slice = 0 && test $$top = 0 && test $$checks = 0

# layout pictures for the README and the run records
PICTURE_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(MACRO_LEFS)
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(abspath $(3)) \
  PICTURE_WIDTH=$(4) openroad -no_splash -exit scripts/layout_picture.tcl > build/picture.log 2>&1

.PHONY: pictures
pictures: runs/tsc_slice_routed.png runs/tsc_top_routed.png runs/tsc_top_spares.png

runs/tsc_slice_routed.png: build/tsc_slice/final/tsc_slice.def scripts/layout_picture.tcl
	$(call picture,$(PICTURE_LEFS),$<,$@,600)

runs/tsc_top_routed.png: build/tsc_top/final/tsc_top.def build/tsc_slice/views/tsc_slice.lef scripts/layout_picture.tcl
	$(call picture,$(PICTURE_LEFS) build/tsc_slice/views/tsc_slice.lef,$<,$@,800)

# The spare groups on the floorplan, drawn with KLayout's Python module,
# which PICTURE_PYTHON must hold.
PICTURE_PYTHON ?= $(PYTHON_EXE)
runs/tsc_top_spares.png: build/tsc_top/final/tsc_top.def build/tsc_slice/views/tsc_slice.lef scripts/spares_picture.py
	$(PICTURE_PYTHON) scripts/spares_picture.py --def $< $(addprefix --lef ,$(ASAP7_CELL_LEFS) build/tsc_slice/views/tsc_slice.lef) \
	  --spine "$$(sed -n 's/^export SPINE_AREA = *//p' build/tsc_top/outline.mk)" --out $@

# worst paths into the slice's macro pins and around its stage E loop
.PHONY: slice-report-macro-paths
slice-report-macro-paths: build/tsc_slice/final/tsc_slice.def
	@mkdir -p build/reports
	REPORT_LIBS="$(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)" REPORT_ODB=build/tsc_slice/final/tsc_slice.odb \
	REPORT_SPEF=build/tsc_slice/final/tsc_slice.spef REPORT_SDC=constraints/tsc_slice_func.sdc \
	REPORT_OUT=build/reports/slice_macro_paths.txt $(PNR) scripts/report_macro_paths.tcl > build/reports/slice_macro_paths.log 2>&1 \
	  || { tail -20 build/reports/slice_macro_paths.log; exit 1; }
	@cat build/reports/slice_macro_paths.txt
