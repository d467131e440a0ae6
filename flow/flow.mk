# Flow targets

FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common/kit.mk
include $(PROJECT_DIR)/flow/common/extract.mk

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
# Paths count from the project's root, and a file list's own paths too, so
# that a checkout elsewhere with an old build/ redoes nothing.
define checksum
	@mkdir -p $(@D)
	@for input in $(filter-out FORCE,$^); do \
	  case $$input in \
	    *.f) echo "$$(sed 's|$(PROJECT_DIR)/||g' $$input | sha256sum | cut -d' ' -f1)  $$input" ;; \
	    *) sha256sum $$input ;; \
	  esac; \
	done | sed 's|  $(PROJECT_DIR)/|  |' > $@.new
	@echo "$(patsubst $(PROJECT_DIR)/%,%,$(1))" >> $@.new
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

# ---------------------------------------------------------------------------
# slice: clock tree, routing, finishing and views for the top

SLICE_ROUTE_CONFIG := $(PROJECT_DIR)/flow/tsc_slice/route.mk
SLICE_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_ROUTE_CONFIG) WORK_HOME=$(SLICE_ORFS_HOME) SLICE_BUILD=$(SLICE_BUILD) \
  DONT_USE_CELLS="$(DONT_USE_PATTERNS)" $(SLICE_FLOW_ARGS)
SLICE_LOGS := $(SLICE_ORFS_HOME)/logs/asap7/tsc_slice/base
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_EARLY_VIEWS := $(SLICE_BUILD)/views_early
SLICE_ROUTE_INPUTS := $(SLICE_ROUTE_CONFIG) $(SLICE_CONFIG) $(TOOLS_DIR)/tools.mk $(COMMON)/kit.mk $(DONT_USE_FILE)
LAYOUT_TYPICAL_LIBS := $(call asap7_libs,$(LAYOUT_VT),TT)

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final slice-views slice-views-early slice-route-report \
  slice-clock-layers slice-equiv-final slice-route-check

# Copy a stage's input database and constraints into the flow's folder.
define restore_stage
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_BUILD)/$(1).odb $(SLICE_RESULTS)/$(2).odb
	cp $(SLICE_BUILD)/$(1).sdc $(SLICE_RESULTS)/$(2).sdc
endef

# clock tree, macro clocks and repair at both corners
$(SLICE_BUILD)/cts.sum: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/place.sdc $(SLICE_ROUTE_INPUTS) \
    $(COMMON)/clock_prepare.tcl $(COMMON)/clock_finish.tcl FORCE
	$(call checksum,$(SLICE_FLOW_ARGS))

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.sum
	@echo "flow: clock tree of tsc_slice"
	$(call restore_stage,place,3_place)
	$(SLICE_ROUTE_ORFS) do-cts
	cp $(SLICE_RESULTS)/4_cts.sdc $(SLICE_BUILD)/cts.sdc
	cp $(SLICE_RESULTS)/4_cts.odb $@

slice-cts: $(SLICE_BUILD)/cts.odb

# global route, with repair on its parasitics
$(SLICE_BUILD)/grt.sum: $(SLICE_BUILD)/cts.odb $(SLICE_ROUTE_INPUTS) $(COMMON)/route_prepare.tcl FORCE
	$(call checksum,$(SLICE_FLOW_ARGS))

$(SLICE_BUILD)/grt.odb: $(SLICE_BUILD)/grt.sum
	@echo "flow: global route of tsc_slice"
	$(call restore_stage,cts,4_cts)
	$(SLICE_ROUTE_ORFS) do-grt
	cp $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_BUILD)/grt.sdc
	cp $(SLICE_RESULTS)/5_1_grt.odb $@
	@grep -E 'Total|^M[0-9]' $(SLICE_LOGS)/5_1_grt.log | tail -12

slice-grt: $(SLICE_BUILD)/grt.odb

# detailed route, antenna repair and filler cells
$(SLICE_BUILD)/route.sum: $(SLICE_BUILD)/grt.odb $(SLICE_ROUTE_INPUTS) FORCE
	$(call checksum,$(SLICE_FLOW_ARGS))

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.sum
	@echo "flow: detailed route of tsc_slice"
	$(call restore_stage,grt,5_1_grt)
	$(SLICE_ROUTE_ORFS) do-route
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_BUILD)/route.sdc
	cp $(SLICE_RESULTS)/5_route.odb $@

