# Top pins against the record of release 1.2

ifndef TOP_FINAL
$(error include flow/flow.mk and flow/top.mk ahead of scripts/pins.mk)
endif

PIN_RECORD := $(PROJECT_DIR)/signoff/tsc_top_pins.txt
PIN_RECORD_SCRIPT := $(PROJECT_DIR)/scripts/pin_record.py
PINS_TOP_FINAL ?= $(TOP_FINAL)
PINS_WORK ?= $(BUILD)/pins
PINS_THREADS ?= 3
PINS_PNR = $(patsubst $(TOOL_THREADS),$(PINS_THREADS),$(PNR))

# The LEF that the must-fail cases start from, and must pass as it is
PINS_GOOD_LEF ?= $(PINS_WORK)/tsc_top.lef
PINS_GOOD_DEF ?= $(PINS_TOP_FINAL)/tsc_top.def

.PHONY: top-check-pins check-pins-test

# Write the abstract as the hand-off does, from the final database as it
# stands, so that the check never starts the flow.
$(PINS_WORK)/tsc_top.lef: $(wildcard $(PINS_TOP_FINAL)/tsc_top.odb) $(PROJECT_DIR)/scripts/write_top_abstract.tcl
	@test -s $(PINS_TOP_FINAL)/tsc_top.odb \
	  || { echo "pins: FAIL $(PINS_TOP_FINAL)/tsc_top.odb is missing; build it with make top-final"; exit 1; }
	@mkdir -p $(@D)
	@echo "pins: abstract of $(PINS_TOP_FINAL)/tsc_top.odb"
	ABSTRACT_ODB=$(PINS_TOP_FINAL)/tsc_top.odb ABSTRACT_LEF=$@.new \
	  $(PINS_PNR) $(PROJECT_DIR)/scripts/write_top_abstract.tcl > $(PINS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(PINS_WORK)/abstract.log; exit 1; }
	mv $@.new $@

top-check-pins: $(PINS_WORK)/tsc_top.lef
	@echo "checks: pins of $(PINS_TOP_FINAL) against $(notdir $(PIN_RECORD))"
	@$(PYTHON) $(PIN_RECORD_SCRIPT) compare --record $(PIN_RECORD) --lef $< --def $(PINS_GOOD_DEF)

# bad abstracts, each made from the good one
PINS_BAD := $(PINS_WORK)/bad

# one pin moved by one M7 track (64 nm) along the south edge
PINS_MOVED_PIN ?= op0_valid
$(PINS_BAD)/moved.lef: $(PINS_GOOD_LEF)
	@mkdir -p $(@D)
	awk -v pin='$(PINS_MOVED_PIN)' '$$1 == "PIN" {name = $$2} \
	  $$1 == "RECT" && name == pin {$$2 += 0.064; $$4 += 0.064} 1' $< > $@

# two pins of one edge with their shapes exchanged
PINS_SWAPPED_PINS ?= op0_data[0] op0_data[1]
$(PINS_BAD)/swapped.lef: $(PINS_GOOD_LEF)
	@mkdir -p $(@D)
	awk -v first='$(word 1,$(PINS_SWAPPED_PINS))' -v second='$(word 2,$(PINS_SWAPPED_PINS))' \
	  'NR == FNR {if ($$1 == "PIN") name = $$2; if ($$1 == "RECT") rect[name] = $$0; next} \
	  $$1 == "PIN" {name = $$2} \
	  $$1 == "RECT" && name == first {$$0 = rect[second]} \
	  $$1 == "RECT" && name == second {$$0 = rect[first]} 1' $< $< > $@

# one pin's shape on M6 instead of M7
PINS_LAYER_PIN ?= clk
$(PINS_BAD)/layer.lef: $(PINS_GOOD_LEF)
	@mkdir -p $(@D)
	awk -v pin='$(PINS_LAYER_PIN)' '$$1 == "PIN" {name = $$2} \
	  $$1 == "LAYER" && name == pin {sub(/M7/, "M6")} 1' $< > $@

# the die one site (54 nm) wider, in the DEF's lines ahead of its components
$(PINS_BAD)/wide.def: $(PINS_GOOD_DEF)
	@mkdir -p $(@D)
	sed -n '/^COMPONENTS/q; p' $< | awk '$$1 == "DIEAREA" {$$7 += 54} 1' > $@
	echo "COMPONENTS 0 ;" >> $@

# $(call pins_bad,CASE,LEF,DEF,MESSAGE)
define pins_bad
	@echo "checks: pins, $(1) must fail"
	@if $(PYTHON) $(PIN_RECORD_SCRIPT) compare --record $(PIN_RECORD) --lef $(2) --def $(3) > $(PINS_BAD)/$(1).log 2>&1; then \
	  echo "checks: FAIL, the check passed the $(1) case (see $(PINS_BAD)/$(1).log)"; exit 1; \
	fi
	@grep -E '$(4)' $(PINS_BAD)/$(1).log | head -3
	@grep -qE '$(4)' $(PINS_BAD)/$(1).log \
	  || { echo "checks: FAIL, the check failed the $(1) case for another reason (see $(PINS_BAD)/$(1).log)"; exit 1; }
	@echo "checks: ok, the check failed on the $(1) case"

endef

check-pins-test: $(PINS_GOOD_LEF) $(PINS_BAD)/moved.lef $(PINS_BAD)/swapped.lef $(PINS_BAD)/layer.lef $(PINS_BAD)/wide.def
	@echo "checks: pins, the good abstract must pass"
	@$(PYTHON) $(PIN_RECORD_SCRIPT) compare --record $(PIN_RECORD) --lef $(PINS_GOOD_LEF) --def $(PINS_GOOD_DEF) > $(PINS_BAD)/good.log 2>&1 \
	  || { cat $(PINS_BAD)/good.log; echo "checks: FAIL, the good abstract did not pass"; exit 1; }
	@grep '^check: all passed' $(PINS_BAD)/good.log
	$(call pins_bad,moved,$(PINS_BAD)/moved.lef,$(PINS_GOOD_DEF),FAIL pin $(PINS_MOVED_PIN) moved)
	$(call pins_bad,swapped,$(PINS_BAD)/swapped.lef,$(PINS_GOOD_DEF),FAIL pin $(subst [,\[,$(subst ],\],$(word 1,$(PINS_SWAPPED_PINS)))) stands at position)
	$(call pins_bad,layer,$(PINS_BAD)/layer.lef,$(PINS_GOOD_DEF),FAIL pin $(PINS_LAYER_PIN) changed layer)
	$(call pins_bad,wide,$(PINS_GOOD_LEF),$(PINS_BAD)/wide.def,FAIL .*wide.def: die)
	@echo "checks: pins, all passed"
