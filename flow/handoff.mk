# Hand-off views of both levels

ifndef TOP_FINAL
$(error include flow/flow.mk and flow/top.mk ahead of flow/handoff.mk)
endif

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/h_handoff
HANDOFF_SCRIPTS := $(PROJECT_DIR)/scripts
HANDOFF_THREADS ?= 3
HANDOFF_PNR = $(patsubst $(TOOL_THREADS),$(HANDOFF_THREADS),$(PNR))
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# names of the layouts' runs for the manifests, such as R6 and R3
SLICE_RUN ?=
TOP_RUN ?=

# Keep a value in a file that changes only with it, so that a manifest is
# written again when its run's name changes.
# $(call handoff_value,FILE,VALUE)
define handoff_value
	@mkdir -p $(@D)
	@echo "$(2)" > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# the GDS that sign-off checked, [files] gds of the level's configuration
signed_gds = $(PROJECT_DIR)/$(shell $(PYTHON) -c 'import sys, tomllib; \
  print(tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"])' $(PROJECT_DIR)/signoff/$(1).toml)

# The top's final views, its sign-off configuration and, after a metal-only
# fix, the list of masks that the fix changed (HANDOFF_MASKS=FILE; none by
# default, since the release is a full spin).
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_TOP_CONFIG ?= tsc_top
HANDOFF_MASKS ?=
SLICE_LAYOUT := $(SLICE_FINAL)/tsc_slice.odb
SLICE_SIGNED_GDS := $(call signed_gds,tsc_slice)
TOP_LAYOUT := $(HANDOFF_TOP_FINAL)/tsc_top.odb
TOP_SIGNED_GDS := $(call signed_gds,$(HANDOFF_TOP_CONFIG))

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# The hand-off reads the final databases as they stand and never builds
# them, so that a hand-off of one layout does not start the flow.
$(SLICE_LAYOUT) $(SLICE_FINAL)/tsc_slice.spef $(SLICE_SIGNED_GDS) $(TOP_LAYOUT) $(HANDOFF_TOP_FINAL)/tsc_top.spef $(TOP_SIGNED_GDS):
	@echo "handoff: $@ is missing; build it with make slice-final or make top-final"
	@exit 1

# Check that a LEF holds both supplies as pins with shapes on a layer.
# $(call lef_supplies,LEF,LAYER)
define lef_supplies
	@awk -v layer=$(2) '/^  PIN / {pin = $$2} /USE (POWER|GROUND)/ {supply[pin] = 1} \
	  /^ *LAYER / {current = $$2} /RECT/ && (pin in supply) && current == layer {shapes[pin]++} \
	  /^  END / {pin = ""} \
	  END {for (name in supply) {printf "handoff: supply pin %s has %d shapes on %s\n", name, shapes[name], layer; \
	    if (!shapes[name]) bad = 1; count++} exit (bad || count < 2)}' $(1) \
	  || { echo "handoff: FAIL, $(notdir $(1)) lacks supply pins on $(2)"; exit 1; }
endef

# Write both netlists of a level from its final database.
# $(call handoff_netlists,LEVEL,LAYOUT,LIBS)
define handoff_netlists
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	NETLIST_LIBS="$(3)" NETLIST_ODB=$(2) NETLIST_OUT=$(HANDOFF)/$(1)/$(1).v \
	NETLIST_PHYSICAL_OUT=$(HANDOFF)/$(1)/$(1)_physical.v \
	$(HANDOFF_PNR) $(COMMON)/handoff_netlists.tcl > $(HANDOFF_WORK)/$(1)/netlists.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/netlists.log; exit 1; }
	@grep '^netlists: wrote' $(HANDOFF_WORK)/$(1)/netlists.log
endef

