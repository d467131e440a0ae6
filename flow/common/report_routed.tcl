# Timing, clock tree and area of a routed block at one corner

# load one corner, the routed design and one mode's constraints
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REPORT_RULES)
set spef [file rootname $::env(REPORT_LOG)].spef
write_spef $spef
read_spef $spef
set label "$::env(REPORT_MODE) $::env(REPORT_CORNER)"

# setup and hold
puts "report: $label timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# clock latency, skew and the slowest edge on any clock pin
puts "report: $label clock tree"
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
set block [ord::get_db_block]
set worst_slew 0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "report: %s largest clock slew %.1f ps at %s" $label $worst_slew $worst_pin]

# limits of Liberty and the constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators

# area, utilization and threshold flavours
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match {*_SL} [$master getName]]} { incr fast_cells }
}
puts [format "report: utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts [format "report: %d cells, %d SLVT (%.1f%%)" $cells $fast_cells [expr {100.0 * $fast_cells / $cells}]]
