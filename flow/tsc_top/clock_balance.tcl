# Top clock balance and repair

namespace eval clock_balance {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]

  # Return the trunk buffer that a clock pin hangs from, walking up through
  # the tree builder's buffers and the clock gates.
  proc trunk_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      if {$driver eq "NULL"} { return "NULL" }
      if {[string match clock_trunk_* [$driver getName]]} { return $driver }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
    return "NULL"
  }

  # Return the clock gate that a clock pin hangs from, or NULL.
  proc clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      if {$driver eq "NULL" || [string match clock_trunk_* [$driver getName]]} { return "NULL" }
      if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
      set net [[$driver findITerm A] getNet]
    }
    return "NULL"
  }

  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # Return the mean late arrival of the rising clock edge over some pins at
  # one corner, in ps.
  proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
      if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "balance: no rising clock arrival at $pin"
      }
      set total [expr {$total + $late}]
    }
    return [expr {$total / [llength $pins]}]
  }

  # Read the slice's insertion delay, its latest clock tree path at the given
  # input slew, from its Liberty view.
  proc slice_insertion {liberty slew} {
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "balance: no max_clock_tree_path in $liberty"
    }
    regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
    set low [lindex $slews $index-1]
    set high [lindex $slews $index]
    set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
    return [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
  }

  # Put one delay buffer in front of a trunk buffer or a clock gate, beside
  # it.
  proc add_delay {root index {pin A}} {
    variable block
    variable delay_master
    if {$pin eq "A"} {
      set name "[$root getName]_delay_$index"
      set net_name [regsub {^clock_trunk_} $name clock_net_]
    } else {
      set gate [string trim [regsub -all {[^A-Za-z0-9]+} [$root getName] _] _]
      set name "clock_gate_delay_${gate}_$index"
      set net_name "clock_net_gate_delay_${gate}_$index"
    }
    set input [$root findITerm $pin]
    set feed [$input getNet]
    set inst [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $inst setLocation {*}[$root getLocation]
    $inst setPlacementStatus PLACED
    return $inst
  }
}

# Read the constraints again now that the tree exists, so that port budgets
# count from the mean clock arrival at the registers. The flow unsets
# SDC_FILE by this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# group the top's clock pins by the trunk buffer that they hang from, and
# those behind a clock gate by their gate too
set slice_pins {}
set groups {}
set ::clock_balance::gate_groups {}
foreach inst [$clock_balance::block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm $::env(CLOCK_PORT)]
    lappend slice_pins [clock_balance::pin_name $iterm] [[clock_balance::trunk_root $iterm] getName]
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  set root [clock_balance::trunk_root $iterm]
  if {$root eq "NULL" || [string match clock_trunk_leg* [$root getName]]} continue
  dict lappend groups [$root getName] [clock_balance::pin_name $iterm]
  set gate [clock_balance::clock_gate $iterm]
  if {$gate ne "NULL"} { dict lappend ::clock_balance::gate_groups [$gate getName] [clock_balance::pin_name $iterm] }
}

# The tree builder builds each clock gate's tree apart, and the reorder
# queue's eight trees, each over the whole spine, came out with mean
# arrivals up to 90 ps apart: in one layout entry 6's registers were clocked
# 63 ps after the mean of the top's port registers, over the port skew
# limit. A branch that holds gates is therefore judged by its latest gate,
# and each gate is then delayed to the target on its own.
proc branch_arrival {root_name members corner} {
  set latest ""
  dict for {gate pins} $::clock_balance::gate_groups {
    if {[lsearch -exact $members [lindex $pins 0]] < 0} continue
    set arrival [clock_balance::mean_arrival $pins $corner]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$latest ne ""} { return $latest }
  clock_balance::mean_arrival $members $corner
}

# The slices' registers are clocked at the pin arrival plus the slice's own
# insertion delay, which its Liberty view gives as the clock tree path: the
# latest register arrival with the sign-off derates, some 8 ps after the
# slice's mean.
proc slice_register_arrival {corner liberty} {
  upvar slice_pins slice_pins
  set total 0.0
  foreach {pin leg} $slice_pins {
    set arrival [clock_balance::mean_arrival [list $pin] $corner]
    set slew [get_property [get_pins $leg/Y] slew_max]
    set total [expr {$total + $arrival + [clock_balance::slice_insertion $liberty $slew]}]
  }
  expr {$total / ([llength $slice_pins] / 2)}
}