# Write each mode's constraints as the timer holds them and the pin places,
# then the port budgets from them and the sign-off configuration.
# $(call handoff_budgets,LEVEL,LAYOUT,LIBS)
define handoff_budgets
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	$(foreach mode,$(HANDOFF_MODES),PORTS_LIBS="$(3)" PORTS_ODB=$(2) PORTS_SDC=$(PROJECT_DIR)/constraints/$(1)_$(mode).sdc \
	  PORTS_SDC_OUT=$(HANDOFF_WORK)/$(1)/ports_$(mode).sdc PORTS_PLACES_OUT=$(HANDOFF_WORK)/$(1)/places.txt \
	  $(HANDOFF_PNR) $(COMMON)/handoff_ports.tcl > $(HANDOFF_WORK)/$(1)/ports_$(mode).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/ports_$(mode).log; exit 1; }; )
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_budgets.py --level $(1) --config $(PROJECT_DIR)/signoff/$(1).toml \
	  --places $(HANDOFF_WORK)/$(1)/places.txt $(foreach mode,$(HANDOFF_MODES),--mode $(mode)=$(HANDOFF_WORK)/$(1)/ports_$(mode).sdc) \
	  --out $@
endef

# ---------------------------------------------------------------------------
# slice

H_SLICE := $(HANDOFF)/tsc_slice
W_SLICE := $(HANDOFF_WORK)/tsc_slice
H_SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(H_SLICE)/tsc_slice_$(corner).lib)
H_SLICE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(H_SLICE)/tsc_slice_$(mode).sdc)

$(H_SLICE)/tsc_slice.gds: $(SLICE_SIGNED_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and Liberty by the slice's own views step, run into the scratch
# folder. The sub-make takes the final database as it stands (-o), so that
# the views step never starts the flow.
W_SLICE_VIEWS := $(W_SLICE)/views

$(W_SLICE)/views.done: $(SLICE_LAYOUT) $(SLICE_FINAL)/tsc_slice.spef $(SLICE_SDC) $(COMMON)/write_timing_views.tcl $(COMMON)/clock_tree_paths.tcl
	@mkdir -p $(W_SLICE_VIEWS)
	rm -f $(W_SLICE_VIEWS)/tsc_slice.lef
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(SLICE_FINAL)/tsc_slice.def \
	  SLICE_VIEWS=$(W_SLICE_VIEWS) TOOL_THREADS=$(HANDOFF_THREADS) $(W_SLICE_VIEWS)/tsc_slice.lef
	rm -f $(W_SLICE_VIEWS)/tsc_slice_*.spef
	touch $@

$(H_SLICE)/tsc_slice.lef $(H_SLICE_LIBS) &: $(W_SLICE)/views.done
	@mkdir -p $(H_SLICE)
	$(call lef_supplies,$(W_SLICE_VIEWS)/tsc_slice.lef,M6)
	cp $(W_SLICE_VIEWS)/tsc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(W_SLICE_VIEWS)/tsc_slice_$(corner).lib) $(H_SLICE)/

$(H_SLICE)/tsc_slice.v $(H_SLICE)/tsc_slice_physical.v &: $(SLICE_LAYOUT) $(COMMON)/handoff_netlists.tcl
	$(call handoff_netlists,tsc_slice,$(SLICE_LAYOUT),$(call view_libs,slow))

$(H_SLICE)/tsc_slice.spef: $(SLICE_FINAL)/tsc_slice.spef
	@mkdir -p $(@D)
	cp $< $@

$(H_SLICE)/tsc_slice_%.sdc: $(PROJECT_DIR)/constraints/tsc_slice_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(H_SLICE)/tsc_slice_budgets.txt: $(SLICE_LAYOUT) $(foreach mode,$(HANDOFF_MODES),$(PROJECT_DIR)/constraints/tsc_slice_$(mode).sdc) \
    $(PROJECT_DIR)/signoff/tsc_slice.toml $(PROJECT_DIR)/signoff/tsc_slice.limits.toml \
    $(COMMON)/handoff_ports.tcl $(HANDOFF_SCRIPTS)/handoff_budgets.py
	$(call handoff_budgets,tsc_slice,$(SLICE_LAYOUT),$(call view_libs,slow))

