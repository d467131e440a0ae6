# Project sign-off checks

ifndef SLICE_FINAL
$(error include flow/flow.mk and flow/top.mk ahead of scripts/checks.mk)
endif

CHECKS := $(BUILD)/checks
CHECK_SCRIPTS := $(PROJECT_DIR)/scripts
CHECK_THREADS ?= 3
CHECK_PNR = $(patsubst $(TOOL_THREADS),$(CHECK_THREADS),$(PNR))
YOSYS ?= yosys
TOP_FINAL ?= $(BUILD)/tsc_top/final

# the final views that the top's checks read
CHECK_TOP_FINAL ?= $(TOP_FINAL)

# limits of the specification
CLOCK_SLEW_PS := 40
INSERTION_PS := 595
SKEW_PS := 100
SLICE_UTILIZATION := 52 54
CHANNEL_UM := 12
SLVT_PCT := 25
HOLD_PCT := 8
SCAN_LONGEST := 500

# The timing repair names each buffer that it inserts for hold hold<N>.
HOLD_NAMES := hold[0-9]+

# A trunk segment or via off its layers passes as pin access when it lies
# wholly within this distance of one of the net's pins.
DROP_UM := 2

# final views of each level
SLICE_ODB := $(SLICE_FINAL)/tsc_slice.odb
SLICE_NETLIST := $(SLICE_FINAL)/tsc_slice.v
SLICE_SPEF := $(SLICE_FINAL)/tsc_slice.spef
SLICE_DEF := $(SLICE_FINAL)/tsc_slice.def
TOP_ODB := $(CHECK_TOP_FINAL)/tsc_top.odb
TOP_NETLIST := $(CHECK_TOP_FINAL)/tsc_top.v
TOP_SPEF := $(CHECK_TOP_FINAL)/tsc_top.spef
CHECK_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(MACRO_LEFS)

# libraries of a corner, the cells' and macros', and for the top the slice's view
corner_libs = $(if $(filter slow,$(1)),$(LAYOUT_SLOW_LIBS),$(if $(filter fast,$(1)),$(LAYOUT_FAST_LIBS),$(LAYOUT_TYPICAL_LIBS))) $(MACRO_LIBS)
top_corner_libs = $(call corner_libs,$(1)) $(SLICE_VIEWS)/tsc_slice_$(1).lib

.PHONY: signoff-checks signoff-checks-tests slice-checks top-checks \
  slice-check-clock-slew top-check-clock-slew check-clock-slew-test \
  slice-check-flat-timing top-check-flat-timing check-flat-timing-test \
  slice-check-area top-check-area check-area-test \
  slice-check-clock-trunks top-check-clock-trunks check-clock-trunks-test \
  slice-check-supply-layers top-check-supply-layers check-supply-layers-test \
  slice-check-scan top-check-scan check-scan-test \
  slice-check-reset top-check-reset check-reset-test \
  top-check-crossings top-check-crossings-grt check-crossings-test \
  top-check-grt-margin check-grt-margin-test

signoff-checks: signoff-checks-tests slice-checks top-checks
	@echo "checks: all passed"

signoff-checks-tests: check-clock-slew-test check-flat-timing-test check-area-test check-clock-trunks-test \
  check-supply-layers-test check-scan-test check-reset-test check-crossings-test check-spares-test \
  check-grt-margin-test

slice-checks: slice-check-clock-slew slice-check-flat-timing slice-check-area slice-check-clock-trunks \
  slice-check-supply-layers slice-check-scan slice-check-reset

top-checks: top-check-clock-slew top-check-flat-timing top-check-area top-check-clock-trunks \
  top-check-supply-layers top-check-scan top-check-reset top-check-crossings top-check-spares \
  top-check-grt-margin

# Run a check script; the log keeps its whole output and the console its
# verdicts. A failed run leaves LOG.failed, so that the other runs of a
# target still go ahead, and check_verdict then fails the target.
# $(call run_check,LOG,SETTINGS,SCRIPT)
define run_check
	@mkdir -p $(dir $(1))
	@rm -f $(1).failed
	@echo "checks: $(notdir $(basename $(1)))"
	@$(2) $(CHECK_PNR) $(CHECK_SCRIPTS)/$(3) > $(1) 2>&1; status=$$?; \
	  grep -E '^(check: (ok|FAIL|all|[0-9]+ failed|cannot)|Error)' $(1); \
	  grep -q '^check: all passed' $(1) && [ $$status -eq 0 ] || { echo "checks: FAIL, see $(1)"; touch $(1).failed; }

