# Hogback-TSC top, settings from the clock tree on

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# Repair from here on may swap late cells to SLVT. The clock tree hook reads
# their LEF into the placed database, and the views and the GDS take them in.
export ASAP7_USE_VT = LVT SLVT
export SLOW_LIB_FILES = $(LAYOUT_SLOW_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(LAYOUT_FAST_LIBS) $(SLICE_LIB_FAST)
export EXTRA_CELL_LEFS = $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export EXTRA_CELL_PATTERN = *_ASAP7_75t_SL

# clock tree: the trunk and H-tree by hand, the trees below its taps by the
# tree builder, then the balance of the top's branches against the slices
export PRE_CTS_TCL = $(TOP_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_DIR)/clock_balance.tcl
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_SIZES = $(foreach size,2 3 4 5 6f 8 10 12f,BUFx$(size)_ASAP7_75t_L)
# Repeaters stand at most 45 um apart, as the tree builder's cells do. At
# 65 um the spine's 64 um steps to a pair of buffers read 36.6 ps on one
# placement and 39.6 ps on the next, with other wires beside them, over the
# 38 ps that a metal-only fix needs to keep under the 40 ps limit.
export CLOCK_TRUNK_SPAN = 45
export CLOCK_TRUNK_LAYERS = M6-M7
export SLICE_LIB_SLOW
export SLICE_LIB_FAST
# The tree below the taps holds the top's registers within 25 ps, which
# leaves most of the 60 ps between the slices and the top to the balance.
export CTS_MAX_SKEW = 25
# New tree cells drive half their capacitance limit, for sharper edges
# under the 40 ps clock slew limit on the routed wires.
CTS_CAP_DERATE ?= 0.5
# Tree cells stand at most 45 um apart: on the routed top, the tree's edges
# over 60 um read 37 to 39.5 ps at the slow corner, and those under 45 um
# from a strong driver at most 35 ps, which leaves a metal-only fix room
# under the 40 ps limit.
CTS_BUFFER_DISTANCE ?= 45
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_buffer_max_cap_derate $(CTS_CAP_DERATE) \
  -distance_between_buffers $(CTS_BUFFER_DISTANCE) $(CTS_TOOL_ARGS)

# Repair margins, in ps. Hold keeps 5 ps for the extraction to come. Slew
# keeps 15% of its limit, because sign-off's timer reads long nets slower
# than the flow's own on the same wires. The routed repair keeps more.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
export SLEW_MARGIN = 15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/route_prepare.tcl
# M7 over the slices is open only on the planned tracks, which the routing
# obstructions leave, so its capacity needs no further margin.
export ROUTE_EXACT_LAYERS = M7
export ROUTE_HOLD_SLACK_MARGIN = -0.1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_finish.tcl
export SKIP_REPORT_METRICS = 1

# finishing: the slice's GDS is merged in, and its SRAMs have none
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
