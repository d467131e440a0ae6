# Project checks of the ECO top

ifndef SPARE_LEFS
$(error include scripts/checks.mk and scripts/spares.mk ahead of scripts/eco_checks.mk)
endif

ECO_CHECKS := $(CHECKS)/eco
ECO_BAD := $(CHECKS)/bad/eco
ECO_TOP_FINAL ?= $(BUILD)/enable_guard/final
ECO_TOP_ODB ?= $(ECO_TOP_FINAL)/tsc_top.odb
ECO_TOP_SPEF ?= $(ECO_TOP_FINAL)/tsc_top.spef
ECO_PATCH_TABLE ?= $(PROJECT_DIR)/eco/enable_guard/patch.txt

# the base layout that the ECO starts from, which the cases below start from too
ECO_BASE_ODB := $(TOP_FINAL)/tsc_top.odb
ECO_BASE_SPEF := $(TOP_FINAL)/tsc_top.spef

.PHONY: eco-checks eco-checks-tests top-eco-check-clock-wiring check-clock-wiring-test \
  top-eco-check-spares check-eco-spares-test top-eco-check-clock-slew check-eco-clock-slew-test

eco-checks: top-eco-check-clock-wiring top-eco-check-spares top-eco-check-clock-slew

eco-checks-tests: check-clock-wiring-test check-eco-spares-test check-eco-clock-slew-test

# Fail at once when a layout that a check or case starts from is missing.
# $(call eco_need,FILE)
eco_need = @test -s $(1) || { echo "checks: FAIL $(1) is missing or empty"; exit 1; }
eco_comma := ,

# ---------------------------------------------------------------------------
# clock wiring: every clock net's wires and vias as in the base

CHECK_BASE_DEF ?= $(TOP_FINAL)/tsc_top.def
CHECK_ECO_DEF ?= $(ECO_TOP_FINAL)/tsc_top.def
clock_wiring_settings = CHECK_BASE_DEF=$(1) CHECK_ECO_DEF=$(2)

top-eco-check-clock-wiring check-clock-wiring-test: CHECK_PNR = $(PYTHON)

top-eco-check-clock-wiring:
	$(call run_check,$(ECO_CHECKS)/clock_wiring.log,$(call clock_wiring_settings,$(CHECK_BASE_DEF),$(CHECK_ECO_DEF)),check_clock_wiring.py)
	$(call check_verdict,$(ECO_CHECKS)/clock_wiring.log)

# The check must pass the base against itself, and fail on a copy of it in
# which one segment of a clock trunk moved over by one track of its layer.
# The copy is made again on each run, since a rule on the base's DEF would
# let make start the flow.
CLOCK_WIRING_BAD_NET := clock_net_column_0
CLOCK_WIRING_BAD_LAYER := M7
CLOCK_WIRING_BAD_DEF := $(ECO_BAD)/moved_clock_wire.def

check-clock-wiring-test:
	$(call eco_need,$(CHECK_BASE_DEF))
	@mkdir -p $(ECO_BAD)
	@echo "checks: $(CLOCK_WIRING_BAD_NET) with one $(CLOCK_WIRING_BAD_LAYER) segment moved by a track"
	@awk -v net=$(CLOCK_WIRING_BAD_NET) -v layer=$(CLOCK_WIRING_BAD_LAYER) ' \
	  $$1 == "TRACKS" && $$NF == ";" && $$(NF - 1) == layer {step[$$2] = $$7} \
	  /^NETS / {nets = 1} nets && $$1 == "-" {inside = ($$2 == net)} \
	  inside && !done && $$1 == "NEW" && $$2 == layer && $$3 == "(" && $$6 == ")" && $$7 == "(" { \
	    if ($$9 == "*") {$$5 += step["Y"]; done = 1} else if ($$8 == "*") {$$4 += step["X"]; done = 1} \
	    if (done) $$0 = "      " $$0} \
	  {print} END {if (!done) exit 1}' $(CHECK_BASE_DEF) > $(CLOCK_WIRING_BAD_DEF) \
	  || { echo "checks: FAIL no $(CLOCK_WIRING_BAD_LAYER) segment of $(CLOCK_WIRING_BAD_NET) in $(CHECK_BASE_DEF)"; exit 1; }
	$(call run_check,$(ECO_BAD)/clock_wiring_base.log,$(call clock_wiring_settings,$(CHECK_BASE_DEF),$(CHECK_BASE_DEF)),check_clock_wiring.py)
	$(call check_verdict,$(ECO_BAD)/clock_wiring_base.log)
	$(call run_check_bad,$(ECO_BAD)/clock_wiring_moved.log,$(call clock_wiring_settings,$(CHECK_BASE_DEF),$(CLOCK_WIRING_BAD_DEF)),check_clock_wiring.py,FAIL wiring: 1 of [0-9]+ clock nets differ from the base$(eco_comma) such as $(CLOCK_WIRING_BAD_NET))

