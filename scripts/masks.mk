# Masks of a metal-only fix against its start: part of the flow's ECO
# procedure, last run on release 1.4's fix

ifndef TOP_FINAL
$(error include flow/flow.mk and flow/top.mk ahead of scripts/masks.mk)
endif

.PHONY: top-compare-masks compare-masks-test


# The comparison needs a Python with KLayout's module.
MASKS_PYTHON ?= $(PYTHON_EXE)
MASKS_SCRIPT := $(PROJECT_DIR)/scripts/compare_masks.py
MASKS_START_GDS ?= $(TOP_FINAL)/tsc_top.gds
MASKS_ECO_GDS ?= $(BUILD)/enable_guard/final/tsc_top.gds
MASKS_LIST ?= $(BUILD)/enable_guard/masks.txt
MASKS_LYP := $(PLATFORM_DIR_ASAP7)/KLayout/asap7.lyp
MASKS_LYT := $(PLATFORM_DIR_ASAP7)/KLayout/asap7.lyt

# the layers that the specification's frozen table leaves to the fix
MASKS_MAY_CHANGE := M1 M2 M3 M4 M5 V1 V2 V3 V4

# $(call masks_compare,START,ECO)
masks_compare = $(MASKS_PYTHON) $(MASKS_SCRIPT) compare --start $(patsubst $(PROJECT_DIR)/%,%,$(1)) --eco $(patsubst $(PROJECT_DIR)/%,%,$(2)) \
  --lyp $(MASKS_LYP) --lyt $(MASKS_LYT) --allow $(MASKS_MAY_CHANGE)

define masks_python
	@test -n "$(MASKS_PYTHON)" || { echo "masks: FAIL, MASKS_PYTHON must name a Python with the klayout module"; exit 1; }
endef

$(MASKS_LIST): $(MASKS_ECO_GDS) $(TOP_FINAL)/tsc_top.def $(MASKS_SCRIPT)
	$(masks_python)
	@mkdir -p $(@D)
	$(call masks_compare,$(MASKS_START_GDS),$(MASKS_ECO_GDS)) --out $@.new
	mv $@.new $@

top-compare-masks: $(MASKS_LIST)

# Bad copies of the start, each with one change. A shape on M6 or on a base
# layer, or a standard cell moved by one site, must fail. A via added between
# M3 and M4 must pass with those masks changed.
MASKS_BAD := $(BUILD)/checks/masks
MASKS_TEST_GDS ?= $(MASKS_START_GDS)
MASKS_BASE_LAYER := Gate
MASKS_MOVED_CELL := BUFx2_ASAP7_75t_L
MASKS_VIA_CELL := VIA_VIA34
masks_bad_m6 := --add-shape M6
masks_bad_base := --add-shape $(MASKS_BASE_LAYER)
masks_bad_moved := --move-instance $(MASKS_MOVED_CELL)
masks_bad_via := --copy-instance $(MASKS_VIA_CELL)

$(MASKS_BAD)/%.gds: $(MASKS_TEST_GDS) $(MASKS_SCRIPT)
	$(masks_python)
	@mkdir -p $(@D)
	$(MASKS_PYTHON) $(MASKS_SCRIPT) bad-copy --gds $< --out $@ --lyp $(MASKS_LYP) $(masks_bad_$*)

# $(call masks_must_fail,CASE,MESSAGE)
define masks_must_fail
	@echo "masks: the $(1) copy must fail"
	@if $(call masks_compare,$(MASKS_TEST_GDS),$(MASKS_BAD)/$(1).gds) > $(MASKS_BAD)/$(1).log 2>&1; then \
	  echo "masks: FAIL, the comparison passed the $(1) copy (see $(MASKS_BAD)/$(1).log)"; exit 1; \
	fi
	@grep -E '$(2)' $(MASKS_BAD)/$(1).log \
	  || { echo "masks: FAIL, the $(1) copy failed for another reason (see $(MASKS_BAD)/$(1).log)"; exit 1; }

endef

# $(call masks_must_pass,CASE,ECO,MASKS)
define masks_must_pass
	@echo "masks: the $(1) case must pass with changed masks $(3)"
	@$(call masks_compare,$(MASKS_TEST_GDS),$(2)) > $(MASKS_BAD)/$(1).log 2>&1 \
	  || { grep 'FAIL' $(MASKS_BAD)/$(1).log; echo "masks: FAIL, the comparison failed the $(1) case (see $(MASKS_BAD)/$(1).log)"; exit 1; }
	@grep -x 'masks: changed masks: $(3)' $(MASKS_BAD)/$(1).log \
	  || { echo "masks: FAIL, the $(1) case changed other masks (see $(MASKS_BAD)/$(1).log)"; exit 1; }
	@grep 'masks: compared in' $(MASKS_BAD)/$(1).log

endef

compare-masks-test: $(addprefix $(MASKS_BAD)/,m6.gds base.gds moved.gds via.gds)
	$(masks_python)
	$(call masks_must_pass,same,$(MASKS_TEST_GDS),none)
	$(call masks_must_pass,via,$(MASKS_BAD)/via.gds,M3 V3 M4)
	$(call masks_must_fail,m6,check: FAIL layer M6 )
	$(call masks_must_fail,base,check: FAIL layer $(MASKS_BASE_LAYER) )
	$(call masks_must_fail,moved,check: FAIL cell [^ ]+: instances of $(MASKS_MOVED_CELL) changed)
	@echo "masks: ok, the comparison failed on the M6, base-layer and moved-cell copies and passed the others"
