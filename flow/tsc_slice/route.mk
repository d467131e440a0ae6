# Hogback-TSC slice, settings from the clock tree on

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_finish.tcl
export CLOCK_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
# A macro's own clock gate drives the macro's buffer, which loads it with
# 2.3 fF.
export CLOCK_MACRO_GATE = ICGx3_ASAP7_75t_L
# The tree spends skew on timing unless bounded. 40 ps is the slice's share
# of the 100 ps skew limit through the hierarchy.
export CTS_MAX_SKEW = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
# Tree buffers whose nets read over 33 ps on estimated wires are sized up
# along the ladder, which keeps the routed tree some 5 ps under the 40 ps
# clock slew limit. The steps from BUFx12f up keep the input capacitance,
# which matters behind the weak clock gates.
export CLOCK_SLEW_TARGET = 33
export CLOCK_BUFFER_LADDER = BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24

# Repair margins, in ps. Hold keeps 5 ps for the top's flat timing, where
# hold inside a block reads 4 to 6 ps worse than alone. Setup keeps none,
# since every setup margin here cost hold and sizing area that the 54%
# utilization limit cannot spare.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Trunks above the last-level buffers run on M5 and M6. The router keeps
# the clock layer range for the trunks, and the leaf nets take the signal
# layers.
export CLOCK_TRUNK_LAYERS = M5-M6

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/route_prepare.tcl
export ROUTE_HOLD_SLACK_MARGIN = -0.1
