# Enable guard: slew and wire of each net of the patch at the slow corner

foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach library $::env(ECO_SLOW_LIBS) { read_liberty $library }
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

# one line a net: driver, wire, load, and the slowest edge at its pins
set limit $::env(ECO_SIGNAL_SLEW)
set aim $::env(ECO_SLEW_AIM)
set over 0
set listing [open $::env(ECO_NETS)]
puts [format "legs: %-26s %-6s %-34s %7s %5s %8s %8s" net kind driver wire pins "cap fF" "slew ps"]
while {[gets $listing line] >= 0} {
  lassign $line name kind
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set cap [get_property $net capacitance]
  set mark [expr {$worst > $limit ? "OVER" : ($worst > $aim ? "above aim" : "")}]
  if {$worst > $limit} { incr over }
  puts [format "legs: %-26s %-6s %-34s %7.1f %5d %8.2f %8.1f %s" $name $kind "[get_full_name $driver] $cell" $length \
    [expr {[llength [get_pins -of_objects $net]] - 1}] $cap $worst $mark]
}
close $listing
puts "legs: $over nets over the $limit ps limit, aim $aim ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
