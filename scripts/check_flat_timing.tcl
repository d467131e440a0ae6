# Insertion delay, skew and slack across the hierarchy

source [file join [file dirname [info script]] check_common.tcl]

set label "[check_env CHECK_MODE] [check_env CHECK_CORNER]"
set insertion_limit [check_env CHECK_INSERTION_PS]
set skew_limit [check_env CHECK_SKEW_PS]
set report_path [check_env CHECK_REPORT]
set top [check_env CHECK_TOP]
puts "check: flat timing of $top, $label"

# Link both levels' netlists from Liberty alone, so that each block copy
# stays an instance that its own parasitics can be read into.
foreach library [check_files [check_env CHECK_LIBS]] {
  read_liberty $library
}
foreach netlist [check_files [check_env CHECK_NETLISTS]] {
  read_verilog $netlist
}
link_design $top

# read the top's parasitics, then each block copy's under its instance
read_spef [check_files [check_env CHECK_SPEF]]
set copies {}
if {[info exists ::env(CHECK_BLOCK)] && $::env(CHECK_BLOCK) ne ""} {
  set block_spef [check_files [check_env CHECK_BLOCK_SPEF]]
  foreach inst [get_cells -quiet -filter "ref_name == $::env(CHECK_BLOCK)" *] {
    lappend copies [get_full_name $inst]
    read_spef -path [get_full_name $inst] $block_spef
  }
  if {[llength $copies] != [check_env CHECK_BLOCK_COPIES]} {
    check_abort "[llength $copies] copies of $::env(CHECK_BLOCK) found, $::env(CHECK_BLOCK_COPIES) expected"
  }
  check_info "[llength $copies] copies of $::env(CHECK_BLOCK) with [file tail $block_spef]"
}

# Read the constraints only once every net has its parasitics, as sign-off
# does. The port budgets count from the register nearest the mean clock
# arrival, and read earlier that register would be chosen from unloaded wires.
set ::clock_tree_built 1
read_sdc [check_files [check_env CHECK_SDC]]
set_propagated_clock [all_clocks]

# Show the register that each clock's port budgets count from.
set effective_sdc "[file rootname $report_path].sdc"
write_sdc -no_timestamp -digits 6 $effective_sdc
set budget_lines 0
set references {}
set sdc_file [open $effective_sdc]
while {[gets $sdc_file line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr budget_lines
  if {[regexp {get_clocks \{([^\}]+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $sdc_file
if {$budget_lines == 0} {
  check_abort "no port budgets in the constraints as read ($effective_sdc)"
}
foreach clock [lsort [dict keys $references]] {
  foreach pin [dict keys [dict get $references $clock]] {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    check_info [format "port budgets of %s count from %s, arrival %.1f ps (mean of early and late)" \
      $clock $pin [expr {($late + $early) / 2}]]
  }
}

# Every driver with loads must be annotated, and no net only in part.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  check_abort "the parasitic annotation report could not be read"
}
set bare 0
foreach driver [check_unannotated_drivers] {
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} { set pin [get_ports -quiet $driver] }
  if {$pin eq ""} continue
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr bare
      if {$bare <= 5} { check_info "no parasitics: net driven by $driver" }
    }
  }
}
if {$bare || $partial} {
  check_fail "$bare loaded nets without parasitics, $partial nets annotated in part"
} else {
  check_pass "every loaded net annotated"
}

# Take the late arrival of the rising edge at every sink of each clock,
# flops and macro clock pins alike, with the constraints' derates, and group
# it by clock and by level. A macro's write clock has timing checks but no
# clock-to-output arc, so it is not a register clock and is found by its
# Liberty clock flag. A clock pin that is neither a sink nor a clock gate's
# input fails the check.
set report [open $report_path w]
puts $report "# flat insertion delay, $label: clock pin, kind, clock, level, late and early arrival in ps"
set arrivals {}
set unread 0
set counts [dict create flop 0 macro 0 gate 0 other 0]
set candidates [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set candidates [get_full_name $pin] $pin
}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  dict set candidates [get_full_name $pin] $pin
}
foreach name [lsort [dict keys $candidates]] {
  set pin [dict get $candidates $name]
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    dict incr counts gate
    continue
  } elseif {[get_property $pin is_register_clock]} {
    set kind flop
  } else {
    dict incr counts other
    if {[dict get $counts other] <= 5} { check_info "clock pin of unknown kind: $name ([get_name $cell])" }
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unread
    if {$unread <= 5} { check_info "[llength $clocks] clocks at $name" }
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set level $top
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} { set level $copy }
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    incr unread
    if {$unread <= 5} { check_info "no arrival at $name" }
    continue
  }
  dict incr counts $kind
  puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $kind $clock $level $late $early]
  dict lappend arrivals $clock [list $late $name]
  dict lappend arrivals "$clock $level" [list $late $name]
  dict lappend arrivals "$clock $kind" [list $late $name]
}
close $report
check_info "[dict get $counts flop] flop and [dict get $counts macro] macro clock pins, [dict get $counts gate] clock gate inputs left to the tree"
if {[dict get $counts macro] != [check_env CHECK_MACRO_PINS]} {
  check_fail "[dict get $counts macro] macro clock pins found, [check_env CHECK_MACRO_PINS] expected"
}
if {[dict get $counts other]} {
  check_fail "[dict get $counts other] clock pins neither a sink nor a clock gate's input"
}
if {$unread} {
  check_fail "$unread clock sinks without one clock and an arrival"
}
if {[dict size $arrivals] == 0} {
  check_abort "no clock sinks found"
}

# Judge insertion and skew per clock over all its sinks, and show each
# level's and each kind's share. The skew is the spread of the late arrivals.
set domains [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 0 }]]
foreach clock $domains {
  foreach key [lsort [dict keys $arrivals "$clock *"]] {
    set sinks [lsort -real -index 0 [dict get $arrivals $key]]
    check_info [format "%-24s %6d sinks, arrival %6.1f to %6.1f ps" [lindex $key 1] [llength $sinks] \
      [lindex $sinks 0 0] [lindex $sinks end 0]]
  }
  set sinks [lsort -real -index 0 [dict get $arrivals $clock]]
  set macro_count 0
  if {[dict exists $arrivals "$clock macro"]} {
    set macro_count [llength [dict get $arrivals "$clock macro"]]
  }
  set latest [lindex $sinks end 0]
  set skew [expr {$latest - [lindex $sinks 0 0]}]
  set line [format "%s %s: %d sinks (%d macro clock pins), insertion at most %.1f ps at %s (limit %s), skew %.1f ps from %s (limit %s)" \
    $clock $label [llength $sinks] $macro_count $latest [lindex $sinks end 1] $insertion_limit \
    $skew [lindex $sinks 0 1] $skew_limit]
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    check_fail $line
  } else {
    check_pass $line
  }
}

# flat setup and hold slack
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    check_fail "$label: no $kind path found"
    continue
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
  }
  set slack [get_property $path slack]
  set line [format "%s %s slack %.1f ps, %s to %s" $label $kind $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    check_fail $line
  } else {
    check_pass $line
  }
}
check_done
