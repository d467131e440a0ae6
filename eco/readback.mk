# Release 1.2: configuration read-back, as a patch on a copy of the sources

READBACK_BUILD := build/readback
READBACK_SRC := $(READBACK_BUILD)/src
READBACK_PATCHES := $(sort $(wildcard eco/readback/*.patch))
READBACK_COPIED := rtl tb macros tests/cases tools/tools.mk

.PHONY: readback-source readback-bench readback-bench-sim readback-bench-must-fail readback-synth readback-eco readback-final

# Copy the released sources and apply every patch of the change in name
# order. The copy is made again whenever a source or a patch changes.
$(READBACK_SRC)/.patched: $(READBACK_PATCHES) $(shell find rtl tb macros tests/cases -type f) tools/tools.mk
	@echo "readback: patching a copy of the sources"
	rm -rf $(READBACK_SRC)
	mkdir -p $(READBACK_SRC)/tests $(READBACK_SRC)/tools
	cp -r rtl tb macros $(READBACK_SRC)/
	cp -r tests/cases $(READBACK_SRC)/tests/
	cp tools/tools.mk $(READBACK_SRC)/tools/
	for patch in $(READBACK_PATCHES); do \
	  echo "readback: $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(READBACK_SRC) < $$patch || exit 1; \
	done
	@touch $@

readback-source: $(READBACK_SRC)/.patched

# the patched testbench's runs, in the copy's own folder
READBACK_BENCH = $(MAKE) --no-print-directory -C $(READBACK_SRC) -f tools/tools.mk -f tb/bench.mk

readback-bench: $(READBACK_SRC)/.patched
	$(READBACK_BENCH) bench

readback-bench-sim: $(READBACK_SRC)/.patched
	$(READBACK_BENCH) bench-sim

readback-bench-must-fail: $(READBACK_SRC)/.patched
	$(READBACK_BENCH) bench-must-fail

# The patched top synthesized as release 1.1's top is, for the equivalence
# of the ECO netlist and as the reference of the patch.
READBACK_SYNTH := $(READBACK_BUILD)/synth
READBACK_TOP_RTL = $(patsubst rtl/%,$(READBACK_SRC)/rtl/%,$(TOP_RTL))

$(READBACK_BUILD)/files.f: $(READBACK_SRC)/.patched
	@printf '%s\n' $(abspath $(READBACK_TOP_RTL)) > $@

$(READBACK_SYNTH)/tsc_top.v: $(READBACK_BUILD)/files.f $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(DONT_USE_FILE) $(TOP_SLICE_LIB_SLOW)
	@echo "readback: synthesizing the patched tsc_top"
	SYNTH_TOP=tsc_top SYNTH_FILES=$(abspath $<) SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(ASAP7_SLOW_LIBS) $(TOP_SLICE_LIB_SLOW)" \
	SYNTH_BLACKBOXES="$(if $(TOP_SLICE_LIB_SLOW),,tsc_slice)" \
	SYNTH_DONT_USE=$(DONT_USE_FILE) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_OUT=$(abspath $(READBACK_SYNTH)) \
	$(SYNTH) > $(READBACK_BUILD)/synth.log 2>&1 || (tail -30 $(READBACK_BUILD)/synth.log; exit 1)
	cp $(READBACK_SYNTH)/netlist.v $@
	@grep -E '^(cells|registers|area|worst slack)' $(READBACK_SYNTH)/results.txt

readback-synth: $(READBACK_SYNTH)/tsc_top.v

# The patched netlist with release 1.1's scan chains, stitched in the order
# that its placement recorded, so that every scan connection of the routed
# top still serves.
$(READBACK_BUILD)/scan.v: $(READBACK_SYNTH)/tsc_top.v $(TOP_BUILD)/place.odb eco/readback/scan_netlist.tcl \
    flow/common/scan_swap.tcl
	@echo "readback: scan chains of release 1.1 on the patched netlist"
	NETLIST_LEFS="$(TOP_RC_LEFS)" NETLIST_LIBS="$(TOP_LAYOUT_SLOW_LIBS)" NETLIST_IN=$< \
	NETLIST_CHAINS=$(TOP_BUILD)/scan_chains.txt NETLIST_SCAN_SWAP=$(abspath flow/common/scan_swap.tcl) \
	SCAN_ENABLE=scan_en SCAN_IN=scan_in SCAN_OUT=scan_out SCAN_RESET_PORTS="rst_n bus_rst_n" NETLIST_OUT=$@ \
	$(PNR) eco/readback/scan_netlist.tcl > $(READBACK_BUILD)/scan.log 2>&1 || (tail -20 $(READBACK_BUILD)/scan.log; exit 1)
	@grep '^readback:' $(READBACK_BUILD)/scan.log

# The ECO stage on the routed top of release 1.1 as make rebuilds it.
READBACK_ECO_REPORTS := $(READBACK_BUILD)/reports_eco
READBACK_CLOCK_SLEW ?= 40
READBACK_SIGNAL_SLEW ?= 70
# Repair of the patch keeps 30% of the slew limit: with 15%, a new net that
# the router led round the decoder read 80 ps.
READBACK_SLEW_MARGIN ?= 30
# sites kept free beside each new cell
READBACK_PADDING ?= 2
$(READBACK_BUILD)/eco.odb: $(READBACK_BUILD)/scan.v $(TOP_FINAL)/tsc_top.def eco/readback/eco.tcl \
    $(PROJECT_DIR)/flow/tsc_top/route_finish.tcl $(PROJECT_DIR)/flow/common/route_prepare.tcl $(EXTRACT_TCL) $(TOP_ROUTE_INPUTS)
	@echo "readback: ECO of the routed tsc_top"
	@mkdir -p $(READBACK_ECO_REPORTS)
	ECO_SLOW_LIBS="$(TOP_LAYOUT_SLOW_LIBS)" ECO_FAST_LIBS="$(TOP_LAYOUT_FAST_LIBS)" \
	ECO_START=$(TOP_FINAL)/tsc_top.odb ECO_SDC=$(TOP_FINAL)/tsc_top.sdc ECO_NETLIST=$(abspath $<) ECO_OUT=$(abspath $@) \
	ECO_CLOCK_SLEW=$(READBACK_CLOCK_SLEW) ECO_SIGNAL_SLEW=$(READBACK_SIGNAL_SLEW) ECO_SLEW_MARGIN=$(READBACK_SLEW_MARGIN) ECO_PADDING=$(READBACK_PADDING) \
	ECO_ROUTE_FINISH=$(PROJECT_DIR)/flow/tsc_top/route_finish.tcl ECO_ROUTE_PREPARE=$(PROJECT_DIR)/flow/common/route_prepare.tcl \
	CLOCK_TRUNK_LAYERS=M6-M7 ROUTE_EXACT_LAYERS=M7 ROUTE_HOLD_SLACK_MARGIN=-0.1 \
	ECO_RULES=$(PLATFORM_DIR_ASAP7)/rcx_patterns.rules \
	ECO_REPORTS=$(abspath $(READBACK_ECO_REPORTS)) PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	RC_LEFS="$(TOP_RC_LEFS)" EXTRACT_TCL=$(EXTRACT_TCL) ECO_THREADS=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(DONT_USE_PATTERNS)" FILL_CELLS="$(TOP_FILL_CELLS)" \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	$(PNR) eco/readback/eco.tcl > $(READBACK_ECO_REPORTS)/eco.log 2>&1 \
	  || (tail -30 $(READBACK_ECO_REPORTS)/eco.log; exit 1)
	cp $(TOP_FINAL)/tsc_top.sdc $(READBACK_BUILD)/eco.sdc
	@grep -E '^eco:' $(READBACK_ECO_REPORTS)/eco.log | grep -v 'removed ' | tail -20

readback-eco: $(READBACK_BUILD)/eco.odb

# final database, DEF, netlist, parasitics and GDS of the ECO top, by the
# top's own finishing steps in a flow folder of their own
READBACK_ORFS_HOME := $(abspath $(READBACK_BUILD))/orfs
READBACK_RESULTS := $(READBACK_ORFS_HOME)/results/asap7/tsc_top/base
READBACK_FINAL := $(READBACK_BUILD)/final
READBACK_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROUTE_CONFIG) WORK_HOME=$(READBACK_ORFS_HOME) TOP_BUILD=$(TOP_BUILD) \
  DONT_USE_CELLS="$(DONT_USE_PATTERNS)" SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SLOW="$(TOP_SLICE_LIB_SLOW)" SLICE_LIB_FAST="$(TOP_SLICE_LIB_FAST)" SLICE_GDS=$(TOP_SLICE_GDS)

$(READBACK_FINAL)/tsc_top.def: $(READBACK_BUILD)/eco.odb $(TOP_ROUTE_INPUTS) $(TOP_SLICE_GDS) \
    $(PROJECT_DIR)/flow/tsc_top/final_report.tcl $(EXTRACT_TCL)
	@echo "readback: final views of the ECO tsc_top"
	mkdir -p $(READBACK_RESULTS) $(READBACK_FINAL)
	cp $(READBACK_BUILD)/eco.odb $(READBACK_RESULTS)/5_route.odb
	cp $(READBACK_BUILD)/eco.sdc $(READBACK_RESULTS)/5_route.sdc
	$(READBACK_ROUTE_ORFS) do-finish
	$(READBACK_ROUTE_ORFS) do-gds
	cp $(READBACK_RESULTS)/6_final.odb $(READBACK_FINAL)/tsc_top.odb
	cp $(READBACK_RESULTS)/6_final.sdc $(READBACK_FINAL)/tsc_top.sdc
	cp $(READBACK_RESULTS)/6_final.v $(READBACK_FINAL)/tsc_top.v
	$(call extract_rc,$(READBACK_RESULTS)/6_final.def,$(TOP_RC_LEFS),$(READBACK_FINAL)/tsc_top.spef)
	cp $(READBACK_RESULTS)/6_final.gds $(READBACK_FINAL)/tsc_top.gds
	cp $(READBACK_RESULTS)/6_final.def $@

readback-final: $(READBACK_FINAL)/tsc_top.def

# Release 1.1's top as make rebuilds it must equal its release: the sha256
# of its final DEF, as the closing run of release 1.1 wrote it.
.PHONY: readback-start-check
readback-start-check: $(TOP_FINAL)/tsc_top.def
	@echo "readback: release 1.1's top against its recorded final DEF"
	cd $(TOP_FINAL)/.. && sha256sum -c $(PROJECT_DIR)/eco/readback/release_1.1_def.sha256

# sign-off's constraint checks on the patched top's synthesized netlist
.PHONY: readback-early-synth
readback-early-synth: $(READBACK_SYNTH)/tsc_top.v
	signoff run signoff/tsc_top_readback.toml --early $< --out build/signoff-early/tsc_top_readback

# the reset runs of the patched bench on the final netlists
include eco/readback/netlist_resets.mk

# The patched bench in both simulators and its reset runs on the ECO top's
# netlists, which make signoff runs with the project's checks.
.PHONY: readback-test
readback-test: readback-bench readback-bench-sim readback-reset-netlist

# the ECO's cells and their wires over the spine's middle, for the run record
.PHONY: readback-picture
readback-picture: runs/tsc_top_readback_eco.png

runs/tsc_top_readback_eco.png: $(READBACK_FINAL)/tsc_top.def eco/readback/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(TOP_SLICE_LEF)" PICTURE_DEF=$< \
	PICTURE_CELLS=$(READBACK_ECO_REPORTS)/cells_added.txt PICTURE_PNG=$(abspath $@) \
	PICTURE_AREA="210 80 390 160" PICTURE_WIDTH=900 \
	openroad -no_splash -exit eco/readback/picture.tcl > $(READBACK_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(READBACK_BUILD)/picture.log; exit 1)
