# Top level flow

FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common/kit.mk
include $(PROJECT_DIR)/flow/common/extract.mk
SIGNOFF ?= signoff

TOP_BUILD ?= $(PROJECT_DIR)/build/tsc_top
TOP_CONFIG := $(PROJECT_DIR)/flow/tsc_top/config.mk
TOP_SDC := $(PROJECT_DIR)/constraints/tsc_top_func.sdc
TOP_ORFS_HOME := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS_HOME)/results/asap7/tsc_top/base
TOP_REPORTS := $(TOP_ORFS_HOME)/reports/asap7/tsc_top/base
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(PROJECT_DIR)/flow/tsc_top/,floorplan.tcl bus_stages.tcl pin_place.tcl \
  macro_place.tcl pdn.tcl crossings.tcl) $(PROJECT_DIR)/flow/common/scan_swap.tcl

# Slice views: the placed slice's once written, else the placeholder outline.
SLICE_VIEWS ?= $(PROJECT_DIR)/build/tsc_slice/views
ifneq ($(wildcard $(SLICE_VIEWS)/tsc_slice.lef),)
TOP_SLICE_LEF := $(SLICE_VIEWS)/tsc_slice.lef
TOP_SLICE_LIB_SLOW := $(SLICE_VIEWS)/tsc_slice_slow.lib
TOP_SLICE_LIB_FAST := $(SLICE_VIEWS)/tsc_slice_fast.lib
else
TOP_SLICE_LEF := $(TOP_BUILD)/tsc_slice_placeholder.lef
TOP_SLICE_LIB_SLOW :=
TOP_SLICE_LIB_FAST :=
endif

# The top's RTL. The slice is read for its ports only, from its own top
# module or, before that exists, from the placeholder's port list.
TOP_RTL := $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
TOP_RTL := rtl/tsc_pkg.sv $(filter-out rtl/tsc_pkg.sv rtl/tsc_slice_%.sv rtl/tsc_bank_ram.sv rtl/tsc_ctx_ram.sv,$(TOP_RTL))
ifeq ($(wildcard $(PROJECT_DIR)/rtl/tsc_slice.sv),)
TOP_RTL += build/tsc_top/tsc_slice_ports.sv
endif

# inputs of every stage from the floorplan on: settings, tools, the kit and
# the slice's views
TOP_STAGE_INPUTS = $(TOP_CONFIG) $(TOOLS_DIR)/tools.mk $(PROJECT_DIR)/flow/common/kit.mk $(DONT_USE_FILE) \
  $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS_HOME) TOP_BUILD=$(TOP_BUILD) \
  DONT_USE_CELLS="$(DONT_USE_PATTERNS)" SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SLOW="$(TOP_SLICE_LIB_SLOW)" SLICE_LIB_FAST="$(TOP_SLICE_LIB_FAST)"

.PHONY: FORCE
FORCE:

.PHONY: top-outline top-synth top-floorplan top-place top-spares top-report top-early

# placeholder slice outline and ports, in the outline of the slice's floorplan
SLICE_OUTLINE := $(shell sed -n 's/^SLICE_\(WIDTH\|HEIGHT\) ?= *//p' $(PROJECT_DIR)/flow/tsc_slice/config.mk)
$(TOP_BUILD)/tsc_slice_placeholder.lef $(TOP_BUILD)/tsc_slice_ports.sv: $(PROJECT_DIR)/flow/tsc_top/slice_abstract.tcl \
    $(PROJECT_DIR)/flow/tsc_slice/config.mk
	@mkdir -p $(TOP_BUILD)
	tclsh $< $(SLICE_OUTLINE) $(TOP_BUILD)/tsc_slice_placeholder.lef $(TOP_BUILD)/tsc_slice_ports.sv

# die, core, slice origins and spine from the slice outline and the channels
SIDE_CHANNEL ?= 6
SLICE_GAP ?= 8
$(TOP_BUILD)/outline.sum: $(PROJECT_DIR)/flow/tsc_top/outline.tcl $(TOP_SLICE_LEF) FORCE
	$(call checksum,$(SIDE_CHANNEL) $(SLICE_GAP))

