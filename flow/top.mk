# Top level flow

FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common/kit.mk
SIGNOFF ?= signoff

TOP_BUILD ?= $(PROJECT_DIR)/build/tsc_top
TOP_CONFIG := $(PROJECT_DIR)/flow/tsc_top/config.mk
TOP_SDC := $(PROJECT_DIR)/constraints/tsc_top_func.sdc
TOP_ORFS_HOME := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS_HOME)/results/asap7/tsc_top/base
TOP_REPORTS := $(TOP_ORFS_HOME)/reports/asap7/tsc_top/base
TOP_SCRIPTS := $(filter-out %/place_report.tcl,$(wildcard $(PROJECT_DIR)/flow/tsc_top/*.tcl))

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

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS_HOME) TOP_BUILD=$(TOP_BUILD) \
  DONT_USE_CELLS="$(DONT_USE_PATTERNS)" SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SLOW="$(TOP_SLICE_LIB_SLOW)" SLICE_LIB_FAST="$(TOP_SLICE_LIB_FAST)"

.PHONY: FORCE
FORCE:

.PHONY: top-outline top-synth top-floorplan top-place top-report top-early

# placeholder slice outline and ports, in the outline of the slice's floorplan
SLICE_OUTLINE := $(shell sed -n 's/^SLICE_\(WIDTH\|HEIGHT\) ?= *//p' $(PROJECT_DIR)/flow/tsc_slice/config.mk)
$(TOP_BUILD)/tsc_slice_placeholder.lef $(TOP_BUILD)/tsc_slice_ports.sv: $(PROJECT_DIR)/flow/tsc_top/slice_abstract.tcl \
    $(PROJECT_DIR)/flow/tsc_slice/config.mk
	@mkdir -p $(TOP_BUILD)
	tclsh $< $(SLICE_OUTLINE) $(TOP_BUILD)/tsc_slice_placeholder.lef $(TOP_BUILD)/tsc_slice_ports.sv

# die, core, slice origins and spine from the slice outline and the channels
SIDE_CHANNEL ?= 6
SLICE_GAP ?= 8
$(TOP_BUILD)/outline.mk: $(PROJECT_DIR)/flow/tsc_top/outline.tcl $(TOP_SLICE_LEF) $(TOP_BUILD)/channels.txt
	SIDE_CHANNEL=$(SIDE_CHANNEL) SLICE_GAP=$(SLICE_GAP) tclsh $< $(TOP_SLICE_LEF) $@

$(TOP_BUILD)/channels.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SIDE_CHANNEL) $(SLICE_GAP)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

top-outline: $(TOP_BUILD)/outline.mk

# synthesis, with the slice as a black box until its timing view exists
$(TOP_BUILD)/files.f: $(addprefix $(PROJECT_DIR)/,$(TOP_RTL))
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(TOP_RTL)) > $@

$(TOP_BUILD)/synth/tsc_top.v: $(TOP_BUILD)/files.f $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(DONT_USE_FILE) $(TOP_SLICE_LIB_SLOW)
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
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/tsc_top.v $(TOP_BUILD)/outline.mk $(TOP_SDC) $(TOP_CONFIG) \
    $(TOP_SCRIPTS) $(PROJECT_DIR)/flow/common/scan_swap.tcl
	@echo "flow: floorplan of tsc_top"
	rm -rf $(TOP_ORFS_HOME)
	$(TOP_ORFS) synth
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

top-floorplan: $(TOP_BUILD)/floorplan.odb

# first global placement, scan stitch, placement and repair
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(PROJECT_DIR)/flow/common/scan_stitch.tcl
	@echo "flow: placement of tsc_top"
	cp $< $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt

top-place: $(TOP_BUILD)/place.odb

# placed timing by clock, worst paths and global-route overflow
top-report: $(TOP_BUILD)/place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tsc_top/place_report.tcl > $(TOP_BUILD)/place_report.log 2>&1
	@grep -E '^placed|^routed estimate|GRT-9010' $(TOP_BUILD)/place_report.log

# placed DEF and netlist, for sign-off's early run
$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.odb $(PROJECT_DIR)/flow/common/write_views.tcl
	WRITE_ODB=$< WRITE_DEF=$@ WRITE_VERILOG=$(TOP_BUILD)/placed.v $(PNR) $(PROJECT_DIR)/flow/common/write_views.tcl

top-early: $(TOP_BUILD)/placed.def
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/tsc_top.toml --early $<
