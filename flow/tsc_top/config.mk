# Hogback-TSC top, settings of OpenROAD-flow-scripts

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common/kit.mk

export PLATFORM = asap7
export DESIGN_NAME = tsc_top
export DESIGN_NICKNAME = tsc_top
export OPENROAD_EXE
export NUM_CORES = $(TOOL_THREADS)

# synthesis result
TOP_BUILD ?= $(PROJECT_DIR)/build/tsc_top
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/tsc_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tsc_top_func.sdc
export FLOW_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT
export DONT_USE_CELLS = $(DONT_USE_PATTERNS)

# Slice views: the placed slice's LEF and Liberty once they exist, else the
# placeholder outline, which has no timing.
SLICE_LEF ?= $(TOP_BUILD)/tsc_slice_placeholder.lef
SLICE_LIB_SLOW ?=
SLICE_LIB_FAST ?=
export ADDITIONAL_LEFS = $(SLICE_LEF)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(ASAP7_SLOW_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(ASAP7_FAST_LIBS) $(SLICE_LIB_FAST)

# floorplan: die, core, slice origins and spine, from the slice outline
include $(TOP_BUILD)/outline.mk
export IO_CONSTRAINTS = $(TOP_DIR)/pin_place.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
# M9 supply straps: width, spacing, pitch and offset in um, which the pin
# placement needs too
export M9_STRAPS = 1.6 1.0 10.8 5.4
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
# The bus stages' fenced columns, in um: width, and the margin at each end
# of the spine.
export BUS_COLUMN_WIDTH = 12.0
export BUS_COLUMN_MARGIN = 3.0
# the plan of the runs over the slices, and the M7 obstructions that hold
# every other wire off the slices
export CROSSING_PLAN = $(TOP_BUILD)/crossing_plan.txt
export POST_PDN_TCL = $(TOP_DIR)/crossings.tcl

# Slice numbers by column and row: the south row west to east, then the
# north row east to west.
export SLICE_SPOTS = 0:0:south 1:1:south 2:2:south 3:3:south 4:3:north 5:2:north 6:1:north 7:0:north

# Cut the rows beside and between the slices: those channels carry no cells,
# and rows of a few microns there would get no taps.
export MACRO_ROWS_HALO_X = 8.64
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0.54 0.54

# scan: the slices' chains pass through, the top's own are stitched here
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_RESET_PORTS = rst_n bus_rst_n
# The slices' chains come first, then the top's clk and bus_clk chains, as
# the package counts them.
SCAN_CHAINS := $(shell awk -F'[ =;]+' '/localparam int [A-Z_]*SCAN_CHAINS =/ { n[$$4] = $$5 } \
  END { s = 8 * n["SLICE_SCAN_CHAINS"]; c = n["TOP_CLK_SCAN_CHAINS"]; b = n["TOP_BUS_SCAN_CHAINS"]; \
  printf "clk:%d-%d bus_clk:%d-%d", s, s + c - 1, s + c, s + c + b - 1 }' $(PROJECT_DIR)/rtl/tsc_pkg.sv)
export SCAN_CHAINS
export SCAN_MAX_LENGTH = 500
# The top's scan ports enter the spine from its west and east ends; each
# chain starts and ends at the south side of its strip.
export SCAN_PORT_EDGE = south

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Placement draw: of ten draws of release 1.5's sources with the gates'
# copies by band, this one alone met both release 1.4's cell area and the
# global-route margin; the others ended 0 to 6 edges over the adjusted
# capacity, in 11,601 to 12,314 um2 of cells. With the copies by window it
# meets both again, and draws 9 and 11 end one edge over (run record
# "Power recovery").
PLACE_SEED ?= 6
# The clock tree, the repairs and the hold buffers add about 13% to the
# wire after placement, so the placer's routability pass aims at 85% of the
# routing capacity, not at all of it. With the reorder queue's gates copied
# by band, the full capacity left 33 edges over the adjusted capacity at
# global route and 90% left 5, at the op crossbar's slot registers; 80%
# cost about 250 um2 more cell area than 85%, where the top must stay under
# release 1.4's.
export GLOBAL_PLACEMENT_ARGS = -random_seed $(PLACE_SEED) -routability_target_rc_metric 0.85

# A clock gate whose registers spread along the spine is copied for each
# window of 80 um of the spine that holds some of them, and each copy
# stands at the centre of its window's registers.
export CLOCK_GATE_BAND = 80

# Spare groups after placement, within 50 um of every cell of the spine.
# A group's cells spread up to about 5 um from its point once legalized.
export SPARE_REACH = 50
export SPARE_SPREAD = 5
export SPARE_KINDS = inv:INVx1_ASAP7_75t_L:2 buf:BUFx2_ASAP7_75t_L:2 nand:NAND2x1_ASAP7_75t_L:2 \
  nor:NOR2x1_ASAP7_75t_L:2 xor:XOR2x1_ASAP7_75t_L:1 andor:AO21x1_ASAP7_75t_L:1 aoi:AOI21x1_ASAP7_75t_L:1 \
  oai:OAI21x1_ASAP7_75t_L:1 flop:SDFHx1_ASAP7_75t_L:2
export CLOCK_PORT = clk
export BUS_CLOCK_PORT = bus_clk

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl

# routing: the top routes up to M7, its grid is on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