endef

# $(call check_verdict,LOG PATTERN)
define check_verdict
	@if ls $(1).failed > /dev/null 2>&1; then echo "checks: FAIL in $$(ls $(1).failed | sed 's/\.failed//' | xargs -n1 basename | tr '\n' ' ')"; exit 1; fi
endef

# The same, for a bad input on which the check must fail with the message given.
# $(call run_check_bad,LOG,SETTINGS,SCRIPT,MESSAGE)
define run_check_bad
	@mkdir -p $(dir $(1))
	@echo "checks: $(notdir $(basename $(1))) must fail"
	@if $(2) $(CHECK_PNR) $(CHECK_SCRIPTS)/$(3) > $(1) 2>&1; then \
	  echo "checks: FAIL, the check passed a bad input (see $(1))"; exit 1; \
	fi
	@grep -E '$(4)' $(1) | head -3
	@grep -qE '$(4)' $(1) || { echo "checks: FAIL, the check failed for another reason (see $(1))"; exit 1; }
	@echo "checks: ok, the check failed on the bad input"
endef

# ---------------------------------------------------------------------------
# clock slew at every clock-tree pin, each mode at the slow and fast corner

clock_slew_settings = CHECK_LIBS="$(3)" CHECK_ODB=$(4) CHECK_SPEF=$(5) \
  CHECK_SDC=$(PROJECT_DIR)/constraints/$(6)_$(1).sdc CHECK_MODE=$(1) CHECK_CORNER=$(2) \
  CHECK_CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) CHECK_REPORT=$(CHECKS)/$(6)/clock_slew_$(1)_$(2).txt

slice-check-clock-slew:
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call run_check,$(CHECKS)/tsc_slice/clock_slew_$(mode)_$(corner).log,$(call clock_slew_settings,$(mode),$(corner),$(call corner_libs,$(corner)),$(SLICE_ODB),$(SLICE_SPEF),tsc_slice),check_clock_slew.tcl)))
	$(call check_verdict,$(CHECKS)/tsc_slice/clock_slew_*.log)

top-check-clock-slew:
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call run_check,$(CHECKS)/tsc_top/clock_slew_$(mode)_$(corner).log,$(call clock_slew_settings,$(mode),$(corner),$(call top_corner_libs,$(corner)),$(TOP_ODB),$(TOP_SPEF),tsc_top),check_clock_slew.tcl)))
	$(call check_verdict,$(CHECKS)/tsc_top/clock_slew_*.log)

# The check must fail on parasitics that load one leaf clock net fifty times
# over, as a tree too weak for its wires would.
BAD_CLOCK_NET := clknet_leaf_10_clk
$(CHECKS)/bad/heavy_clock.spef: $(SLICE_SPEF)
	@mkdir -p $(@D)
	awk -v net=$(BAD_CLOCK_NET) '$$2 == net && /^\*[0-9]+ / {id = $$1} \
	  /^\*D_NET / {inside = ($$2 == id)} /^\*(CAP|RES)$$/ {section = 1} /^\*END/ {inside = 0; section = 0} \
	  inside && section && NF >= 3 {$$NF = $$NF * 50} 1' $< > $@

check-clock-slew-test: $(CHECKS)/bad/heavy_clock.spef
	$(call run_check_bad,$(CHECKS)/bad/clock_slew.log,$(call clock_slew_settings,func,slow,$(call corner_libs,slow),$(SLICE_ODB),$<,tsc_slice) \
	  CHECK_REPORT=$(CHECKS)/bad/clock_slew.txt,check_clock_slew.tcl,FAIL func slow: [0-9]+ clock-tree pins over)

# ---------------------------------------------------------------------------
# insertion delay, skew and slack across the hierarchy, every mode and corner

flat_settings = CHECK_LIBS="$(call corner_libs,$(2))" CHECK_MODE=$(1) CHECK_CORNER=$(2) \
  CHECK_INSERTION_PS=$(INSERTION_PS) CHECK_SKEW_PS=$(SKEW_PS) CHECK_REPORT=$(CHECKS)/$(3)/flat_$(1)_$(2).txt \
  CHECK_SDC=$(PROJECT_DIR)/constraints/$(3)_$(1).sdc CHECK_TOP=$(3) \
  CHECK_MACRO_PINS=$($(3)_MACRO_CLOCK_PINS)