# every file with the step that made it
H_SLICE_FILES = \
  $(H_SLICE)/tsc_slice.gds "copy of $(patsubst $(PROJECT_DIR)/%,%,$(SLICE_SIGNED_GDS)), the GDS that sign-off checked ([files] gds of signoff/tsc_slice.toml)" \
  $(H_SLICE)/tsc_slice.lef "write_abstract_lef -bloat_occupied_layers on the final database, in the slow corner's session of the slice's views step (slice-views of flow/flow.mk, flow/common/write_timing_views.tcl)" \
  $(foreach corner,$(HANDOFF_CORNERS),$(H_SLICE)/tsc_slice_$(corner).lib "write_timing_model in a session with the $(corner) corner alone, by the slice's views step (flow/common/write_timing_views.tcl), from constraints/tsc_slice_func.sdc without set_driving_cell, with propagated clocks and the routed parasitics") \
  $(H_SLICE)/tsc_slice.v "write_verilog -remove_cells on the final database, without supplies, taps, fill and decap (flow/common/handoff_netlists.tcl)" \
  $(H_SLICE)/tsc_slice_physical.v "write_verilog -include_pwr_gnd on the final database, with supplies and every physical cell (flow/common/handoff_netlists.tcl)" \
  $(H_SLICE)/tsc_slice.spef "copy of build/tsc_slice/final/tsc_slice.spef, the flow's final extraction" \
  $(foreach mode,$(HANDOFF_MODES),$(H_SLICE)/tsc_slice_$(mode).sdc "copy of constraints/tsc_slice_$(mode).sdc, the $(mode) mode") \
  $(H_SLICE)/tsc_slice_budgets.txt "scripts/handoff_budgets.py from the written constraints of both modes (flow/common/handoff_ports.tcl) and the [[timing.port]] entries of signoff/tsc_slice.toml"

HANDOFF_SPEF_NOTE := The ASAP7 platform has one extraction rules file (rcx_patterns.rules), so there is one SPEF, the flow's final extraction with those rules, and it serves every timing corner.
HANDOFF_SDC_NOTE := The constraints source the sign-off installation's sdc.tcl for at_mean_arrival, so the port budgets count from the mean clock arrival at the registers.
HANDOFF_SRAM_NOTE := The SRAM macros have a typical Liberty view only, derated by 1.155 late and 0.90 early at every corner, so every figure through them is an estimate.

$(W_SLICE)/run.txt: FORCE
	$(call handoff_value,$@,$(SLICE_RUN))

$(H_SLICE)/tsc_slice_manifest.txt: $(filter $(H_SLICE)/%,$(H_SLICE_FILES)) $(W_SLICE)/run.txt $(HANDOFF_SCRIPTS)/handoff_manifest.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_manifest.py --level tsc_slice --root $(PROJECT_DIR) --layout $(SLICE_LAYOUT) \
	  --run "$(SLICE_RUN)" --note "$(HANDOFF_SPEF_NOTE)" --note "$(HANDOFF_SDC_NOTE)" --note "$(HANDOFF_SRAM_NOTE)" \
	  --note "The slice holds its own reset synchronizer and eight scan chains; every port lies on the north edge." \
	  --out $@ $(H_SLICE_FILES)

handoff-slice: $(H_SLICE)/tsc_slice_manifest.txt
	@sed -n '1,/^Files/p' $<

# ---------------------------------------------------------------------------
# top, with the slices as hard blocks read through the slice's own views

H_TOP := $(HANDOFF)/tsc_top
W_TOP := $(HANDOFF_WORK)/tsc_top
H_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(H_TOP)/tsc_top_$(corner).lib)
handoff_top_libs = $(call view_libs,$(1)) $(H_SLICE)/tsc_slice_$(1).lib

$(H_TOP)/tsc_top.gds: $(TOP_SIGNED_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(W_TOP)/tsc_top_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner in a session of its own, from the top's final parasitics, the
# abstract with the slow one.
define write_top_view
	VIEW_LIBS="$(call handoff_top_libs,$(1))" VIEW_ODB=$(TOP_LAYOUT) VIEW_SDC=$(W_TOP)/tsc_top_views.sdc \
	VIEW_SPEF=$(HANDOFF_TOP_FINAL)/tsc_top.spef VIEW_CORNER=$(1) VIEW_LIB_OUT=$(W_TOP)/tsc_top_$(1).lib VIEW_LEF_OUT=$(2) \
	$(HANDOFF_PNR) $(COMMON)/handoff_top_views.tcl > $(W_TOP)/$(1).log 2>&1 || (tail -20 $(W_TOP)/$(1).log; exit 1)
	@grep -E '^(views|worst)' $(W_TOP)/$(1).log

endef

$(W_TOP)/tsc_top.lef: $(TOP_LAYOUT) $(HANDOFF_TOP_FINAL)/tsc_top.spef $(W_TOP)/tsc_top_views.sdc $(H_SLICE_LIBS) \
    $(COMMON)/handoff_top_views.tcl $(COMMON)/clock_tree_paths.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$(call write_top_view,$(corner),$(if $(filter slow,$(corner)),$@)))