# report the arrivals at both corners
proc report_balance {label} {
  upvar slice_pins slice_pins groups groups
  foreach corner {slow fast} liberty [list $::env(SLICE_LIB_SLOW) $::env(SLICE_LIB_FAST)] {
    set pins [lmap {pin leg} $slice_pins { set pin }]
    set line [format "balance: %s %s: slice pins %.1f ps, slice registers %.1f ps" $label $corner \
      [clock_balance::mean_arrival $pins $corner] [slice_register_arrival $corner $liberty]]
    dict for {root members} $groups {
      append line [format ", %s %.1f ps" $root [clock_balance::mean_arrival $members $corner]]
    }
    puts $line
    set line [format "balance: %s %s: gates" $label $corner]
    dict for {gate members} $::clock_balance::gate_groups {
      append line [format ", %s %.1f ps" $gate [clock_balance::mean_arrival $members $corner]]
    }
    puts $line
  }
}
report_balance "after the tree"

# Delay a branch, at the input pin of its trunk buffer or clock gate, to a
# target arrival at the slow corner, as the command reads it: measure one
# delay buffer, add as many as the gap takes, measure again and add or take
# one, and size the last for the least gap.
proc delay_to {inst pin target arrival} {
  set name [$inst getName]
  set gap [expr {$target - [eval $arrival]}]
  set added {}
  set feed_name [[[$inst findITerm $pin] getNet] getName]
  unset_dont_touch [get_cells $name]
  unset_dont_touch [get_nets $feed_name]
  if {$gap > 0} {
    lappend added [clock_balance::add_delay $inst 0 $pin]
    estimate_parasitics -placement
    set step [expr {$gap - ($target - [eval $arrival])}]
    set count [expr {int(round($gap / $step))}]
    for {set index 1} {$index < $count} {incr index} {
      lappend added [clock_balance::add_delay $inst $index $pin]
    }
    estimate_parasitics -placement
    set rest [expr {$target - [eval $arrival]}]
    if {$rest > $step / 2} {
      lappend added [clock_balance::add_delay $inst [llength $added] $pin]
    }
    set last [lindex $added end]
    set best ""
    foreach size $::env(CLOCK_DELAY_SIZES) {
      $last swapMaster [$clock_balance::db findMaster $size]
      estimate_parasitics -placement
      set rest [expr {$target - [eval $arrival]}]
      if {$best eq "" || abs($rest) < abs([lindex $best 1])} { set best [list $size $rest] }
    }
    $last swapMaster [$clock_balance::db findMaster [lindex $best 0]]
    puts [format "balance: %s %.1f ps early, %d delay buffers of %.1f ps, the last %s, %.1f ps left" \
      $name $gap [llength $added] $step {*}$best]
  } else {
    puts [format "balance: %s %.1f ps late, no delay" $name [expr {-$gap}]]
  }
  set_dont_touch [get_cells [concat $name [lmap item $added { $item getName }]]]
  set_dont_touch [get_nets [concat $feed_name [lmap item $added { [[$item findITerm Y] getNet] getName }]]]
}

# Delay each branch of the top's own registers to the slices' register
# arrival at the slow corner, a branch of clock gates by its latest gate,
# and then each gate that is still early on its own.
set target [slice_register_arrival slow $::env(SLICE_LIB_SLOW)]
dict for {root_name members} $groups {
  delay_to [$clock_balance::block findInst $root_name] A $target [list branch_arrival $root_name $members slow]
}
estimate_parasitics -placement
dict for {gate members} $::clock_balance::gate_groups {
  delay_to [$clock_balance::block findInst $gate] CLK $target [list clock_balance::mean_arrival $members slow]
}
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_balance "balanced"

# report the tree
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold the spare flops, balanced with their trees, against repair
set spare_flops 0
foreach inst [$clock_balance::block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "balance: $spare_flops spare flops held"

# Free the test controls, so that hold is repaired on the scan paths too,
# which functional mode holds still. Their setup to the scan flops counts
# only in shift, at a tenth of the rate.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# The barred thin cells include the HB delay cells. Free them for the hold
# repair, because buffers in their place take more area.
unset_dont_use [get_lib_cells HB*]

# Put a buffer at the pin of each test control that drives more than one
# cell, and repair slew on the freed nets behind it. The estimates give a
# port's own net no wire, so repair alone would leave test_mode, which runs
# to all eight slices, on the port's driver.
set control_master [$clock_balance::db findMaster $::env(CLOCK_TRUNK_BUFFER)]
foreach port {scan_en test_mode} {
  set bterm [$clock_balance::block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] < 2} continue
  set inst [odb::dbInst_create $clock_balance::block $control_master "${port}_pin_buffer"]
  set output [odb::dbNet_create $clock_balance::block "${port}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$clock_balance::block getCoreArea]
  $inst setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - [[$inst getMaster] getWidth]))}] \
    [expr {max([$core yMin], min([$box yMin], [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setPlacementStatus PLACED
  puts "balance: $port buffered at its pin for [llength $loads] loads"
}
repair_design_helper

# Repair setup and hold at both corners, then the slew that the setup
# repair's buffering left, and legalize.
repair_timing_helper
repair_design_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_balance "repaired"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