# Each slice has six macro clock pins: four banks and the context macro's
# read and write clocks.
tsc_slice_MACRO_CLOCK_PINS := 6
tsc_top_MACRO_CLOCK_PINS := 48

# the slice alone, which holds the share of the tree that is the slice's
slice-check-flat-timing:
	$(foreach mode,func shift,$(foreach corner,slow typical fast,$(call run_check,$(CHECKS)/tsc_slice/flat_$(mode)_$(corner).log,$(call flat_settings,$(mode),$(corner),tsc_slice) \
	  CHECK_NETLISTS=$(SLICE_NETLIST) CHECK_SPEF=$(SLICE_SPEF),check_flat_timing.tcl)))
	$(call check_verdict,$(CHECKS)/tsc_slice/flat_*.log)

# the top with the eight slices, each copy with the slice's own parasitics
top-check-flat-timing:
	$(foreach mode,func shift,$(foreach corner,slow typical fast,$(call run_check,$(CHECKS)/tsc_top/flat_$(mode)_$(corner).log,$(call flat_settings,$(mode),$(corner),tsc_top) \
	  CHECK_NETLISTS="$(SLICE_NETLIST) $(TOP_NETLIST)" CHECK_SPEF=$(TOP_SPEF) \
	  CHECK_BLOCK=tsc_slice CHECK_BLOCK_COPIES=8 CHECK_BLOCK_SPEF=$(SLICE_SPEF),check_flat_timing.tcl)))
	$(call check_verdict,$(CHECKS)/tsc_top/flat_*.log)

# The check must fail on the same heavy leaf net, whose flops then come late,
# and on a heavy clock net of one bank, whose macro clock pin alone is late.
BAD_MACRO_CLOCK_NET := clock_macro_net_2
$(CHECKS)/bad/heavy_macro_clock.spef: $(SLICE_SPEF)
	@mkdir -p $(@D)
	awk -v net=$(BAD_MACRO_CLOCK_NET) '$$2 == net && /^\*[0-9]+ / {id = $$1} \
	  /^\*D_NET / {inside = ($$2 == id)} /^\*(CAP|RES)$$/ {section = 1} /^\*END/ {inside = 0; section = 0} \
	  inside && section && NF >= 3 {$$NF = $$NF * 50} 1' $< > $@

check-flat-timing-test: $(CHECKS)/bad/heavy_clock.spef $(CHECKS)/bad/heavy_macro_clock.spef
	$(call run_check_bad,$(CHECKS)/bad/flat_timing.log,$(call flat_settings,func,slow,tsc_slice) \
	  CHECK_REPORT=$(CHECKS)/bad/flat_timing.txt CHECK_NETLISTS=$(SLICE_NETLIST) CHECK_SPEF=$<,check_flat_timing.tcl,FAIL clk func slow: .* skew)
	$(call run_check_bad,$(CHECKS)/bad/flat_timing_macro.log,$(call flat_settings,func,slow,tsc_slice) \
	  CHECK_REPORT=$(CHECKS)/bad/flat_timing_macro.txt CHECK_NETLISTS=$(SLICE_NETLIST) \
	  CHECK_SPEF=$(CHECKS)/bad/heavy_macro_clock.spef,check_flat_timing.tcl,FAIL clk func slow: .* at u_line_banks.g_bank.0..u_bank.u_macro/clk )

# ---------------------------------------------------------------------------
# utilization, channels, SLVT share and hold buffers

area_settings = CHECK_SLVT_PCT=$(SLVT_PCT) CHECK_HOLD_PCT=$(HOLD_PCT) CHECK_HOLD_NAMES='$(HOLD_NAMES)'

slice-check-area:
	$(call run_check,$(CHECKS)/tsc_slice/area.log,$(area_settings) CHECK_ODB=$(SLICE_ODB) \
	  CHECK_UTILIZATION="$(SLICE_UTILIZATION)",check_area.tcl)
	$(call check_verdict,$(CHECKS)/tsc_slice/area.log)

top-check-area:
	$(call run_check,$(CHECKS)/tsc_top/area.log,$(area_settings) CHECK_ODB=$(TOP_ODB) \
	  CHECK_BLOCK=tsc_slice CHECK_BLOCK_COPIES=8 CHECK_CHANNEL_UM=$(CHANNEL_UM),check_area.tcl)
	$(call check_verdict,$(CHECKS)/tsc_top/area.log)

