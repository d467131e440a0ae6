# Timing view of the top from its final parasitics

# Load one corner alone, so that the fast view keeps the fast clock to
# output.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# read the constraints with the tree's latencies, then the final parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# report what the view will hold
puts "views: $::env(VIEW_CORNER) corner, parasitics from [file tail $::env(VIEW_SPEF)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write the Liberty view, with the derates in its clock tree paths
set design [current_design]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB_OUT)
source [file join [file dirname [info script]] clock_tree_paths.tcl]
puts "views: wrote $::env(VIEW_LIB_OUT)"

# write the abstract once, with the first corner
if {[info exists ::env(VIEW_LEF_OUT)] && $::env(VIEW_LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
  puts "views: wrote $::env(VIEW_LEF_OUT)"
}