$(TOP_BUILD)/outline.mk: $(TOP_BUILD)/outline.sum
	SIDE_CHANNEL=$(SIDE_CHANNEL) SLICE_GAP=$(SLICE_GAP) tclsh $(PROJECT_DIR)/flow/tsc_top/outline.tcl $(TOP_SLICE_LEF) $@

top-outline: $(TOP_BUILD)/outline.mk

# synthesis, with the slice as a black box until its timing view exists
$(TOP_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(TOP_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/synth.sum: $(TOP_BUILD)/files.f $(addprefix $(PROJECT_DIR)/,$(TOP_RTL)) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl \
    $(DONT_USE_FILE) $(TOP_SLICE_LIB_SLOW) FORCE
	$(call checksum,$(ASAP7_SLOW_LIBS))

$(TOP_BUILD)/synth/tsc_top.v: $(TOP_BUILD)/synth.sum
	@echo "flow: synthesizing tsc_top"
	SYNTH_TOP=tsc_top SYNTH_FILES=$(TOP_BUILD)/files.f SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(ASAP7_SLOW_LIBS) $(TOP_SLICE_LIB_SLOW)" \
	SYNTH_BLACKBOXES="$(if $(TOP_SLICE_LIB_SLOW),,tsc_slice)" \
	SYNTH_DONT_USE=$(DONT_USE_FILE) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_OUT=$(TOP_BUILD)/synth \
	$(SYNTH) > $(TOP_BUILD)/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth.log; exit 1)
	cp $(TOP_BUILD)/synth/netlist.v $@
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_BUILD)/synth/results.txt

top-synth: $(TOP_BUILD)/synth/tsc_top.v

# floorplan, slices, pins, taps, power grid, scan swap and bus stage fences
$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth/tsc_top.v $(TOP_BUILD)/outline.mk $(TOP_SDC) $(TOP_STAGE_INPUTS) \
    $(TOP_FLOORPLAN_SCRIPTS) FORCE
	$(call checksum)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	@echo "flow: floorplan of tsc_top"
	rm -rf $(TOP_ORFS_HOME)
	$(TOP_ORFS) synth
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

top-floorplan: $(TOP_BUILD)/floorplan.odb

# first global placement, scan stitch, placement and repair
$(TOP_BUILD)/place.sum: $(TOP_BUILD)/floorplan.odb $(TOP_STAGE_INPUTS) $(PROJECT_DIR)/flow/common/scan_stitch.tcl \
    $(PROJECT_DIR)/flow/tsc_top/global_place.tcl $(PROJECT_DIR)/flow/tsc_top/spine_heights.tcl \
    $(PROJECT_DIR)/flow/tsc_top/pin_place.tcl FORCE
	$(call checksum,$(PLACE_SEED))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sum
	@echo "flow: placement of tsc_top"
	$(call top_restore,floorplan,2_floorplan)
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place.sdc
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	cp $(TOP_RESULTS)/3_place.odb $@

top-place: $(TOP_BUILD)/place.odb

# spare groups over the spine and the bus stage columns
$(TOP_BUILD)/spares.sum: $(TOP_BUILD)/place.odb $(TOP_STAGE_INPUTS) $(PROJECT_DIR)/flow/tsc_top/spares.tcl FORCE
	$(call checksum)

$(TOP_BUILD)/spares.odb: $(TOP_BUILD)/spares.sum
	@echo "flow: spare groups of tsc_top"
	$(call top_restore,place,3_place)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tsc_top/spares.tcl > $(TOP_BUILD)/spares.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/spares.log; exit 1)
	cp $(TOP_BUILD)/place.sdc $(TOP_BUILD)/spares.sdc
	cp $(TOP_RESULTS)/3_spares.odb $@
	@grep -E '^spares: [0-9]+ groups' $(TOP_BUILD)/spares.log

top-spares: $(TOP_BUILD)/spares.odb