# The check must fail on a slice whose logic cells were all swapped to SLVT.
$(CHECKS)/bad/all_slvt.def: $(SLICE_DEF)
	@mkdir -p $(@D)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L /\1SL /' $< > $@

check-area-test: $(CHECKS)/bad/all_slvt.def
	$(call run_check_bad,$(CHECKS)/bad/area.log,$(area_settings) CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_UTILIZATION="$(SLICE_UTILIZATION)",check_area.tcl,FAIL SLVT)

# ---------------------------------------------------------------------------
# clock trunk layers: M5 and M6 in the slice, M6 and M7 at the top, with a
# report of every trunk segment and via in build/reports

TRUNK_REPORTS := $(BUILD)/reports
trunk_settings = CHECK_LIBS="$(1)" CHECK_SDC=$(PROJECT_DIR)/constraints/$(2)_func.sdc CHECK_TRUNK_LAYERS="$(3)" \
  CHECK_DROP_UM=$(DROP_UM) CHECK_REPORT=$(TRUNK_REPORTS)/$(2)_clock_trunks.txt

.PHONY: clock-trunk-reports
clock-trunk-reports: slice-check-clock-trunks top-check-clock-trunks

# Under make -j signoff each report waits for its level's sign-off run,
# which builds the layout that it must read.
slice-check-clock-trunks: | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-slice)
	@mkdir -p $(TRUNK_REPORTS)
	$(call run_check,$(CHECKS)/tsc_slice/clock_trunks.log,$(call trunk_settings,$(call corner_libs,slow),tsc_slice,M5 M6) \
	  CHECK_ODB=$(SLICE_ODB),check_clock_trunks.tcl)
	$(call check_verdict,$(CHECKS)/tsc_slice/clock_trunks.log)

top-check-clock-trunks: | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-top)
	@mkdir -p $(TRUNK_REPORTS)
	$(call run_check,$(CHECKS)/tsc_top/clock_trunks.log,$(call trunk_settings,$(call top_corner_libs,slow),tsc_top,M6 M7) \
	  CHECK_ODB=$(TOP_ODB) CHECK_BLOCK=tsc_slice,check_clock_trunks.tcl)
	$(call check_verdict,$(CHECKS)/tsc_top/clock_trunks.log)

# The check must fail on a slice whose clock root net was moved one layer up,
# onto M6 and M7, with its vias.
$(CHECKS)/bad/high_trunk.def: $(SLICE_DEF)
	@mkdir -p $(@D)
	awk '/^ *- clknet_0_clk( |$$)/ {root = 1} \
	  root {for (field = 1; field <= NF; field++) { \
	    if ($$field ~ /^M[1-8]$$/) $$field = "M" (substr($$field, 2) + 1); \
	    else if ($$field ~ /^VIA[1-7][2-8]$$/) $$field = "VIA" (substr($$field, 4, 1) + 1) (substr($$field, 5, 1) + 1) }} \
	  root && /;$$/ {root = 0} 1' $< > $@

check-clock-trunks-test: $(CHECKS)/bad/high_trunk.def
	$(call run_check_bad,$(CHECKS)/bad/clock_trunks.log,$(call trunk_settings,$(call corner_libs,slow),tsc_slice,M5 M6) \
	  CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS)" CHECK_REPORT=$(CHECKS)/bad/clock_trunks.txt,check_clock_trunks.tcl,off the trunk layers: clknet_0_clk M7)

# ---------------------------------------------------------------------------
# supply layers: the slice's grid reaches its M6 pins, the top's runs on M8 and M9

slice-check-supply-layers:
	$(call run_check,$(CHECKS)/tsc_slice/supply_layers.log,CHECK_ODB=$(SLICE_ODB) CHECK_SUPPLY_LAYERS=M6,check_supply_layers.tcl)
	$(call check_verdict,$(CHECKS)/tsc_slice/supply_layers.log)

top-check-supply-layers:
	$(call run_check,$(CHECKS)/tsc_top/supply_layers.log,CHECK_ODB=$(TOP_ODB) CHECK_SUPPLY_LAYERS="M8 M9",check_supply_layers.tcl)
	$(call check_verdict,$(CHECKS)/tsc_top/supply_layers.log)

