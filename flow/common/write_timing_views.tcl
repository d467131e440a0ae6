# Timing view of a block at one corner

# Load one corner alone. With several corners in one session the fast view
# took the slow corner's clock to output, which hides hold misses above.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# read the constraints, with the tree's latencies once it is built
if {$::env(VIEW_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_TREE)} {
  set_propagated_clock [all_clocks]
}

# parasitics from the final extraction, or estimated from the placement or
# guides
source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob $::env(VIEW_PARASITICS) {
  *.spef { read_spef $::env(VIEW_PARASITICS) }
  global_routing {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default { estimate_parasitics -placement }
}

# report what the view will hold
puts "views: $::env(VIEW_CORNER) corner, parasitics from $::env(VIEW_PARASITICS)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write the Liberty view
set design [current_design]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB_OUT)
if {$::env(VIEW_TREE)} {
  source [file join [file dirname [info script]] clock_tree_paths.tcl]
}
puts "views: wrote $::env(VIEW_LIB_OUT)"

# write the abstract once, with the first corner
if {[info exists ::env(VIEW_LEF_OUT)] && $::env(VIEW_LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
  puts "views: wrote $::env(VIEW_LEF_OUT)"
}
