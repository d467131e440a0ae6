# Placed timing and congestion report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# Report the worst and total setup slack of each clock at the slow corner.
proc report_clock_slack {label} {
  foreach clock {clk bus_clk} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -corner slow -slack_max 0 -path_group $clock]
    set total 0.0
    foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
    set worst [find_timing_paths -path_delay max -group_path_count 1 -corner slow -path_group $clock]
    if {![llength $worst]} {
      puts "$label $clock: no paths"
      continue
    }
    puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label $clock \
      [get_property $worst slack] $total [llength $paths]]
  }
}

# time on placement estimates, setup at the slow corner and hold at the fast
estimate_parasitics -placement
report_clock_slack "placed setup"
set hold_slacks [lmap path [find_timing_paths -path_delay min -group_path_count 1 -corner fast] { get_property $path slack }]
puts [format "placed hold at the fast corner, ideal clocks: WNS %.1f ps" [tcl::mathfunc::min {*}$hold_slacks]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow -format end > $reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout input_pins} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.rpt

# route globally for the overflow, without saving
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose -congestion_iterations 100

# time again on the global routes, whose layers the estimates do not know
estimate_parasitics -global_routing
report_clock_slack "routed estimate setup"