# The check must fail on a slice whose M6 straps were moved to M4.
$(CHECKS)/bad/no_m6_grid.def: $(SLICE_DEF)
	@mkdir -p $(@D)
	sed '/^SPECIALNETS/,/^END SPECIALNETS/ s/ M6 / M4 /g' $< > $@

check-supply-layers-test: $(CHECKS)/bad/no_m6_grid.def
	$(call run_check_bad,$(CHECKS)/bad/supply_layers.log,CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS)" CHECK_SUPPLY_LAYERS=M6,check_supply_layers.tcl,FAIL V[DS]+ has no wire on M6)

# ---------------------------------------------------------------------------
# M7 runs over the slice rows against the floorplan's crossing plan, on the
# routed top and on the global route's guides

TOP_CROSSING_PLAN := $(TOP_BUILD)/crossing_plan.txt
CROSSING_CASES := $(PROJECT_DIR)/tests/cases
CROSSING_VIEW_PNR := $(patsubst $(TOOL_THREADS),$(CHECK_THREADS),$(PNR))

# $(call crossings_settings,STAGE,DEF,SLICE LEF,PLAN,REPORT,GUIDE)
crossings_settings = CHECK_STAGE=$(1) CHECK_DEF=$(2) CHECK_SLICE_LEF=$(3) CHECK_PLAN=$(4) CHECK_REPORT=$(5) CHECK_GUIDE=$(6)

# The check is a Python script, so run_check takes the interpreter in place
# of the router.
top-check-crossings top-check-crossings-grt check-crossings-test: CHECK_PNR = $(PYTHON)

top-check-crossings:
	$(call run_check,$(CHECKS)/tsc_top/crossings.log,$(call crossings_settings,route,$(CHECK_TOP_FINAL)/tsc_top.def,$(SLICE_VIEWS)/tsc_slice.lef,$(TOP_CROSSING_PLAN),$(CHECKS)/tsc_top/crossings.txt),check_crossings.py)
	$(call check_verdict,$(CHECKS)/tsc_top/crossings.log)

# The guide file holds no connectivity, so the check also reads a DEF
# written from the database that the same global route left beside it.
top-check-crossings-grt:
	@mkdir -p $(CHECKS)/tsc_top
	@echo "checks: connectivity of the global-routed top"
	@WRITE_ODB=$(TOP_BUILD)/grt.odb WRITE_DEF=$(CHECKS)/tsc_top/grt.def WRITE_VERILOG=$(CHECKS)/tsc_top/grt.v \
	  $(CROSSING_VIEW_PNR) $(PROJECT_DIR)/flow/common/write_views.tcl > $(CHECKS)/tsc_top/grt_def.log 2>&1 \
	  || { tail -5 $(CHECKS)/tsc_top/grt_def.log; echo "checks: FAIL, $(TOP_BUILD)/grt.odb could not be written as DEF"; exit 1; }
	$(call run_check,$(CHECKS)/tsc_top/crossings_grt.log,$(call crossings_settings,grt,$(CHECKS)/tsc_top/grt.def,$(SLICE_VIEWS)/tsc_slice.lef,$(TOP_CROSSING_PLAN),$(CHECKS)/tsc_top/crossings_grt.txt,$(TOP_BUILD)/grt.guide),check_crossings.py)
	$(call check_verdict,$(CHECKS)/tsc_top/crossings_grt.log)

# The check must pass the small layout in tests/cases at both stages, and
# fail on each fault put into its plan or DEF, and on the routed top with
# every tenth planned run left out of the flow's plan. Release 1.0's layout,
# which has no crossing plan of its own, must fail against the plan of its
# straight port runs: make check-crossings-test CROSSING_RELEASE_BUILD=FOLDER,
# the folder holding that release's tsc_top and tsc_slice builds.
CROSSING_RELEASE_BUILD ?=
CROSSING_BAD := $(CHECKS)/bad/crossings
crossing_case = $(call crossings_settings,$(1),$(if $(3),$(3),$(CROSSING_CASES)/crossings_good.def),$(CROSSING_CASES)/crossings_slice.lef,$(2),$(CROSSING_BAD)/$(notdir $(basename $(2)))_$(1).txt,$(CROSSING_CASES)/crossings_good.guide)

