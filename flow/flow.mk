# Flow targets

FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common/kit.mk

BUILD := $(PROJECT_DIR)/build
COMMON := $(PROJECT_DIR)/flow/common
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: FORCE
FORCE:

# Each stage keeps a file of its inputs' checksums, rewritten only when their
# content changes, so a stage is redone only when an input really changed.
# Each stage also copies its inputs back into the flow's folder, which an
# earlier stage may have emptied.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $@) changed"; fi
endef

# ---------------------------------------------------------------------------
# slice

SLICE_BUILD ?= $(BUILD)/tsc_slice
SLICE_CONFIG := $(PROJECT_DIR)/flow/tsc_slice/config.mk
SLICE_DESIGN ?= $(PROJECT_DIR)/designs/tsc_slice.json
SLICE_SDC := $(PROJECT_DIR)/constraints/tsc_slice_func.sdc
SLICE_ORFS_HOME := $(SLICE_BUILD)/orfs
SLICE_RESULTS := $(SLICE_ORFS_HOME)/results/asap7/tsc_slice/base
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_ORFS_HOME) SLICE_BUILD=$(SLICE_BUILD) \
  DONT_USE_CELLS="$(DONT_USE_PATTERNS)" $(SLICE_FLOW_ARGS)

# sources of synthesis: the design's files without the macros' models
SLICE_SOURCES = $(shell $(PYTHON) -c 'import json, sys; \
  d = json.load(open(sys.argv[1])); \
  print(" ".join(f for f in d["files"] if not any(m in f for m in sys.argv[2:])))' \
  $(SLICE_DESIGN) $(MACRO_NAMES))

$(SLICE_BUILD)/files.f: $(SLICE_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(SLICE_SOURCES)) > $@

.PHONY: slice-synth slice-floorplan slice-place slice-early-def slice-report \
  slice-check-floorplan slice-check-floorplan-test slice-equiv slice-equiv-placed slice-early

# synthesis
$(SLICE_BUILD)/synth.sum: $(SLICE_BUILD)/files.f $(addprefix $(PROJECT_DIR)/,$(SLICE_SOURCES)) \
    $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl $(DONT_USE_FILE) FORCE
	$(call checksum,$(ASAP7_SLOW_LIBS) $(MACRO_LIBS))

$(SLICE_BUILD)/synth/netlist.v: $(SLICE_BUILD)/synth.sum
	@echo "flow: synthesizing tsc_slice"
	SYNTH_TOP=tsc_slice SYNTH_FILES=$(SLICE_BUILD)/files.f SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" \
	SYNTH_DONT_USE=$(DONT_USE_FILE) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_OUT=$(SLICE_BUILD)/synth \
	$(SYNTH) > $(SLICE_BUILD)/synth.log 2>&1 || (tail -30 $(SLICE_BUILD)/synth.log; exit 1)
	cp $@ $(SLICE_BUILD)/synth/tsc_slice.v
	@grep -E '^(cells|registers|area|worst slack)' $(SLICE_BUILD)/synth/results.txt

slice-synth: $(SLICE_BUILD)/synth/netlist.v