$(H_TOP)/tsc_top.lef $(H_TOP_LIBS) &: $(W_TOP)/tsc_top.lef
	@mkdir -p $(H_TOP)
	$(call lef_supplies,$<,M9)
	cp $< $(foreach corner,$(HANDOFF_CORNERS),$(W_TOP)/tsc_top_$(corner).lib) $(H_TOP)/

$(H_TOP)/tsc_top.v $(H_TOP)/tsc_top_physical.v &: $(TOP_LAYOUT) $(COMMON)/handoff_netlists.tcl $(H_SLICE_LIBS)
	$(call handoff_netlists,tsc_top,$(TOP_LAYOUT),$(call handoff_top_libs,slow))

$(H_TOP)/tsc_top.spef: $(HANDOFF_TOP_FINAL)/tsc_top.spef
	@mkdir -p $(@D)
	cp $< $@

$(H_TOP)/tsc_top_%.sdc: $(PROJECT_DIR)/constraints/tsc_top_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(H_TOP)/tsc_top_budgets.txt: $(TOP_LAYOUT) $(foreach mode,$(HANDOFF_MODES),$(PROJECT_DIR)/constraints/tsc_top_$(mode).sdc) \
    $(PROJECT_DIR)/signoff/tsc_top.toml $(PROJECT_DIR)/signoff/tsc_top.limits.toml \
    $(COMMON)/handoff_ports.tcl $(HANDOFF_SCRIPTS)/handoff_budgets.py $(H_SLICE_LIBS)
	$(call handoff_budgets,tsc_top,$(TOP_LAYOUT),$(call handoff_top_libs,slow))

H_TOP_FILES = \
  $(H_TOP)/tsc_top.gds "copy of $(patsubst $(PROJECT_DIR)/%,%,$(TOP_SIGNED_GDS)), the GDS that sign-off checked ([files] gds of signoff/$(HANDOFF_TOP_CONFIG).toml), with the slice's GDS merged in" \
  $(H_TOP)/tsc_top.lef "write_abstract_lef -bloat_occupied_layers on the final database, in the slow corner's session (flow/common/handoff_top_views.tcl)" \
  $(foreach corner,$(HANDOFF_CORNERS),$(H_TOP)/tsc_top_$(corner).lib "write_timing_model in a session with the $(corner) corner alone (flow/common/handoff_top_views.tcl), the slices read through ../tsc_slice/tsc_slice_$(corner).lib, from constraints/tsc_top_func.sdc without set_driving_cell, with propagated clocks and the final SPEF; clock tree paths with the derates (flow/common/clock_tree_paths.tcl)") \
  $(H_TOP)/tsc_top.v "write_verilog -remove_cells on the final database, without supplies, taps, fill and decap; the slices are instances of tsc_slice, whose netlist is ../tsc_slice/tsc_slice.v (flow/common/handoff_netlists.tcl)" \
  $(H_TOP)/tsc_top_physical.v "write_verilog -include_pwr_gnd on the final database, with supplies and every physical cell (flow/common/handoff_netlists.tcl)" \
  $(H_TOP)/tsc_top.spef "copy of $(patsubst $(PROJECT_DIR)/%,%,$(HANDOFF_TOP_FINAL))/tsc_top.spef, the flow's final extraction; the slices' wires are in ../tsc_slice/tsc_slice.spef, read once under each instance" \
  $(foreach mode,$(HANDOFF_MODES),$(H_TOP)/tsc_top_$(mode).sdc "copy of constraints/tsc_top_$(mode).sdc, the $(mode) mode") \
  $(H_TOP)/tsc_top_budgets.txt "scripts/handoff_budgets.py from the written constraints of both modes (flow/common/handoff_ports.tcl) and the [[timing.port]] entries of signoff/tsc_top.toml and its limits"

