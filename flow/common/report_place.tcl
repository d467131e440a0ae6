# Timing and congestion of a placed database

# load the slow corner and the placed design
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out $::env(REPORT_DIR)
file mkdir $out

# report setup and hold at placement, with ideal clocks
puts "report: timing at placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
set channel [open $out/summary.txt w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 40 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt

# estimate global routing on the flow's layers, with the platform's margin
puts "report: global route estimate"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