check-crossings-test:
	@mkdir -p $(CROSSING_BAD)
	@sed '/^op0_data\[1\]/d' $(CROSSING_CASES)/crossings_good_plan.txt > $(CROSSING_BAD)/unplanned.txt
	@sed 's/^\(op0_data\[0\] south [0-9.]*\) 0.5$$/\1 0.7/' $(CROSSING_CASES)/crossings_good_plan.txt > $(CROSSING_BAD)/close.txt
	@sed 's/^op0_valid south 40.016/op0_valid south 40.144/' $(CROSSING_CASES)/crossings_good_plan.txt > $(CROSSING_BAD)/off.txt
	@sed 's/^op0_valid south 40.016/op0_valid south 42.016/' $(CROSSING_CASES)/crossings_good_plan.txt > $(CROSSING_BAD)/guide_off.txt
	@{ cat $(CROSSING_CASES)/crossings_good_plan.txt; echo "scan_en south 28.020 0.5"; } > $(CROSSING_BAD)/missing.txt
	@{ cat $(CROSSING_CASES)/crossings_good_plan.txt; echo "op0_data[2] south 10.5"; } > $(CROSSING_BAD)/unparsed.txt
	@sed 's/+ WEIGHT 2/+ VPIN side LAYER M7 ( -16 -16 ) ( 16 16 ) PLACED ( 10528 700 )/' $(CROSSING_CASES)/crossings_good.def > $(CROSSING_BAD)/vpin.def
	$(call run_check,$(CROSSING_BAD)/good_route.log,$(call crossing_case,route,$(CROSSING_CASES)/crossings_good_plan.txt),check_crossings.py)
	$(call run_check,$(CROSSING_BAD)/good_grt.log,$(call crossing_case,grt,$(CROSSING_CASES)/crossings_good_plan.txt),check_crossings.py)
	$(call check_verdict,$(CROSSING_BAD)/good_*.log)
	$(call run_check_bad,$(CROSSING_BAD)/unplanned.log,$(call crossing_case,route,$(CROSSING_BAD)/unplanned.txt),check_crossings.py,FAIL south: 1 unplanned signal nets with M7 over the slices .landing_op0_data_1_ x 10.528)
	$(call run_check_bad,$(CROSSING_BAD)/close.log,$(call crossing_case,route,$(CROSSING_BAD)/close.txt),check_crossings.py,FAIL south: 1 planned runs closer to a neighbour than their plan.s spacing .op0_data\[0\] .run0. 0.512 um)
	$(call run_check_bad,$(CROSSING_BAD)/off.log,$(call crossing_case,route,$(CROSSING_BAD)/off.txt),check_crossings.py,FAIL south: 1 planned runs off their planned x .op0_valid .run2. at x 40.016)
	$(call run_check_bad,$(CROSSING_BAD)/missing.log,$(call crossing_case,route,$(CROSSING_BAD)/missing.txt),check_crossings.py,FAIL plan: 1 planned ports without a run on M7 over their row .scan_en south: no instance landing_scan_en)
	$(call run_check_bad,$(CROSSING_BAD)/unparsed.log,$(call crossing_case,route,$(CROSSING_BAD)/unparsed.txt),check_crossings.py,unparsed.txt line [0-9]+ cannot be read)
	$(call run_check_bad,$(CROSSING_BAD)/vpin.log,$(call crossing_case,route,$(CROSSING_CASES)/crossings_good_plan.txt,$(CROSSING_BAD)/vpin.def),check_crossings.py,net landing_op0_data_1_ has .\+ VPIN. which the check does not read)
	$(call run_check_bad,$(CROSSING_BAD)/no_plan.log,$(call crossing_case,route,$(CROSSING_BAD)/no_plan.txt),check_crossings.py,no_plan.txt is missing or empty)
	$(call run_check_bad,$(CROSSING_BAD)/guide_unplanned.log,$(call crossing_case,grt,$(CROSSING_BAD)/unplanned.txt),check_crossings.py,FAIL south: 1 unplanned signal nets with M7 guides)
	$(call run_check_bad,$(CROSSING_BAD)/guide_off.log,$(call crossing_case,grt,$(CROSSING_BAD)/guide_off.txt),check_crossings.py,FAIL south: 1 planned runs whose guides leave their planned x)
	@awk '/^#/ || ++run % 10' $(TOP_CROSSING_PLAN) > $(CROSSING_BAD)/top_dropped.txt \
	  || { echo "checks: FAIL, the flow's plan $(TOP_CROSSING_PLAN) cannot be read"; exit 1; }
	$(call run_check_bad,$(CROSSING_BAD)/top_dropped.log,$(call crossings_settings,route,$(CHECK_TOP_FINAL)/tsc_top.def,$(SLICE_VIEWS)/tsc_slice.lef,$(CROSSING_BAD)/top_dropped.txt,$(CROSSING_BAD)/top_dropped_route.txt),check_crossings.py,FAIL (south|north): [0-9]+ unplanned signal nets)
	$(if $(CROSSING_RELEASE_BUILD),$(call run_check_bad,$(CROSSING_BAD)/release.log,$(call crossings_settings,route,$(CROSSING_RELEASE_BUILD)/tsc_top/final/tsc_top.def,$(CROSSING_RELEASE_BUILD)/tsc_slice/views/tsc_slice.lef,$(CROSSING_CASES)/crossing_plan_release.txt,$(CROSSING_BAD)/release_route.txt),check_crossings.py,FAIL south: [0-9]+ (unplanned signal nets|planned runs closer)))