# ---------------------------------------------------------------------------
# spare groups with the spares that the patch table uses

# Read the ECO's database, or a DEF: make top-eco-check-spares ECO_SPARE_DEF=FILE
ECO_SPARE_DEF ?=
eco_spare_layout = $(if $(ECO_SPARE_DEF),CHECK_DEF=$(ECO_SPARE_DEF) CHECK_LEFS="$(SPARE_LEFS)",CHECK_ODB=$(ECO_TOP_ODB))

top-eco-check-spares:
	$(call run_check,$(ECO_CHECKS)/spares.log,$(spare_settings) $(eco_spare_layout) CHECK_USED_SPARES=$(ECO_PATCH_TABLE),check_spares.tcl)
	$(call check_verdict,$(ECO_CHECKS)/spares.log)

# The cases start from the base's DEF and are made again on each run. The
# table's connections made on a copy of it must pass; the base itself, whose
# used spares are still tied, must fail, as must the copy with one more spare
# input off its tie-low net.
ECO_SPARE_TABLE ?= $(ECO_PATCH_TABLE)
ECO_SPARE_BAD_INPUT := spare_b00_nand_0 B
ECO_SPARE_BAD := $(ECO_BAD)/spares

check-eco-spares-test:
	$(call eco_need,$(CHECK_BASE_DEF))
	$(call eco_need,$(ECO_SPARE_TABLE))
	@! grep -q '^$(firstword $(ECO_SPARE_BAD_INPUT)) ' $(ECO_SPARE_TABLE) \
	  || { echo "checks: FAIL $(firstword $(ECO_SPARE_BAD_INPUT)) is in $(ECO_SPARE_TABLE); choose another spare"; exit 1; }
	@mkdir -p $(ECO_SPARE_BAD)
	@echo "checks: the connections of $(notdir $(ECO_SPARE_TABLE)) on a copy of $(CHECK_BASE_DEF)"
	@$(PYTHON) $(CHECK_SCRIPTS)/apply_patch_table.py $(ECO_SPARE_TABLE) $(CHECK_BASE_DEF) $(ECO_SPARE_BAD)/patched.def
	@sed '/^NETS /,/^END NETS/ s/ ( $(ECO_SPARE_BAD_INPUT) )//' $(ECO_SPARE_BAD)/patched.def > $(ECO_SPARE_BAD)/untied.def
	$(call run_check,$(ECO_SPARE_BAD)/patched.log,$(call spare_def_settings,$(ECO_SPARE_BAD)/patched.def) CHECK_USED_SPARES=$(ECO_SPARE_TABLE),check_spares.tcl)
	$(call check_verdict,$(ECO_SPARE_BAD)/patched.log)
	$(call run_check_bad,$(ECO_SPARE_BAD)/base.log,$(call spare_def_settings,$(CHECK_BASE_DEF)) CHECK_USED_SPARES=$(ECO_SPARE_TABLE),check_spares.tcl,FAIL used: [0-9]+ moved inputs of used spares still on their group.s tie-low net)
	$(call run_check_bad,$(ECO_SPARE_BAD)/untied.log,$(call spare_def_settings,$(ECO_SPARE_BAD)/untied.def) CHECK_USED_SPARES=$(ECO_SPARE_TABLE),check_spares.tcl,FAIL ties: 1 spare inputs outside the used list off their group.s tie-low net$(eco_comma) such as $(subst $() ,/,$(ECO_SPARE_BAD_INPUT)) .no net.)

