# Worst paths into the slice's macro pins and around its same-ray loop
# Run with REPORT_LIBS, REPORT_ODB, REPORT_SPEF, REPORT_SDC and REPORT_OUT.

foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set out [open $::env(REPORT_OUT) w]

# report one group of endpoints by its worst setup path
proc worst_into {out label pins} {
  if {[llength $pins] == 0} {
    puts "report: FAIL no pins for $label"
    exit 1
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  set slack [format "%.1f" [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "$label: slack $slack ps, $start -> $end"
  puts "report: $label slack $slack ps"
}

# bank and context pins
foreach bank {0 1 2 3} {
  set pins [get_pins -quiet "u_line_banks.g_bank\\\[$bank\\\].u_bank.u_macro/*_in*"]
  worst_into $out "bank $bank inputs" $pins
}
worst_into $out "context read port" [get_pins -quiet "u_context.u_context.u_macro/r*_in*"]
worst_into $out "context write port" [get_pins -quiet "u_context.u_context.u_macro/w*_in*"]

# the stage E loop: working-register flops back into themselves
set loop_clocks [get_pins -quiet "u_working.w_*/CLK"]
set loop_data [get_pins -quiet "u_working.w_*/D"]
if {[llength $loop_clocks] == 0 || [llength $loop_data] == 0} {
  puts "report: FAIL no working-register flops"
  exit 1
}
set loop_path [lindex [find_timing_paths -from $loop_clocks -to $loop_data -path_delay max -group_path_count 1] 0]
puts $out "stage E loop: slack [format %.1f [get_property $loop_path slack]] ps, [get_full_name [get_property $loop_path startpoint]] -> [get_full_name [get_property $loop_path endpoint]]"
puts "report: stage E loop slack [format %.1f [get_property $loop_path slack]] ps"
close $out
puts "report: written $::env(REPORT_OUT)"