slice-route: $(SLICE_BUILD)/route.odb

# Hold repair on the extracted wires of the routed slice, for the ends that
# routing took under the hold margin.
SLICE_FILL_CELLS := $(foreach vt,$(LAYOUT_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
SLICE_ECO_HOLD_MARGIN ?= 5

$(SLICE_BUILD)/eco.sum: $(SLICE_BUILD)/route.odb $(SLICE_ROUTE_INPUTS) $(COMMON)/eco_repair.tcl FORCE
	$(call checksum,$(SLICE_ECO_HOLD_MARGIN))

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.sum
	@echo "flow: hold repair of the routed tsc_slice"
	@mkdir -p $(SLICE_BUILD)/reports_eco
	ECO_SLOW_LIBS="$(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)" ECO_FAST_LIBS="$(LAYOUT_FAST_LIBS) $(MACRO_LIBS)" \
	ECO_ODB=$(SLICE_BUILD)/route.odb ECO_SDC=$(SLICE_BUILD)/route.sdc ECO_OUT=$@ \
	ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_HOLD_ARGS="$(ECO_HOLD_TOOL_ARGS)" ECO_RULES=$(PLATFORM_DIR_ASAP7)/rcx_patterns.rules \
	ECO_REPORTS=$(SLICE_BUILD)/reports_eco PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	DONT_USE_CELLS="$(DONT_USE_PATTERNS)" FILL_CELLS="$(SLICE_FILL_CELLS)" \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	$(PNR) $(COMMON)/eco_repair.tcl > $(SLICE_BUILD)/reports_eco/eco.log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/reports_eco/eco.log; exit 1)
	cp $(SLICE_BUILD)/route.sdc $(SLICE_BUILD)/eco.sdc
	@grep -E '^(eco|worst|tns)' $(SLICE_BUILD)/reports_eco/eco.log

slice-eco: $(SLICE_BUILD)/eco.odb

# Final database, DEF, netlist, parasitics and GDS. The parasitics come
# from the open tool's extraction, as sign-off's do.
SLICE_RC_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(MACRO_LEFS)
$(SLICE_BUILD)/final.sum: $(SLICE_BUILD)/eco.odb $(SLICE_ROUTE_INPUTS) $(EXTRACT_TCL) FORCE
	$(call checksum,$(SLICE_FLOW_ARGS))

$(SLICE_FINAL)/tsc_slice.def: $(SLICE_BUILD)/final.sum
	@echo "flow: final views of tsc_slice"
	$(call restore_stage,eco,5_route)
	$(SLICE_ROUTE_ORFS) do-finish
	$(SLICE_ROUTE_ORFS) do-gds
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_FINAL)/tsc_slice.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_FINAL)/tsc_slice.sdc
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/tsc_slice.v
	$(call extract_rc,$(SLICE_RESULTS)/6_final.def,$(SLICE_RC_LEFS),$(SLICE_FINAL)/tsc_slice.spef)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/tsc_slice.gds
	cp $(SLICE_RESULTS)/6_final.def $@

slice-final: $(SLICE_FINAL)/tsc_slice.def

# Views for the top: the abstract, and one Liberty view a corner, each
# written in a session with that corner alone, from constraints without the
# driving cells, which would count into every arc.
view_libs = $(if $(filter slow,$(1)),$(LAYOUT_SLOW_LIBS),$(if $(filter fast,$(1)),$(LAYOUT_FAST_LIBS),$(LAYOUT_TYPICAL_LIBS))) $(MACRO_LIBS)
define write_view
	VIEW_LIBS="$(call view_libs,$(1))" VIEW_ODB=$(2) VIEW_SDC=$(3)/tsc_slice_views.sdc VIEW_TREE=1 \
	VIEW_PARASITICS=$(4) VIEW_CORNER=$(1) \
	VIEW_LIB_OUT=$(3)/tsc_slice_$(1).lib VIEW_LEF_OUT=$(5) PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	$(PNR) $(COMMON)/write_timing_views.tcl > $(3)/$(1).log 2>&1 || (tail -20 $(3)/$(1).log; exit 1)
	@grep -E '^(views|worst)' $(3)/$(1).log

endef