# ---------------------------------------------------------------------------
# simulation models of the cells, from their Liberty functions; the clock
# gates, which Liberty gives no function, have their own models (the RTL's
# ICGx1, and the ICGx3 that the clock tree makes of each macro's gate)

CELL_MODELS := $(CHECKS)/cells/cells.v
CELL_MODEL_FILES := $(CELL_MODELS) $(PROJECT_DIR)/tb/cells/ICGx1_ASAP7_75t_L.sv $(PROJECT_DIR)/scripts/cells/ICGx3_ASAP7_75t_L.sv \
  $(PROJECT_DIR)/macros/fakeram7_128x64.sv $(PROJECT_DIR)/macros/fakeregfile_64x64.sv

$(CELL_MODELS): $(LAYOUT_SLOW_LIBS)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach library,$^,read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@.body" \
	  > $(@D)/yosys.log 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }
	( echo '`timescale 1ns/1ps'; cat $@.body ) > $@
	rm $@.body

# ---------------------------------------------------------------------------
# scan shift through every chain of the final netlist, one clock at a time

# A chain starts unknown, in four states, and the judge reads each output
# only from the cycle at which the chain is full. Verilator built the slice's
# bench in a minute but the top's in more than five, so the simulator runs it.
# $(call scan_run,FOLDER,TOP,NETLISTS,CLOCKS,CHAINS BY CLOCK)
define scan_run
	@mkdir -p $(1)
	@echo "checks: scan shift of $(2) in $(1)"
	@$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py bench --top $(2) --clocks $(4) --out $(1)/bench.sv $(3)
	@printf '%s\n' $(CELL_MODEL_FILES) $(3) $(1)/bench.sv > $(1)/files.f
	@start=$$(date +%s); \
	  $(call sim_run_threads,$(1)/files.f,scan_shift_bench,1,$(CHECK_THREADS)) > $(1)/simulation.log 2>&1 \
	    || { grep -i error $(1)/simulation.log | head -20; echo "checks: FAIL, the scan simulation stopped"; exit 1; }; \
	  echo "checks: simulated in $$(( $$(date +%s) - start )) s"
	@$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py judge --log $(1)/simulation.log --clocks $(4) \
	  --expect "$(5)" --longest $(SCAN_LONGEST) > $(1)/judge.log; status=$$?; cat $(1)/judge.log; exit $$status
endef

slice-check-scan: $(CELL_MODELS)
	$(call scan_run,$(CHECKS)/tsc_slice/scan,tsc_slice,$(SLICE_NETLIST),clk,clk:0-7)

top-check-scan: $(CELL_MODELS)
	$(call scan_run,$(CHECKS)/tsc_top/scan,tsc_top,$(SLICE_NETLIST) $(TOP_NETLIST),clk bus_clk,clk:0-87 bus_clk:88-89)

# The check must fail on a slice whose first scan flop takes a constant scan
# input, which cuts its chain.
$(CHECKS)/bad/cut_chain.v: $(SLICE_NETLIST)
	@mkdir -p $(@D)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $@

