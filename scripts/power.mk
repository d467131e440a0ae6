# Power breakdown of both levels' sign-off runs

ifndef BUILD
$(error include flow/flow.mk ahead of scripts/power.mk)
endif

.PHONY: power-breakdown power-breakdown-test

POWER_SCRIPT := $(PROJECT_DIR)/scripts/power_breakdown.py
POWER_BREAKDOWN = $(PYTHON) $(POWER_SCRIPT)
POWER_RUNS ?= $(BUILD)/signoff
POWER_SLICE_RUN ?= $(POWER_RUNS)/tsc_slice
POWER_TOP_RUN ?= $(POWER_RUNS)/tsc_top
POWER_OUT ?= $(BUILD)/power

# Sign-off adds the macro power of each level's limits and configuration to
# the macros' views, and counts each slice at the top with its own run's
# power, so the breakdown reads the same.
power_settings = $(addprefix --limits $(PROJECT_DIR)/signoff/,$(1).limits.toml $(1).toml)
POWER_SLICE_SETTINGS = $(call power_settings,tsc_slice)
POWER_TOP_SETTINGS = $(call power_settings,tsc_top) --block-run tsc_slice=$(POWER_SLICE_RUN)

power-breakdown:
	@echo "power: breakdown of $(POWER_SLICE_RUN) and $(POWER_TOP_RUN)"
	$(POWER_BREAKDOWN) --run $(POWER_SLICE_RUN) $(POWER_SLICE_SETTINGS) --out $(POWER_OUT)/tsc_slice.rst
	$(POWER_BREAKDOWN) --run $(POWER_TOP_RUN) $(POWER_TOP_SETTINGS) --out $(POWER_OUT)/tsc_top.rst

# Bad run folders, each made from the slice's run with one fault: a broken
# row in the instance table, a figure taken out of the report, and no
# instance table.
POWER_TEST_RUN ?= $(POWER_SLICE_RUN)
POWER_BAD ?= $(POWER_OUT)/bad
POWER_BAD_ROWS := $(PROJECT_DIR)/tests/cases/power_instances_bad.tsv
POWER_BAD_FIGURE := macro_power_mw

# A comma in a message stands as $(power_comma), since make would end the
# argument there.
power_comma := ,

# $(call power_must_fail,CASE,MESSAGE)
define power_must_fail
	@echo "power: the $(1) case must fail"
	@if $(POWER_BREAKDOWN) --run $(POWER_BAD)/$(1) $(POWER_SLICE_SETTINGS) > $(POWER_BAD)/$(1).log 2>&1; then \
	  echo "power: FAIL, the breakdown passed the $(1) case (see $(POWER_BAD)/$(1).log)"; exit 1; \
	fi
	@grep -E '^$(2)' $(POWER_BAD)/$(1).log \
	  || { echo "power: FAIL, the $(1) case failed for another reason (see $(POWER_BAD)/$(1).log)"; exit 1; }

endef

power-breakdown-test:
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)/row/power $(POWER_BAD)/figure/power $(POWER_BAD)/table
	@cp $(POWER_TEST_RUN)/report.json $(POWER_BAD)/row/report.json
	@cp $(POWER_BAD_ROWS) $(POWER_BAD)/row/power/instances.tsv
	@sed '/^  "$(POWER_BAD_FIGURE)": [-+.0-9e]*,$$/d' $(POWER_TEST_RUN)/report.json > $(POWER_BAD)/figure/report.json
	@ln -s $(abspath $(POWER_TEST_RUN))/power/instances.tsv $(POWER_BAD)/figure/power/instances.tsv
	@cp $(POWER_TEST_RUN)/report.json $(POWER_BAD)/table/report.json
	$(call power_must_fail,row,FAIL instances: 1 unparsed row in .*/row/power/instances.tsv$(power_comma) the first at line 4: 5 fields$(power_comma) 6 expected)
	$(call power_must_fail,figure,FAIL report: figure $(POWER_BAD_FIGURE) missing from .*/figure/report.json)
	$(call power_must_fail,table,FAIL files: .*/table/power/instances.tsv is missing)
	@echo "power: the good run must pass"
	@$(POWER_BREAKDOWN) --run $(POWER_TEST_RUN) $(POWER_SLICE_SETTINGS) --out $(POWER_BAD)/good.rst > $(POWER_BAD)/good.log 2>&1 \
	  || { cat $(POWER_BAD)/good.log; echo "power: FAIL, the breakdown failed the good run (see $(POWER_BAD)/good.log)"; exit 1; }
	@grep '^power: ok' $(POWER_BAD)/good.log
	@echo "power: ok, the breakdown failed on the three bad runs and passed the good one"
