# Release 1.4: the enable guard as a metal-only fix on the release 1.3 top

ifndef TOP_RELEASE_RECORD
$(error include scripts/top_release.mk ahead of eco/enable_guard/eco.mk)
endif

ENABLE_GUARD_DIR := $(PROJECT_DIR)/eco/enable_guard
ENABLE_GUARD_ECO := $(PROJECT_DIR)/build/enable_guard/eco
ENABLE_GUARD_FINAL := $(PROJECT_DIR)/build/enable_guard/final
ENABLE_GUARD_PATCH := $(ENABLE_GUARD_DIR)/patch.txt
ENABLE_GUARD_PATCH_TCL := $(ENABLE_GUARD_DIR)/patch.tcl
ENABLE_GUARD_LEFS = $(TOP_RC_LEFS)
ENABLE_GUARD_ROUTE_TCL := $(TOOLS_DIR)/eco_route.tcl

.PHONY: enable-guard-route enable-guard-final enable-guard-legs enable-guard-equiv

# Route the patch alone in a scratch session from the start's DEF, once
# the start equals release 1.3. The route is redone when the start, the
# patch or a script changes.
$(ENABLE_GUARD_ECO)/route.sum: $(TOP_FINAL)/tsc_top.def $(ENABLE_GUARD_PATCH) $(ENABLE_GUARD_PATCH_TCL) \
    $(ENABLE_GUARD_DIR)/scratch_route.tcl $(ENABLE_GUARD_ROUTE_TCL) $(TOP_SLICE_LEF) $(TOOLS_DIR)/tools.mk FORCE
	$(call checksum)

$(ENABLE_GUARD_ECO)/scratch.def: $(ENABLE_GUARD_ECO)/route.sum
	@echo "enable_guard: the start against release $(TOP_RELEASE)"
	cd $(PROJECT_DIR) && $(TOP_RELEASE_DIGEST) check --record $(TOP_RELEASE_RECORD) --root build $(TOP_RELEASE_PREFIX)
	@echo "enable_guard: route of the patch in a scratch session"
	@mkdir -p $(ENABLE_GUARD_ECO)/reports
	ECO_LEFS="$(ENABLE_GUARD_LEFS)" ECO_START_DEF=$(TOP_FINAL)/tsc_top.def ECO_PATCH=$(ENABLE_GUARD_PATCH) \
	ECO_PATCH_TCL=$(ENABLE_GUARD_PATCH_TCL) ECO_NETS=$(ENABLE_GUARD_ECO)/nets.txt ECO_REPORTS=$(ENABLE_GUARD_ECO)/reports \
	ECO_SCRATCH_DEF_TAPPED=$(ENABLE_GUARD_ECO)/scratch_tapped.def ECO_SCRATCH_DEF=$@.new ECO_ROUTE_TCL=$(ENABLE_GUARD_ROUTE_TCL) \
	$(PNR) $(ENABLE_GUARD_DIR)/scratch_route.tcl > $(ENABLE_GUARD_ECO)/route.log 2>&1 \
	  || (tail -30 $(ENABLE_GUARD_ECO)/route.log; exit 1)
	@grep -E '^(patch|scratch):' $(ENABLE_GUARD_ECO)/route.log | grep -E 'changes|held|violations'
	@if grep -q '^scratch: [1-9][0-9]* violations left' $(ENABLE_GUARD_ECO)/route.log; then \
	  echo "enable_guard: FAIL, the scratch route left violations"; exit 1; fi
	mv $@.new $@

enable-guard-route: $(ENABLE_GUARD_ECO)/scratch.def

# Splice the routed nets of the patch into the start's DEF: every other
# line stays the start's.
$(ENABLE_GUARD_ECO)/eco.def: $(ENABLE_GUARD_ECO)/scratch.def $(ENABLE_GUARD_DIR)/splice.py
	$(PYTHON) $(ENABLE_GUARD_DIR)/splice.py --start $(TOP_FINAL)/tsc_top.def --scratch $< \
	  --scratch-tapped $(ENABLE_GUARD_ECO)/scratch_tapped.def --nets $(ENABLE_GUARD_ECO)/nets.txt --out $@.new
	mv $@.new $@

