# Spare cell groups of the top

ifndef CHECKS
$(error include scripts/checks.mk ahead of scripts/spares.mk)
endif

.PHONY: top-check-spares check-spares-test

# The spine comes from the top's outline, and the bus columns from the die.
SPARE_OUTLINE ?= $(TOP_BUILD)/outline.mk
SPARE_SPINE = $(shell sed -n 's/^export SPINE_AREA = *//p' $(SPARE_OUTLINE) 2> /dev/null)
SPARE_REACH_UM := 50
SPARE_SCAN_CHAINS ?= $(TOP_BUILD)/scan_chains.txt
SPARE_DEF := $(CHECK_TOP_FINAL)/tsc_top.def
SPARE_LEFS = $(CHECK_LEFS) $(SLICE_VIEWS)/tsc_slice.lef

spare_settings = CHECK_SPINE="$(SPARE_SPINE)" CHECK_REACH_UM=$(SPARE_REACH_UM) CHECK_SCAN_CHAINS=$(SPARE_SCAN_CHAINS)
spare_def_settings = $(spare_settings) CHECK_DEF=$(1) CHECK_LEFS="$(SPARE_LEFS)"

top-check-spares:
	$(call run_check,$(CHECKS)/tsc_top/spares.log,$(spare_settings) CHECK_ODB=$(TOP_ODB),check_spares.tcl)
	$(call check_verdict,$(CHECKS)/tsc_top/spares.log)

# Bad layouts, each made from the good one's DEF. A group is removed with its
# cells, its tie net and its pins on the clock nets; the no-spares layout
# loses every group so.
SPARE_BAD := $(CHECKS)/bad/spares
SPARE_BAD_GROUP := c05
SPARE_BAD_INPUT := spare_c03_nand_0 B
SPARE_BAD_FLOP := spare_c02_flop_0
SPARE_BUS_FLOP := spare_b00_flop_0
SPARE_BAD_SHIFT := spare_b01_inv_0

# $(call spare_remove,NAME PREFIX)
spare_remove = awk -v prefix=$(1) ' \
  /^COMPONENTS / {section = 1} /^NETS / {section = 2} /^END (COMPONENTS|NETS)/ {section = 0} \
  section && $$1 == "-" {drop = (index($$2, prefix) == 1)} \
  section && drop {if (/;[ \t]*$$/) drop = 0; next} \
  section == 2 {gsub("\\( " prefix "[A-Za-z0-9_]+ [A-Za-z0-9]+ \\)", "")} 1'

$(SPARE_BAD)/no_group.def: $(SPARE_DEF)
	@mkdir -p $(@D)
	$(call spare_remove,spare_$(SPARE_BAD_GROUP)_) $< > $@

$(SPARE_BAD)/no_spares.def: $(SPARE_DEF)
	@mkdir -p $(@D)
	$(call spare_remove,spare_) $< > $@

$(SPARE_BAD)/untied.def: $(SPARE_DEF)
	@mkdir -p $(@D)
	sed '/^NETS /,/^END NETS/ s/ ( $(SPARE_BAD_INPUT) )//' $< > $@

# The core flop's clock pin moves onto the net of a bus group's flop.
$(SPARE_BAD)/wrong_clock.def: $(SPARE_DEF)
	@mkdir -p $(@D)
	awk -v moved='( $(SPARE_BAD_FLOP) CLK )' -v anchor='( $(SPARE_BUS_FLOP) CLK )' ' \
	  NR == FNR {if (/^NETS /) nets = 1; if (nets && $$1 == "-") net = $$2; if (nets && index($$0, anchor)) target = net; next} \
	  /^NETS / {nets = 2} /^END NETS/ {nets = 0} \
	  nets == 2 && (at = index($$0, " " moved)) {$$0 = substr($$0, 1, at - 1) substr($$0, at + length(moved) + 1)} \
	  nets == 2 && $$1 == "-" && $$2 == target {at = index($$0, "- " target) + length(target) + 2; \
	    $$0 = substr($$0, 1, at - 1) " " moved substr($$0, at)} 1' $< $< > $@
	@grep -q '$(SPARE_BUS_FLOP) CLK' $@ || { echo "checks: FAIL, $(SPARE_BUS_FLOP) has no clock net in $<"; exit 1; }

# A bus group's inverter moves 20 um east, out of its column.
$(SPARE_BAD)/off_column.def: $(SPARE_DEF)
	@mkdir -p $(@D)
	awk -v name=$(SPARE_BAD_SHIFT) '/^COMPONENTS / {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$2 == name {for (field = 1; field < NF; field++) if ($$field == "(") {$$(field + 1) += 20000; break}} 1' $< > $@

# A core group's flop is listed first in the first chain.
$(SPARE_BAD)/chains.txt: $(SPARE_SCAN_CHAINS)
	@mkdir -p $(@D)
	awk '/^chain / && !done {$$NF = $$NF + 1; print; print "  $(SPARE_BAD_FLOP)"; done = 1; next} 1' $< > $@

SPARE_BAD_CASES := $(addprefix $(SPARE_BAD)/,no_group.def no_spares.def untied.def wrong_clock.def off_column.def chains.txt)

# The check must pass the good layout read as DEF, as the bad ones are, and
# fail on each bad one with its own message. A comma in a message stands as
# $(spare_comma), since make would end the argument there.
spare_comma := ,
check-spares-test: $(SPARE_BAD_CASES)
	$(call run_check,$(SPARE_BAD)/good_def.log,$(call spare_def_settings,$(SPARE_DEF)),check_spares.tcl)
	$(call check_verdict,$(SPARE_BAD)/good_def.log)
	$(call run_check_bad,$(SPARE_BAD)/no_group.log,$(call spare_def_settings,$(SPARE_BAD)/no_group.def),check_spares.tcl,FAIL reach: [0-9]+ of [0-9]+ spine cells without a whole c group within $(SPARE_REACH_UM) um)
	$(call run_check_bad,$(SPARE_BAD)/no_spares.log,$(call spare_def_settings,$(SPARE_BAD)/no_spares.def),check_spares.tcl,FAIL groups: no spare cells)
	$(call run_check_bad,$(SPARE_BAD)/untied.log,$(call spare_def_settings,$(SPARE_BAD)/untied.def),check_spares.tcl,FAIL ties: 1 spare inputs off their group.s tie-low net$(spare_comma) such as $(subst $() ,/,$(SPARE_BAD_INPUT)) .no net.)
	$(call run_check_bad,$(SPARE_BAD)/wrong_clock.log,$(call spare_def_settings,$(SPARE_BAD)/wrong_clock.def),check_spares.tcl,FAIL clock: 1 spare flops off their group.s clock$(spare_comma) such as $(SPARE_BAD_FLOP) .CLK traces to bus_clk$(spare_comma) clk expected.)
	$(call run_check_bad,$(SPARE_BAD)/off_column.log,$(call spare_def_settings,$(SPARE_BAD)/off_column.def),check_spares.tcl,FAIL regions: 1 cells of b groups outside the bus columns$(spare_comma) such as $(SPARE_BAD_SHIFT))
	$(call run_check_bad,$(SPARE_BAD)/chains.log,$(spare_settings) CHECK_ODB=$(TOP_ODB) CHECK_SCAN_CHAINS=$(SPARE_BAD)/chains.txt,check_spares.tcl,FAIL scan: 1 spare flops in the scan chain list$(spare_comma) such as $(SPARE_BAD_FLOP))
