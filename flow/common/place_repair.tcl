# Setup repair after placement

# repair setup at ideal clocks, then legalize
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