# ---------------------------------------------------------------------------
# clock slew against the limit, with the share of the base's margin taken

# The base layers keep their worst clock-tree pin this far under the limit,
# for a fix in metal to use.
ECO_CLOCK_MARGIN_PS := 2
# The base's worst clock-tree pin at SS, in both modes, at
# clkbuf_leaf_233_clock_net_top/A. Left empty, the reports of the base's own
# run (make top-check-clock-slew) give it.
ECO_BASE_CLOCK_SLEW_PS ?= 37.83
ECO_BASE_SLEW_REPORTS ?= $(CHECKS)/tsc_top

# $(call eco_clock_slew_settings,MODE,CORNER)
eco_clock_slew_settings = $(call clock_slew_settings,$(1),$(2),$(call top_corner_libs,$(2)),$(ECO_TOP_ODB),$(ECO_TOP_SPEF),tsc_top) \
  CHECK_REPORT=$(ECO_CHECKS)/clock_slew_$(1)_$(2).txt \
  $(if $(filter slow,$(2)),CHECK_MARGIN_PS=$(ECO_CLOCK_MARGIN_PS) \
    $(if $(ECO_BASE_CLOCK_SLEW_PS),CHECK_BASE_SLEW_PS=$(ECO_BASE_CLOCK_SLEW_PS),CHECK_BASE_REPORT=$(ECO_BASE_SLEW_REPORTS)/clock_slew_$(1)_slow.txt))

top-eco-check-clock-slew:
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call run_check,$(ECO_CHECKS)/clock_slew_$(mode)_$(corner).log,$(call eco_clock_slew_settings,$(mode),$(corner)),check_clock_slew.tcl)))
	$(call check_verdict,$(ECO_CHECKS)/clock_slew_*.log)

# The check must fail, at the limit and not at the margin, on the base's
# parasitics with one leaf clock net loaded fifty times over.
ECO_SLEW_BAD_NET := clknet_leaf_10_clock_net_top
ECO_SLEW_BAD_SPEF := $(ECO_BAD)/heavy_clock.spef

check-eco-clock-slew-test:
	$(call eco_need,$(ECO_BASE_SPEF))
	@mkdir -p $(ECO_BAD)
	@echo "checks: $(ECO_SLEW_BAD_NET) loaded fifty times over in a copy of $(ECO_BASE_SPEF)"
	@awk -v net=$(ECO_SLEW_BAD_NET) '$$2 == net && /^\*[0-9]+ / {id = $$1} \
	  /^\*D_NET / {inside = ($$2 == id)} /^\*(CAP|RES)$$/ {section = 1} /^\*END/ {inside = 0; section = 0} \
	  inside && section && NF >= 3 {$$NF = $$NF * 50; done = 1} 1; END {if (!done) exit 1}' $(ECO_BASE_SPEF) > $(ECO_SLEW_BAD_SPEF) \
	  || { echo "checks: FAIL no parasitics of $(ECO_SLEW_BAD_NET) in $(ECO_BASE_SPEF)"; exit 1; }
	$(call run_check_bad,$(ECO_BAD)/clock_slew.log,$(call eco_clock_slew_settings,func,slow) CHECK_ODB=$(ECO_BASE_ODB) \
	  CHECK_SPEF=$(ECO_SLEW_BAD_SPEF) CHECK_REPORT=$(ECO_BAD)/clock_slew.txt,check_clock_slew.tcl,FAIL func slow: [0-9]+ clock-tree pins over $(CLOCK_SLEW_PS) ps)
	@grep -E 'margin: func slow' $(ECO_BAD)/clock_slew.log \
	  || { echo "checks: FAIL, no margin line in $(ECO_BAD)/clock_slew.log"; exit 1; }
