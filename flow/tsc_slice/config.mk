# Hogback-TSC slice, settings of OpenROAD-flow-scripts

SLICE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common/kit.mk

export PLATFORM = asap7
export DESIGN_NAME = tsc_slice
export DESIGN_NICKNAME = tsc_slice
export OPENROAD_EXE
export NUM_CORES = $(TOOL_THREADS)

# synthesis
SLICE_BUILD ?= $(PROJECT_DIR)/build/tsc_slice
export SYNTH_NETLIST_FILES = $(SLICE_BUILD)/synth/netlist.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tsc_slice_func.sdc
export FLOW_SDC = $(SDC_FILE)
export ASAP7_USE_VT = $(foreach vt,$(LAYOUT_VT),$(vt)VT)
export DONT_USE_CELLS = $(DONT_USE_PATTERNS)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(LAYOUT_FAST_LIBS) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/dont_use.tcl

# A 1.5:1 outline of 2,235 sites by 298 rows. Cells, taps and macros fill
# 52.4% of the core at placement, low in the 52 to 54% window, because the
# clock tree and hold repair add close to 2% more. The core keeps 1.08 um
# from the die edges and 2.16 um from the north edge, where the pins are.
SLICE_WIDTH ?= 120.69
SLICE_HEIGHT ?= 80.46
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { printf "%.3f %.3f", $(SLICE_WIDTH) - 1.08, $(SLICE_HEIGHT) - 2.16 }')
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl

# scan
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_RESET_PORTS = rst_n
export SCAN_CHAINS = clk:0-7
export SCAN_MAX_LENGTH = 500
export SCAN_PORT_EDGE = north

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_repair.tcl
export PORT_DRIVER_SIZE = BUFx3
export PLACE_DENSITY = 0.62
# Timing-driven global placement buffered ahead of the repair that follows
# it, for 1.4% more cell area and 3 ps less slack than placement by wire
# length.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
