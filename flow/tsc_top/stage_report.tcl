# Top stage report

# load both corners and the stage's database
define_corners slow fast
foreach library $::env(REPORT_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(REPORT_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set label $::env(REPORT_LABEL)

# parasitics from the placement, the global routes or extraction
switch $::env(REPORT_PARASITICS) {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(REPORT_RULES)
    set spef $::env(REPORT_DIR)/$label.spef
    write_spef $spef
    read_spef $spef
  }
  global_routing { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}

# Report the worst and total slack of each clock at one corner.
proc report_clock_slack {label corner kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  foreach clock {clk bus_clk} {
    set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -corner $corner -slack_max 0 -path_group $clock]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -corner $corner -path_group $clock]
    if {![llength $worst]} {
      puts "report: $label $corner $kind $clock: no paths"
      continue
    }
    puts [format "report: %s %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing ends" $label $corner $kind $clock \
      [get_property $worst slack] $total [llength $failing]]
  }
}
foreach corner {slow fast} {
  report_clock_slack $label $corner setup
  report_clock_slack $label $corner hold
}

# Read the late arrival of the rising clock edge at a pin, in ps.
proc late_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
  if {![regexp {\((?:bus_)?clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return "" }
  return $late
}

# Read the slice's latest clock tree path at an input slew from its view.
proc slice_insertion {liberty slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
  set share [expr {min(1.0, max(0.0, ($slew - [lindex $slews $index-1]) / ([lindex $slews $index] - [lindex $slews $index-1])))}]
  expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  format "mean %.1f, %.1f to %.1f ps" [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# clock arrivals: the top's registers by clock, the slice pins, and the
# slices' registers as pin arrival plus the slice's insertion
set block [ord::get_db_block]
set slice_pins {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend slice_pins "[$inst getName]/clk"
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers "[$inst getName]/CLK"
  }
}
foreach corner {slow fast} liberty [list $::env(REPORT_SLICE_SLOW) $::env(REPORT_SLICE_FAST)] {
  set by_clock {}
  foreach pin $registers {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {[regexp {\((bus_clk|clk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} { dict lappend by_clock $clock $late }
  }
  set pins {}
  set slice_registers {}
  foreach pin $slice_pins {
    set late [late_arrival $pin $corner]
    lappend pins $late
    lappend slice_registers [expr {$late + [slice_insertion $liberty [get_property [get_pins $pin] slew_max]]}]
  }
  puts "report: $label $corner clk arrival, slice pins: [spread $pins]"
  puts "report: $label $corner clk arrival, slice registers: [spread $slice_registers]"
  dict for {clock values} $by_clock {
    puts "report: $label $corner $clock arrival, top registers ([llength $values]): [spread $values]"
  }
  set top_mean [expr {[tcl::mathop::+ {*}[dict get $by_clock clk]] / [llength [dict get $by_clock clk]]}]
  set slice_mean [expr {[tcl::mathop::+ {*}$slice_registers] / [llength $slice_registers]}]
  puts [format "report: %s %s clk, top registers against slice registers: %+.1f ps" $label $corner [expr {$top_mean - $slice_mean}]]
}

# the slowest edge at any pin of a clock net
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
report_check_types -max_slew -max_capacitance -max_fanout -violators

# area, hold buffers and threshold flavours
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set cells 0
set fast_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match {*_SL} [$master getName]]} { incr fast_cells }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "report: %s %d cells, %.1f um2 with taps; %d SLVT (%.1f%%); %d hold cells, %.1f um2 (%.1f%%)" $label \
  $cells $cell_area $fast_cells [expr {100.0 * $fast_cells / $cells}] $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