# placed timing by clock, worst paths and global-route overflow
top-report: $(TOP_BUILD)/place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tsc_top/place_report.tcl > $(TOP_BUILD)/place_report.log 2>&1
	@grep -E '^placed|^routed estimate|$(GRT_OVER_CAPACITY_RE)' $(TOP_BUILD)/place_report.log

# placed DEF and netlist, for sign-off's early run
$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.odb $(PROJECT_DIR)/flow/common/write_views.tcl
	WRITE_ODB=$< WRITE_DEF=$@ WRITE_VERILOG=$(TOP_BUILD)/placed.v $(PNR) $(PROJECT_DIR)/flow/common/write_views.tcl

top-early: $(TOP_BUILD)/placed.def
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/tsc_top.toml --early $<

# ---------------------------------------------------------------------------
# top: clock tree, routing, finishing

TOP_ROUTE_CONFIG := $(PROJECT_DIR)/flow/tsc_top/route.mk
TOP_LOGS := $(TOP_ORFS_HOME)/logs/asap7/tsc_top/base
TOP_FINAL := $(TOP_BUILD)/final
TOP_SLICE_GDS := $(PROJECT_DIR)/build/tsc_slice/final/tsc_slice.gds
TOP_ROUTE_INPUTS := $(TOP_ROUTE_CONFIG) $(TOP_STAGE_INPUTS)
TOP_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROUTE_CONFIG) WORK_HOME=$(TOP_ORFS_HOME) TOP_BUILD=$(TOP_BUILD) \
  DONT_USE_CELLS="$(DONT_USE_PATTERNS)" SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SLOW="$(TOP_SLICE_LIB_SLOW)" SLICE_LIB_FAST="$(TOP_SLICE_LIB_FAST)" SLICE_GDS=$(TOP_SLICE_GDS)
