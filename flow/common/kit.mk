# ASAP7 views shared by every level

PLATFORM_DIR_ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR_ASAP7)/lib/NLDM
ASAP7_LEF_DIR := $(PLATFORM_DIR_ASAP7)/lef

# Synthesis maps to LVT alone. The timing repair of the layout may swap
# cells on late paths to SLVT, which stays far under its 25% share.
SYNTH_VT := L
LAYOUT_VT := L SL

# standard cells of some flavours at one corner
asap7_libs = $(foreach vt,$(1), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz)
ASAP7_SLOW_LIBS := $(call asap7_libs,$(SYNTH_VT),SS)
ASAP7_FAST_LIBS := $(call asap7_libs,$(SYNTH_VT),FF)
LAYOUT_SLOW_LIBS := $(call asap7_libs,$(LAYOUT_VT),SS)
LAYOUT_FAST_LIBS := $(call asap7_libs,$(LAYOUT_VT),FF)
ASAP7_CELL_LEFS := $(foreach vt,$(LAYOUT_VT),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef

# SRAM macros, typical view only
MACRO_NAMES := fakeram7_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(ASAP7_LEF_DIR)/$(macro).lef)

# barred cells, as make words
DONT_USE_FILE := $(dir $(lastword $(MAKEFILE_LIST)))dont_use.txt
DONT_USE_PATTERNS := $(shell grep -v '^\#' $(DONT_USE_FILE))