$(SLICE_VIEWS)/tsc_slice_views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_VIEWS)/tsc_slice.lef: $(SLICE_FINAL)/tsc_slice.def $(SLICE_VIEWS)/tsc_slice_views.sdc $(COMMON)/write_timing_views.tcl \
    $(COMMON)/clock_tree_paths.tcl
	$(call write_view,slow,$(SLICE_FINAL)/tsc_slice.odb,$(SLICE_VIEWS),$(SLICE_FINAL)/tsc_slice.spef,$@)
	$(call write_view,fast,$(SLICE_FINAL)/tsc_slice.odb,$(SLICE_VIEWS),$(SLICE_FINAL)/tsc_slice.spef,)
	$(call write_view,typical,$(SLICE_FINAL)/tsc_slice.odb,$(SLICE_VIEWS),$(SLICE_FINAL)/tsc_slice.spef,)

slice-views: $(SLICE_VIEWS)/tsc_slice.lef

# Provisional views from the database after the tree, on estimated wires,
# so that the top can time against real arcs before the slice is routed.
$(SLICE_EARLY_VIEWS)/tsc_slice_views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_EARLY_VIEWS)/tsc_slice.lef: $(SLICE_BUILD)/cts.odb $(SLICE_EARLY_VIEWS)/tsc_slice_views.sdc \
    $(COMMON)/write_timing_views.tcl $(COMMON)/clock_tree_paths.tcl
	$(call write_view,slow,$(SLICE_BUILD)/cts.odb,$(SLICE_EARLY_VIEWS),placement,$@)
	$(call write_view,fast,$(SLICE_BUILD)/cts.odb,$(SLICE_EARLY_VIEWS),placement,)

slice-views-early: $(SLICE_EARLY_VIEWS)/tsc_slice.lef

# timing, clock tree and utilization of the routed slice, one session for
# each mode and corner
SLICE_ROUTED_REPORTS := $(SLICE_BUILD)/reports_routed
define report_routed
	REPORT_LIBS="$(call view_libs,$(2))" REPORT_ODB=$(SLICE_FINAL)/tsc_slice.odb \
	REPORT_SDC=$(PROJECT_DIR)/constraints/tsc_slice_$(1).sdc REPORT_MODE=$(1) REPORT_CORNER=$(2) \
	REPORT_RULES=$(PLATFORM_DIR_ASAP7)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	REPORT_LOG=$(SLICE_ROUTED_REPORTS)/$(1)_$(2).log $(PNR) $(COMMON)/report_routed.tcl > $(SLICE_ROUTED_REPORTS)/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(SLICE_ROUTED_REPORTS)/$(1)_$(2).log; exit 1)
	@grep -E '^(report|worst|tns)' $(SLICE_ROUTED_REPORTS)/$(1)_$(2).log

endef

slice-route-report: $(SLICE_FINAL)/tsc_slice.def $(COMMON)/report_routed.tcl
	@mkdir -p $(SLICE_ROUTED_REPORTS)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call report_routed,$(mode),$(corner))))

# equivalence of the final netlist with the RTL
slice-equiv-final: $(SLICE_FINAL)/tsc_slice.def
	EQUIV_TOP=tsc_slice EQUIV_FILES=$(SLICE_BUILD)/files.f EQUIV_NETLIST=$(SLICE_FINAL)/tsc_slice.v \
	EQUIV_STAGES=$(SLICE_BUILD)/synth/stages EQUIV_LIBS="$(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)" \
	EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_WORK=$(SLICE_BUILD)/equiv_final EQUIV_THREADS=$(TOOL_THREADS) $(EQUIV)

# wire of the clock trunks by layer, with every piece off M5 and M6
slice-clock-layers: $(SLICE_FINAL)/tsc_slice.def $(COMMON)/report_clock_layers.tcl
	@mkdir -p $(SLICE_ROUTED_REPORTS)
	REPORT_ODB=$(SLICE_FINAL)/tsc_slice.odb TRUNK_LAYERS="M5 M6" \
	$(PNR) $(COMMON)/report_clock_layers.tcl > $(SLICE_ROUTED_REPORTS)/clock_layers.log 2>&1 \
	  || (tail -20 $(SLICE_ROUTED_REPORTS)/clock_layers.log; exit 1)
	@grep '^clock layers' $(SLICE_ROUTED_REPORTS)/clock_layers.log | head -8

# sign-off's layout and timing checks on the routed slice, short of a whole run
slice-route-check: $(SLICE_FINAL)/tsc_slice.def
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/tsc_slice.toml -j $(TOOL_THREADS) \
	  --only slack,electrical,clocks,placement,routing --out build/signoff-slice-check