# floorplan, macros, taps, power grid and the scan swap
$(SLICE_BUILD)/floorplan.sum: $(SLICE_BUILD)/synth/netlist.v $(SLICE_SDC) $(SLICE_CONFIG) \
    $(wildcard $(PROJECT_DIR)/flow/tsc_slice/*.tcl) $(COMMON)/scan_swap.tcl $(COMMON)/dont_use.tcl $(COMMON)/kit.mk \
    $(DONT_USE_FILE) FORCE
	$(call checksum,$(SLICE_WIDTH) $(SLICE_HEIGHT) $(SLICE_FLOW_ARGS))

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.sum
	@echo "flow: floorplan of tsc_slice"
	rm -rf $(SLICE_ORFS_HOME)
	$(SLICE_ORFS) synth
	$(SLICE_ORFS) do-floorplan
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_BUILD)/floorplan.sdc
	cp $(SLICE_RESULTS)/2_floorplan.odb $@

slice-floorplan: $(SLICE_BUILD)/floorplan.odb

# first global placement, scan stitch, placement and repair
$(SLICE_BUILD)/place.sum: $(SLICE_BUILD)/floorplan.odb $(COMMON)/scan_stitch.tcl $(COMMON)/place_repair.tcl \
    $(SLICE_CONFIG) FORCE
	$(call checksum,$(SLICE_FLOW_ARGS))

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.sum
	@echo "flow: placement of tsc_slice"
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_BUILD)/floorplan.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE_BUILD)/floorplan.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(SLICE_ORFS) do-place
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_BUILD)/place.sdc
	cp $(SLICE_RESULTS)/3_place.odb $@
	cp $(SLICE_ORFS_HOME)/reports/asap7/tsc_slice/base/scan_chains.txt $(SLICE_BUILD)/scan_chains.txt

slice-place: $(SLICE_BUILD)/place.odb

# placed DEF and netlist, for sign-off's early run and the equivalence check
$(SLICE_BUILD)/placed.def: $(SLICE_BUILD)/place.odb $(COMMON)/write_views.tcl
	WRITE_ODB=$< WRITE_DEF=$@ WRITE_VERILOG=$(SLICE_BUILD)/placed.v WRITE_LEF=$(SLICE_BUILD)/placed_abstract.lef \
	$(PNR) $(COMMON)/write_views.tcl

slice-early-def: $(SLICE_BUILD)/placed.def

# timing and congestion at placement
slice-report: $(SLICE_BUILD)/place.odb
	REPORT_ODB=$< REPORT_SDC=$(SLICE_BUILD)/place.sdc REPORT_DIR=$(SLICE_BUILD)/reports \
	REPORT_LIBS="$(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	$(PNR) $(COMMON)/report_place.tcl > $(SLICE_BUILD)/reports.log 2>&1 || (tail -30 $(SLICE_BUILD)/reports.log; exit 1)
	@grep -E '^(report|worst|tns|Total)' $(SLICE_BUILD)/reports.log

# floorplan and scan targets on the placed DEF
SLICE_CHECK = CHECK_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(MACRO_LEFS)" \
  CHECK_CONFIG=$(SLICE_CONFIG) $(PNR) $(PROJECT_DIR)/scripts/check_slice_floorplan.tcl

slice-check-floorplan: $(SLICE_BUILD)/placed.def slice-check-floorplan-test
	CHECK_DEF=$< $(SLICE_CHECK)

# The check must fail on a slice whose clock pin was moved to the south edge.
$(SLICE_BUILD)/bad_pin_south.def: $(SLICE_BUILD)/placed.def
	awk '/^ +- clk /{pin=1} pin && /FIXED|PLACED/ {sub(/\( [0-9]+ [0-9]+ \) N/, "( " $$4 " 42 ) S"); pin=0} 1' $< > $@

slice-check-floorplan-test: $(SLICE_BUILD)/bad_pin_south.def
	@echo "flow: the floorplan check must fail on $(notdir $<)"
	@if CHECK_DEF=$< $(SLICE_CHECK) > $(SLICE_BUILD)/bad_pin_south.log 2>&1; then \
	  echo "flow: FAIL, the check passed a clock pin on the south edge"; exit 1; \
	fi
	@grep 'pin clk on M5 at' $(SLICE_BUILD)/bad_pin_south.log
	@echo "flow: ok, the check failed on the moved pin"

# equivalence of the synthesized and of the placed, scan-stitched netlist
slice-equiv: $(SLICE_BUILD)/synth/netlist.v
	EQUIV_TOP=tsc_slice EQUIV_FILES=$(SLICE_BUILD)/files.f EQUIV_NETLIST=$< \
	EQUIV_STAGES=$(SLICE_BUILD)/synth/stages EQUIV_LIBS="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" \
	EQUIV_CLOCKS=clk EQUIV_WORK=$(SLICE_BUILD)/equiv_synth EQUIV_THREADS=$(TOOL_THREADS) $(EQUIV)

slice-equiv-placed: $(SLICE_BUILD)/placed.def
	EQUIV_TOP=tsc_slice EQUIV_FILES=$(SLICE_BUILD)/files.f EQUIV_NETLIST=$(SLICE_BUILD)/placed.v \
	EQUIV_STAGES=$(SLICE_BUILD)/synth/stages EQUIV_LIBS="$(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)" \
	EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_WORK=$(SLICE_BUILD)/equiv_placed EQUIV_THREADS=$(TOOL_THREADS) $(EQUIV)

# sign-off's constraint and tap checks on the placed slice
slice-early: $(SLICE_BUILD)/placed.def
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/tsc_slice.toml --early $<