$(W_TOP)/run.txt: FORCE
	$(call handoff_value,$@,$(TOP_RUN))

$(H_TOP)/tsc_top_manifest.txt: $(filter $(H_TOP)/%,$(H_TOP_FILES)) $(H_SLICE)/tsc_slice_manifest.txt $(W_TOP)/run.txt \
    $(HANDOFF_SCRIPTS)/handoff_manifest.py $(HANDOFF_MASKS)
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_manifest.py --level tsc_top --root $(PROJECT_DIR) --layout $(TOP_LAYOUT) \
	  --run "$(TOP_RUN)" $(if $(HANDOFF_MASKS),--masks $(HANDOFF_MASKS)) \
	  --note "The eight slices are hard blocks in every view of the top: the top's Liberty times them through the slice's Liberty, its netlist instantiates tsc_slice, and its LEF and GDS hold them placed. Their own views are in ../tsc_slice, listed in tsc_slice_manifest.txt (sha256 $$(sha256sum $(H_SLICE)/tsc_slice_manifest.txt | cut -c1-16))." \
	  --note "$(HANDOFF_SPEF_NOTE)" --note "$(HANDOFF_SDC_NOTE)" --note "$(HANDOFF_SRAM_NOTE)" \
	  --out $@ $(H_TOP_FILES)

handoff-top: $(H_TOP)/tsc_top_manifest.txt
	@sed -n '1,/^Files/p' $<

# ---------------------------------------------------------------------------
# slice abstract against flat timing, at the slow and fast corners

ABSTRACT_CORNERS := slow fast
ABSTRACT_WORK ?= $(HANDOFF_WORK)/abstract
ABSTRACT_SLICE_VIEWS ?= $(H_SLICE)
ABSTRACT_REPORT ?= $(BUILD)/reports/tsc_slice_abstract.txt
# The top's repair keeps this hold margin, and none for setup.
ABSTRACT_MARGIN_PS ?= $(TOP_ECO_HOLD_MARGIN)

compare_settings = COMPARE_CORNER=$(1) COMPARE_TOP=tsc_top COMPARE_BLOCK=tsc_slice COMPARE_BLOCK_COPIES=8 \
  COMPARE_CLOCK_PIN=clk COMPARE_SDC=$(TOP_SDC) COMPARE_SPEF=$(H_TOP)/tsc_top.spef

# $(call compare_run,LOG,SETTINGS)
define compare_run
	@mkdir -p $(ABSTRACT_WORK)
	@echo "compare: $(notdir $(basename $(1)))"
	@$(2) $(HANDOFF_PNR) $(HANDOFF_SCRIPTS)/compare_slice_abstract.tcl > $(1) 2>&1 \
	  || { grep -E '^(check|compare|Error)' $(1) | tail -10; exit 1; }
	@grep -E '^check: +(in|out) ' $(1)
endef

COMPARE_SCRIPTS := $(HANDOFF_SCRIPTS)/compare_slice_abstract.tcl $(HANDOFF_SCRIPTS)/check_common.tcl

$(ABSTRACT_WORK)/abstract_%.txt: $(ABSTRACT_SLICE_VIEWS)/tsc_slice_%.lib $(H_TOP)/tsc_top.v $(H_TOP)/tsc_top.spef $(TOP_SDC) $(COMPARE_SCRIPTS)
	$(call compare_run,$(@:.txt=.log),$(call compare_settings,$*) COMPARE_VIEW=abstract \
	  COMPARE_LIBS="$(call view_libs,$*) $<" COMPARE_BLOCK_LIB=$< COMPARE_NETLISTS=$(H_TOP)/tsc_top.v COMPARE_OUT=$@)