check-scan-test: $(CHECKS)/bad/cut_chain.v $(CELL_MODELS)
	@echo "checks: scan shift of a cut chain must fail"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-bad-run > $(CHECKS)/bad/scan.log 2>&1; then \
	  echo "checks: FAIL, the check passed a cut chain (see $(CHECKS)/bad/scan.log)"; exit 1; \
	fi
	@grep -E 'scan: FAIL chain [0-9]+: the pattern does not come out' $(CHECKS)/bad/scan.log \
	  || { echo "checks: FAIL, the check failed for another reason (see $(CHECKS)/bad/scan.log)"; exit 1; }
	@echo "checks: ok, the check failed on the cut chain"

.PHONY: scan-bad-run
scan-bad-run:
	$(call scan_run,$(CHECKS)/bad/scan,tsc_slice,$(CHECKS)/bad/cut_chain.v,clk,clk:0-7)

# ---------------------------------------------------------------------------
# four-state run from an unknown start: no control output unknown after reset

# $(call reset_run,FOLDER,BENCH,NETLISTS)
define reset_run
	@mkdir -p $(1)
	@echo "checks: four-state reset run of $(2) in $(1)"
	@printf '%s\n' $(CELL_MODEL_FILES) $(3) $(CHECK_SCRIPTS)/$(2).sv > $(1)/files.f
	@$(call sim_run_threads,$(1)/files.f,$(2),1,$(CHECK_THREADS)) > $(1)/simulation.log 2>&1; status=$$?; \
	  grep -iE '^reset:|RESET CHECK|error' $(1)/simulation.log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(1)/simulation.log \
	    || { echo "checks: FAIL, see $(1)/simulation.log"; exit 1; }
endef

slice-check-reset: $(CELL_MODELS)
	$(call reset_run,$(CHECKS)/tsc_slice/reset,slice_reset_bench,$(SLICE_NETLIST))

top-check-reset: $(CELL_MODELS)
	$(call reset_run,$(CHECKS)/tsc_top/reset,top_reset_bench,$(SLICE_NETLIST) $(TOP_NETLIST))

# The check must fail on a slice whose all_idle output has lost its driver.
$(CHECKS)/bad/cut_all_idle.v: $(SLICE_NETLIST)
	@mkdir -p $(@D)
	sed 's/\.Y(all_idle))/.Y(all_idle_cut))/' $< > $@

check-reset-test: $(CHECKS)/bad/cut_all_idle.v $(CELL_MODELS)
	@echo "checks: four-state reset run of a slice without an all_idle driver must fail"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-bad-run > $(CHECKS)/bad/reset.log 2>&1; then \
	  echo "checks: FAIL, the check passed an undriven all_idle (see $(CHECKS)/bad/reset.log)"; exit 1; \
	fi
	@grep -m 2 'unknown control output' $(CHECKS)/bad/reset/simulation.log \
	  || { echo "checks: FAIL, the check failed for another reason (see $(CHECKS)/bad/reset.log)"; exit 1; }
	@echo "checks: ok, the check failed on the undriven output"

.PHONY: reset-bad-run
reset-bad-run:
	$(call reset_run,$(CHECKS)/bad/reset,slice_reset_bench,$(CHECKS)/bad/cut_all_idle.v)

# ---------------------------------------------------------------------------
# global-route margin: no gcell edge over the adjusted capacity in the top's
# final global route, the last route of its global route stage

TOP_GRT_LOG := $(BUILD)/tsc_top/grt.log
grt_margin_settings = CHECK_GRT_LOG=$(1) CHECK_GRT_OVER_RE='$(GRT_OVER_CAPACITY_RE)'

top-check-grt-margin:
	$(call run_check,$(CHECKS)/tsc_top/grt_margin.log,$(call grt_margin_settings,$(TOP_GRT_LOG)),check_grt_margin.tcl)
	$(call check_verdict,$(CHECKS)/tsc_top/grt_margin.log)

# The check must fail on the top's log with edges over the capacity after
# its last route.
$(CHECKS)/bad/grt_over.log: $(TOP_GRT_LOG)
	@mkdir -p $(@D)
	last=$$(grep -n '^global_route -end_incremental' $< | tail -1 | cut -d: -f1); test -n "$$last"; \
	  awk -v last=$$last -v line='$(GRT_OVER_CAPACITY_SAMPLE)' '{ print } NR == last { print line }' $< > $@

check-grt-margin-test: $(CHECKS)/bad/grt_over.log
	$(call run_check_bad,$(CHECKS)/bad/grt_margin.log,$(call grt_margin_settings,$<),check_grt_margin.tcl,FAIL final global route: [0-9]+ gcell edges)
