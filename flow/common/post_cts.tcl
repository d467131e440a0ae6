# Constraints after the clock tree

# Read the constraints again now that the tree exists, so that port budgets
# count from the mean clock arrival at the registers. The flow unsets SDC_FILE
# by this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The barred thin cells include the HB delay cells. Free them for this repair,
# which fixes hold, because buffers in their place took 60% more area.
unset_dont_use [get_lib_cells HB*]

# repair against the new budgets
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