# The final database: the start's with the patch and its wires, whose DEF
# must equal the spliced one. Then the netlist, parasitics and GDS.
ENABLE_GUARD_ORFS_HOME := $(PROJECT_DIR)/build/enable_guard/orfs
ENABLE_GUARD_RESULTS := $(ENABLE_GUARD_ORFS_HOME)/results/asap7/tsc_top/base
ENABLE_GUARD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROUTE_CONFIG) WORK_HOME=$(ENABLE_GUARD_ORFS_HOME) TOP_BUILD=$(TOP_BUILD) \
  DONT_USE_CELLS="$(DONT_USE_PATTERNS)" SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SLOW="$(TOP_SLICE_LIB_SLOW)" SLICE_LIB_FAST="$(TOP_SLICE_LIB_FAST)" SLICE_GDS=$(TOP_SLICE_GDS)

$(ENABLE_GUARD_FINAL)/tsc_top.def: $(ENABLE_GUARD_ECO)/eco.def $(TOP_FINAL)/tsc_top.odb $(ENABLE_GUARD_DIR)/final.tcl \
    $(TOP_SLICE_GDS) $(EXTRACT_TCL)
	@echo "enable_guard: final views of the fixed tsc_top"
	@mkdir -p $(ENABLE_GUARD_FINAL) $(ENABLE_GUARD_ECO)/reports $(ENABLE_GUARD_RESULTS) \
	  $(ENABLE_GUARD_ORFS_HOME)/logs/asap7/tsc_top/base
	ECO_SLOW_LIBS="$(TOP_LAYOUT_SLOW_LIBS)" ECO_START=$(TOP_FINAL)/tsc_top.odb ECO_PATCH=$(ENABLE_GUARD_PATCH) \
	ECO_PATCH_TCL=$(ENABLE_GUARD_PATCH_TCL) ECO_NETS=$(ENABLE_GUARD_ECO)/final_nets.txt ECO_DEF=$< \
	ECO_OUT=$(ENABLE_GUARD_FINAL)/tsc_top.odb ECO_VERILOG=$(ENABLE_GUARD_FINAL)/tsc_top.v \
	ECO_CHECK_DEF=$(ENABLE_GUARD_ECO)/final_check.def SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(ENABLE_GUARD_ECO)/reports \
	$(PNR) $(ENABLE_GUARD_DIR)/final.tcl > $(ENABLE_GUARD_ECO)/final.log 2>&1 || (tail -30 $(ENABLE_GUARD_ECO)/final.log; exit 1)
	@cmp -s $(ENABLE_GUARD_ECO)/nets.txt $(ENABLE_GUARD_ECO)/final_nets.txt \
	  || { echo "enable_guard: FAIL, the patch sorts the nets of the database otherwise than those of the DEF"; exit 1; }
	@grep -v '^# generated-by' $< > $(ENABLE_GUARD_ECO)/spliced_body.def
	@grep -v '^# generated-by' $(ENABLE_GUARD_ECO)/final_check.def | cmp -s - $(ENABLE_GUARD_ECO)/spliced_body.def \
	  || { echo "enable_guard: FAIL, the final database's DEF differs from the spliced DEF"; exit 1; }
	@rm $(ENABLE_GUARD_ECO)/spliced_body.def
	@echo "enable_guard: the final database writes the spliced DEF again"
	cp $(TOP_FINAL)/tsc_top.sdc $(ENABLE_GUARD_FINAL)/tsc_top.sdc
	$(call extract_rc,$<,$(TOP_RC_LEFS),$(ENABLE_GUARD_FINAL)/tsc_top.spef)
	cp $< $(ENABLE_GUARD_RESULTS)/6_final.def
	$(ENABLE_GUARD_ORFS) do-gds > $(ENABLE_GUARD_ECO)/gds.log 2>&1 || (tail -30 $(ENABLE_GUARD_ECO)/gds.log; exit 1)
	cp $(ENABLE_GUARD_RESULTS)/6_final.gds $(ENABLE_GUARD_FINAL)/tsc_top.gds
	cp $< $@