TOP_LAYOUT_SLOW_LIBS = $(LAYOUT_SLOW_LIBS) $(TOP_SLICE_LIB_SLOW)
TOP_LAYOUT_FAST_LIBS = $(LAYOUT_FAST_LIBS) $(TOP_SLICE_LIB_FAST)
TOP_FILL_CELLS := $(foreach vt,$(LAYOUT_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: top-cts top-grt top-route top-eco top-final top-stage-report top-clock-layers top-route-check

# Copy a stage's input database and constraints into the flow's folder.
define top_restore
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/$(1).odb $(TOP_RESULTS)/$(2).odb
	cp $(TOP_BUILD)/$(1).sdc $(TOP_RESULTS)/$(2).sdc
endef

# trunk and H-tree, the trees below them, the balance and repair
$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/spares.odb $(TOP_ROUTE_INPUTS) \
    $(PROJECT_DIR)/flow/tsc_top/clock_tree.tcl $(PROJECT_DIR)/flow/tsc_top/clock_balance.tcl FORCE
	$(call checksum)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sum
	@echo "flow: clock tree of tsc_top"
	$(call top_restore,spares,3_place)
	$(TOP_ROUTE_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@
	@grep -E '^(clock|balance):' $(TOP_LOGS)/4_1_cts.log

top-cts: $(TOP_BUILD)/cts.odb

# global route, with repair on its parasitics
$(TOP_BUILD)/grt.sum: $(TOP_BUILD)/cts.odb $(TOP_ROUTE_INPUTS) $(PROJECT_DIR)/flow/common/route_prepare.tcl FORCE
	$(call checksum)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.sum
	@echo "flow: global route of tsc_top"
	$(call top_restore,cts,4_cts)
	$(TOP_ROUTE_ORFS) do-grt
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt.sdc
	cp $(TOP_RESULTS)/route.guide $(TOP_BUILD)/grt.guide
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	cp $(TOP_LOGS)/5_1_grt.log $(TOP_BUILD)/grt.log
	@grep -E 'Total|^M[0-9]' $(TOP_LOGS)/5_1_grt.log | tail -9

top-grt: $(TOP_BUILD)/grt.odb

# detailed route, antenna repair and filler cells
$(TOP_BUILD)/route.sum: $(TOP_BUILD)/grt.odb $(TOP_ROUTE_INPUTS) $(PROJECT_DIR)/flow/tsc_top/route_finish.tcl FORCE
	$(call checksum)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sum
	@echo "flow: detailed route of tsc_top"
	$(call top_restore,grt,5_1_grt)
	cp $(TOP_BUILD)/grt.guide $(TOP_RESULTS)/route.guide
	$(TOP_ROUTE_ORFS) do-route
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

top-route: $(TOP_BUILD)/route.odb

# Repair of the last misses on the extracted wires of the routed top:
# clock nets whose edges come near the limit, setup, hold, and router
# violations. The hold margin of 10 ps at the fast corner keeps sign-off's
# hold positive through a rebuild: with 5 ps the flow read +3.0 ps where
# sign-off read +0.4 ps.
TOP_ECO_HOLD_MARGIN ?= 10
# Clock nets whose loads see an edge over 38 ps, the margin that a later
# metal-only fix needs under the 40 ps limit, get repeaters toward their far
# loads. The router detoured one two-load tree net by 37 um, which read
# 39.7 ps; with its repeaters the worst clock pin read 34.9 ps. (Release
# 1.0 split such nets with a copy of the driver instead, and three of them
# came out at 41 to 52 ps.)
TOP_ECO_CLOCK_SLEW ?= 38
TOP_ECO_SLEW_MARGIN ?= 15
# A trunk's wire off its layers within this many um of one of its pins is
# the way into the pin, as the project's trunk check counts it; further
# out, the repair routes the trunk again.
TOP_ECO_TRUNK_PIN_UM ?= 2
TOP_ECO_SCRIPTS := $(PROJECT_DIR)/flow/tsc_top/eco.tcl $(PROJECT_DIR)/flow/tsc_top/route_finish.tcl \
  $(PROJECT_DIR)/flow/tsc_top/trunk_mend.tcl $(NET_LAYERS_TCL) $(EXTRACT_TCL)
$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.odb $(TOP_ROUTE_INPUTS) $(TOP_ECO_SCRIPTS) FORCE
	$(call checksum,$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_TRUNK_PIN_UM))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sum
	@echo "flow: repair of the routed tsc_top"
	@mkdir -p $(TOP_BUILD)/reports_eco
	ECO_SLOW_LIBS="$(TOP_LAYOUT_SLOW_LIBS)" ECO_FAST_LIBS="$(TOP_LAYOUT_FAST_LIBS)" \
	ECO_ODB=$(TOP_BUILD)/route.odb ECO_SDC=$(TOP_BUILD)/route.sdc ECO_OUT=$@ \
	ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_HOLD_ARGS="$(ECO_HOLD_TOOL_ARGS)" \
	ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_TRUNK_LAYERS=M6-M7 \
	ECO_TRUNK_PIN_UM=$(TOP_ECO_TRUNK_PIN_UM) ECO_TRUNK_MEND=$(PROJECT_DIR)/flow/tsc_top/trunk_mend.tcl \
	ECO_CLOCK_REPEATER=BUFx12f_ASAP7_75t_L \
	ECO_ROUTE_FINISH=$(PROJECT_DIR)/flow/tsc_top/route_finish.tcl ECO_RULES=$(PLATFORM_DIR_ASAP7)/rcx_patterns.rules \
	ECO_REPORTS=$(TOP_BUILD)/reports_eco PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	RC_LEFS="$(TOP_RC_LEFS)" EXTRACT_TCL=$(EXTRACT_TCL) ECO_THREADS=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(DONT_USE_PATTERNS)" FILL_CELLS="$(TOP_FILL_CELLS)" \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	$(PNR) $(PROJECT_DIR)/flow/tsc_top/eco.tcl > $(TOP_BUILD)/reports_eco/eco.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/reports_eco/eco.log; exit 1)
	cp $(TOP_BUILD)/route.sdc $(TOP_BUILD)/eco.sdc
	@grep -E '^(eco|route|worst|tns)' $(TOP_BUILD)/reports_eco/eco.log

top-eco: $(TOP_BUILD)/eco.odb

# Parasitics of the routed top as sign-off extracts them, in the open tool,
# whose extraction keeps a long run as one resistor. The router's own reads
# the far end of such a run faster.
TOP_RC_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_SLICE_LEF)

# final database, DEF, netlist, parasitics and GDS with the slices merged in
$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.odb $(TOP_ROUTE_INPUTS) $(TOP_SLICE_GDS) $(PROJECT_DIR)/flow/tsc_top/final_report.tcl \
    $(EXTRACT_TCL) FORCE
	$(call checksum)

$(TOP_FINAL)/tsc_top.def: $(TOP_BUILD)/final.sum
	@echo "flow: final views of tsc_top"
	$(call top_restore,eco,5_route)
	$(TOP_ROUTE_ORFS) do-finish
	$(TOP_ROUTE_ORFS) do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/tsc_top.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/tsc_top.sdc
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/tsc_top.v
	$(call extract_rc,$(TOP_RESULTS)/6_final.def,$(TOP_RC_LEFS),$(TOP_FINAL)/tsc_top.spef)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/tsc_top.gds
	cp $(TOP_RESULTS)/6_final.def $@

top-final: $(TOP_FINAL)/tsc_top.def

# Timing at both corners, clock arrivals, slew and area of one stage's
# database: make top-stage-report STAGE=cts (grt, route, eco)
STAGE ?= route
TOP_STAGE_PARASITICS = $(if $(filter cts,$(STAGE)),placement,$(if $(filter grt,$(STAGE)),global_routing,extract))
TOP_REPORTS_ROUTED := $(TOP_BUILD)/reports_routed

top-stage-report: $(TOP_BUILD)/$(STAGE).odb $(PROJECT_DIR)/flow/tsc_top/stage_report.tcl
	@mkdir -p $(TOP_REPORTS_ROUTED)
	REPORT_SLOW_LIBS="$(TOP_LAYOUT_SLOW_LIBS)" REPORT_FAST_LIBS="$(TOP_LAYOUT_FAST_LIBS)" \
	REPORT_SLICE_SLOW=$(TOP_SLICE_LIB_SLOW) REPORT_SLICE_FAST=$(TOP_SLICE_LIB_FAST) \
	REPORT_ODB=$< REPORT_SDC=$(TOP_BUILD)/$(STAGE).sdc REPORT_LABEL=$(STAGE) REPORT_PARASITICS=$(TOP_STAGE_PARASITICS) \
	REPORT_RULES=$(PLATFORM_DIR_ASAP7)/rcx_patterns.rules REPORT_DIR=$(TOP_REPORTS_ROUTED) PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	$(PNR) $(PROJECT_DIR)/flow/tsc_top/stage_report.tcl > $(TOP_REPORTS_ROUTED)/$(STAGE).log 2>&1 \
	  || (tail -20 $(TOP_REPORTS_ROUTED)/$(STAGE).log; exit 1)
	@grep '^report:' $(TOP_REPORTS_ROUTED)/$(STAGE).log

# wire of the clock trunks by layer, with every piece off M6 and M7
top-clock-layers: $(TOP_FINAL)/tsc_top.def $(PROJECT_DIR)/flow/common/report_clock_layers.tcl
	@mkdir -p $(TOP_REPORTS_ROUTED)
	REPORT_ODB=$(TOP_FINAL)/tsc_top.odb TRUNK_LAYERS="M6 M7" \
	$(PNR) $(PROJECT_DIR)/flow/common/report_clock_layers.tcl > $(TOP_REPORTS_ROUTED)/clock_layers.log 2>&1 \
	  || (tail -20 $(TOP_REPORTS_ROUTED)/clock_layers.log; exit 1)
	@grep '^clock layers' $(TOP_REPORTS_ROUTED)/clock_layers.log | head -10

# sign-off's layout and timing checks on the routed top, short of a whole run
top-route-check: $(TOP_FINAL)/tsc_top.def
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/tsc_top.toml -j $(TOOL_THREADS) \
	  --only slack,electrical,clocks,placement,routing,grid --out build/signoff-top-check