$(ABSTRACT_WORK)/flat_%.txt: $(H_SLICE)/tsc_slice.v $(H_SLICE)/tsc_slice.spef $(H_TOP)/tsc_top.v $(H_TOP)/tsc_top.spef \
    $(TOP_SDC) $(COMPARE_SCRIPTS)
	$(call compare_run,$(@:.txt=.log),$(call compare_settings,$*) COMPARE_VIEW=flat \
	  COMPARE_LIBS="$(call view_libs,$*)" COMPARE_NETLISTS="$(H_SLICE)/tsc_slice.v $(H_TOP)/tsc_top.v" \
	  COMPARE_BLOCK_SPEF=$(H_SLICE)/tsc_slice.spef COMPARE_OUT=$@)

.PHONY: slice-abstract-compare slice-abstract-compare-test

slice-abstract-compare: $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_WORK)/abstract_$(corner).txt $(ABSTRACT_WORK)/flat_$(corner).txt) \
    $(HANDOFF_SCRIPTS)/judge_slice_abstract.tcl
	@mkdir -p $(dir $(ABSTRACT_REPORT))
	COMPARE_TABLES=$(ABSTRACT_WORK) COMPARE_CORNERS="$(ABSTRACT_CORNERS)" COMPARE_MARGIN_PS=$(ABSTRACT_MARGIN_PS) \
	COMPARE_REPORT=$(ABSTRACT_REPORT) COMPARE_VIEWS="slice $(ABSTRACT_SLICE_VIEWS)" \
	COMPARE_LAYOUTS="$(SLICE_LAYOUT) and $(TOP_LAYOUT)" tclsh $(HANDOFF_SCRIPTS)/judge_slice_abstract.tcl

# The comparison must fail on a slice view whose hold checks were all
# lowered by 20 ps, which makes the abstract optimistic on paths into it.
ABSTRACT_BAD := $(HANDOFF_WORK)/abstract_bad
$(ABSTRACT_BAD)/tsc_slice_fast.lib: $(H_SLICE)/tsc_slice_fast.lib
	@mkdir -p $(@D)
	awk '/timing_type/ {hold = ($$0 ~ /hold_rising/)} \
	  hold && /"[-0-9.,]+"/ {match($$0, /"[-0-9.,]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	    body = ""; for (index_ = 1; index_ <= count; index_++) body = body (index_ > 1 ? "," : "") (value[index_] - 20); \
	    $$0 = substr($$0, 1, RSTART) body substr($$0, RSTART + RLENGTH - 1)} 1' $< > $@

slice-abstract-compare-test: $(ABSTRACT_BAD)/tsc_slice_fast.lib $(ABSTRACT_WORK)/flat_fast.txt
	@echo "compare: a slice view with its hold checks lowered must fail"
	@cp $(ABSTRACT_WORK)/flat_fast.txt $(ABSTRACT_BAD)/flat_fast.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ABSTRACT_BAD)/abstract_fast.txt \
	  ABSTRACT_WORK=$(ABSTRACT_BAD) ABSTRACT_SLICE_VIEWS=$(ABSTRACT_BAD) > $(ABSTRACT_BAD)/make.log 2>&1 \
	  || { tail -5 $(ABSTRACT_BAD)/make.log; echo "compare: FAIL, the abstract session did not run"; exit 1; }
	@if COMPARE_TABLES=$(ABSTRACT_BAD) COMPARE_CORNERS=fast COMPARE_MARGIN_PS=$(ABSTRACT_MARGIN_PS) \
	  COMPARE_REPORT=$(ABSTRACT_BAD)/report.txt tclsh $(HANDOFF_SCRIPTS)/judge_slice_abstract.tcl > $(ABSTRACT_BAD)/judge.log 2>&1; then \
	  echo "compare: FAIL, the comparison passed lowered hold checks (see $(ABSTRACT_BAD)/judge.log)"; exit 1; \
	fi
	@grep -E 'FAIL fast in hold: .* optimistic beyond' $(ABSTRACT_BAD)/judge.log \
	  || { echo "compare: FAIL, the comparison failed for another reason (see $(ABSTRACT_BAD)/judge.log)"; exit 1; }
	@echo "compare: ok, the comparison failed on the lowered hold checks"