enable-guard-final: $(ENABLE_GUARD_FINAL)/tsc_top.def

# The table of legs: wire, load and the slowest edge of every net of the
# patch at the slow corner, on the final parasitics. The flow's repair aims
# at 59.5 ps (15% under the 70 ps limit).
ENABLE_GUARD_SLEW_AIM := 59.5
enable-guard-legs: $(ENABLE_GUARD_FINAL)/tsc_top.def $(ENABLE_GUARD_DIR)/report_legs.tcl
	ECO_LEFS="$(ENABLE_GUARD_LEFS)" ECO_SLOW_LIBS="$(TOP_LAYOUT_SLOW_LIBS)" ECO_DEF=$< \
	ECO_SDC=$(ENABLE_GUARD_FINAL)/tsc_top.sdc ECO_SPEF=$(ENABLE_GUARD_FINAL)/tsc_top.spef \
	ECO_NETS=$(ENABLE_GUARD_ECO)/nets.txt ECO_SIGNAL_SLEW=70 ECO_SLEW_AIM=$(ENABLE_GUARD_SLEW_AIM) \
	$(PNR) $(ENABLE_GUARD_DIR)/report_legs.tcl > $(ENABLE_GUARD_ECO)/legs.log 2>&1 \
	  || (tail -30 $(ENABLE_GUARD_ECO)/legs.log; exit 1)
	@grep -E '^legs:' $(ENABLE_GUARD_ECO)/legs.log
	@! grep -q ' OVER$$' $(ENABLE_GUARD_ECO)/legs.log || { echo "enable_guard: FAIL, a net of the patch is over the limit"; exit 1; }

# The final netlist of the fix against the patched RTL, with the patched
# synthesis as hints, in functional mode: scan held off and its outputs
# left out. The two clocks need the control rule off.
$(ENABLE_GUARD_ECO)/equiv.log: $(ENABLE_GUARD_FINAL)/tsc_top.def $(ENABLE_GUARD_SYNTH)/tsc_top.v $(EQUIV)
	EQUIV_TOP=tsc_top EQUIV_FILES=$(abspath $(ENABLE_GUARD_SYNTH))/files.f EQUIV_NETLIST=$(ENABLE_GUARD_FINAL)/tsc_top.v \
	EQUIV_STAGES=$(abspath $(ENABLE_GUARD_SYNTH))/stages EQUIV_LIBS="$(TOP_LAYOUT_SLOW_LIBS)" \
	EQUIV_CLOCKS="clk bus_clk" EQUIV_CONTROL_RULE=off EQUIV_CONSTANTS="scan_en=0 test_mode=0" EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_WORK=$(ENABLE_GUARD_ECO)/equiv EQUIV_THREADS=$(TOOL_THREADS) $(EQUIV) > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
	@grep '^equiv:' $@

enable-guard-equiv: $(ENABLE_GUARD_ECO)/equiv.log

# The top's own checks that judge the fixed top as they judge any top. The
# spare and clock-slew checks take their forms for the fix (eco-checks), and
# the global-route margin judges the release 1.3 top, whose route it reads.
ENABLE_GUARD_TOP_CHECKS := top-check-flat-timing top-check-area top-check-clock-trunks top-check-supply-layers \
  top-check-scan top-check-reset top-check-crossings

# The fixed top's abstract must equal release 1.3's, written the same way,
# and the comparison must fail on a copy with one pin moved by a track.
ENABLE_GUARD_LEFS_DIR := $(PROJECT_DIR)/build/enable_guard/abstract

# $(call lef_compare,LEF,REFERENCE)
lef_compare = grep -v '^\# generated-by' $(2) > $(ENABLE_GUARD_LEFS_DIR)/reference.body && \
  grep -v '^\# generated-by' $(1) | cmp -s - $(ENABLE_GUARD_LEFS_DIR)/reference.body

