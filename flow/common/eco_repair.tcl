# Timing repair on a routed database

# load both corners and the routed design
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires and report both kinds of slack.
proc eco_slack {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $::env(ECO_REPORTS)/eco.spef
  read_spef $::env(ECO_REPORTS)/eco.spef
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
eco_slack "routed"

# Free the HB delay cells for hold, as after the tree, and take the filler
# cells out so that the new cells find room.
unset_dont_use [get_lib_cells HB*]
remove_fillers

# repair hold on the extracted wires, then place the new cells
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$::env(ECO_HOLD_ARGS)
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_route -end_incremental

# route the changed nets and fill the rows again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_antennas
eco_slack "after repair"

write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