enable-guard-lef-check: $(ENABLE_GUARD_FINAL)/tsc_top.def $(TOP_FINAL)/tsc_top.odb $(PROJECT_DIR)/scripts/write_top_abstract.tcl
	@mkdir -p $(ENABLE_GUARD_LEFS_DIR)
	@for top in release:$(TOP_FINAL) fixed:$(ENABLE_GUARD_FINAL); do \
	  ABSTRACT_ODB=$${top#*:}/tsc_top.odb ABSTRACT_LEF=$(ENABLE_GUARD_LEFS_DIR)/$${top%%:*}.lef \
	    $(PNR) $(PROJECT_DIR)/scripts/write_top_abstract.tcl > $(ENABLE_GUARD_LEFS_DIR)/$${top%%:*}.log 2>&1 \
	    || { tail -20 $(ENABLE_GUARD_LEFS_DIR)/$${top%%:*}.log; exit 1; }; \
	done
	@$(call lef_compare,$(ENABLE_GUARD_LEFS_DIR)/fixed.lef,$(ENABLE_GUARD_LEFS_DIR)/release.lef) \
	  && echo "enable_guard: the fixed top's abstract equals release 1.3's" \
	  || { echo "enable_guard: FAIL, the fixed top's abstract differs from release 1.3's"; exit 1; }
	@awk '$$1 == "PIN" {name = $$2} $$1 == "RECT" && name == "op0_valid" && !done {$$2 += 0.064; $$4 += 0.064; done = 1} 1' \
	  $(ENABLE_GUARD_LEFS_DIR)/fixed.lef > $(ENABLE_GUARD_LEFS_DIR)/moved.lef
	@if $(call lef_compare,$(ENABLE_GUARD_LEFS_DIR)/moved.lef,$(ENABLE_GUARD_LEFS_DIR)/release.lef); then \
	  echo "enable_guard: FAIL, the comparison passed an abstract with op0_valid moved"; exit 1; fi
	@echo "enable_guard: ok, the comparison fails on an abstract with op0_valid moved by one track"

# The reset runs of the patched bench on the slice's and the fixed top's
# final netlists, and its must-fail runs.
ENABLE_GUARD_RESET_SETTINGS = NETLIST_RESET_TOP=$(ENABLE_GUARD_FINAL)/tsc_top.v NETLIST_RESET_DIR=build/enable_guard/netlist_resets \
  NETLIST_RESET_SOURCES="$(ENABLE_GUARD_SRC)/rtl/tsc_pkg.sv $(patsubst tb/%,$(ENABLE_GUARD_SRC)/tb/%,$(filter-out tb/cells/%,$(BENCH_SOURCES)))" \
  NETLIST_RESET_PROBES=$(ENABLE_GUARD_SRC)/tb/tsc_tb_netlist_probes.sv \
  NETLIST_RESET_OPTIONS="+incdir+$(abspath $(ENABLE_GUARD_SRC)/tb) +define+TSC_NUM_SLICES=8"

.PHONY: enable-guard-lef-check enable-guard-netlist-resets
enable-guard-netlist-resets: $(ENABLE_GUARD_SRC)/.patched $(ENABLE_GUARD_FINAL)/tsc_top.def
	$(MAKE) --no-print-directory netlist-resets netlist-resets-must-fail $(ENABLE_GUARD_RESET_SETTINGS)

# The load and routed wire that each kind of driver of the patch takes at
# the slow corner before its edge reaches the flow's aim, from Liberty.
# The wire's capacitance is that of the final layout's long legs on M5.
ENABLE_GUARD_WIRE_FF_UM := 0.2
ENABLE_GUARD_DRIVERS := NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 AO21x1 BUFx2 AND3x1 NAND2x2 BUFx3 BUFx4
.PHONY: enable-guard-leg-limits
enable-guard-leg-limits:
	$(PYTHON) $(ENABLE_GUARD_DIR)/leg_limits.py $(addprefix --lib ,$(ASAP7_SLOW_LIBS)) --aim $(ENABLE_GUARD_SLEW_AIM) \
	  --input-slew 30 --wire $(ENABLE_GUARD_WIRE_FF_UM) --load-pin NAND2x1_ASAP7_75t_L/A \
	  $(foreach cell,$(ENABLE_GUARD_DRIVERS),$(cell)_ASAP7_75t_L/Y) SDFHx1_ASAP7_75t_L/QN SDFHx2_ASAP7_75t_L/QN
