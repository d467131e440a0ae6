# Clock tree completion and repair

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Return the instance that drives a net, or NULL.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# Tell whether a clock net reaches its port through buffers and inverters
# alone, with no clock gate on the way.
proc clock_ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set net $input
  }
  return 0
}

# find the leaf buffers of the ungated tree, by the registers that they clock
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} continue
  if {[dict exists $leaf_buffers [$driver getName]]} continue
  if {![clock_ungated $net]} continue
  dict set leaf_buffers [$driver getName] $driver
}
puts "clock: [dict size $leaf_buffers] leaf buffers on the ungated tree"

# Hang each macro clock pin on the register tree: a buffer of its own beside
# the pin, fed from the net above the nearest leaf buffer, so that the macro
# is clocked one buffer below that net, as the registers around it are. A
# macro clock pin loads as much as some 50 register clock pins, so each pin
# gets a strong buffer of its own.
proc nearest_feed {leaf_buffers pin_x pin_y} {
  set best ""
  set best_distance 0
  dict for {leaf_name leaf} $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list [[$best findITerm A] getNet] $best $best_distance]
}

# Return a point just outside the macro's edge nearest the pin.
proc beside_pin {inst pin} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set step [expr {4 * $micron}]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $step}]
  } else {
    set x [expr {[$macro_box xMax] + $step}]
  }
  return [list $pin_x $pin_y $x]
}

set macro_buffer_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]
set macro_index 0
set feed_nets {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  lassign [beside_pin $inst $pin] pin_x pin_y x
  lassign [nearest_feed $leaf_buffers $pin_x $pin_y] feed best best_distance

  set buffer [odb::dbInst_create $block $macro_buffer_master "clock_macro_$macro_index"]
  set net [odb::dbNet_create $block "clock_macro_net_$macro_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  dict set feed_nets [$feed getName] $feed
  puts [format "clock: %s/%s on %s, fed from %s above %s (%.1f um away)" \
    $name $pin [$buffer getName] [$feed getName] [$best getName] [expr {double($best_distance) / $micron}]]
  incr macro_index
}

# A gate comes one level above its macro's buffer, fed from the net above
# the feed net, in the place of the feed's own driver and beside it, so
# that the macro keeps the registers' depth and the net above gets no long
# branch: no gate can drive a macro clock pin within the clock slew limit.
foreach entry $::macro_clock_gates {
  lassign $entry name pin gate_name
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  lassign [beside_pin $inst $pin] pin_x pin_y x
  lassign [nearest_feed $leaf_buffers $pin_x $pin_y] feed best best_distance
  set above $feed
  set gate_x $x
  set gate_y $pin_y
  set feed_driver [clock_driver $feed]
  if {$feed_driver ne "NULL" && [string match BUF* [[$feed_driver getMaster] getName]]} {
    set above [[$feed_driver findITerm A] getNet]
    lassign [$feed_driver getLocation] gate_x gate_y
  }

  set gated [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master "clock_macro_$macro_index"]
  set net [odb::dbNet_create $block "clock_macro_net_$macro_index"]
  $net setSigType CLOCK
  [$inst findITerm $pin] disconnect
  [$gate findITerm CLK] connect $above
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  replace_cell $gate_name $::env(CLOCK_MACRO_GATE)
  puts [format "clock: %s/%s on %s behind %s (%s), fed from %s above %s (%.1f um away)" \
    $name $pin [$buffer getName] $gate_name $::env(CLOCK_MACRO_GATE) [$above getName] [$best getName] \
    [expr {double($best_distance) / $micron}]]
  incr macro_index
}

# Give each net that feeds a macro buffer a driver as strong as the leaf
# buffers that it also feeds, since the macro buffers' inputs load it more
# than the tree expected.
dict for {feed_name feed} $feed_nets {
  set driver [clock_driver $feed]
  if {$driver eq "NULL"} continue
  set strongest $driver
  foreach iterm [$feed getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $leaf_buffers [$load getName]]} {
      if {[[$load getMaster] getWidth] > [[$strongest getMaster] getWidth]} { set strongest $load }
    }
  }
  if {$strongest ne $driver} {
    replace_cell [$driver getName] [[$strongest getMaster] getName]
    puts "clock: [$driver getName] resized to [[$strongest getMaster] getName]"
  }
}
global_connect

# Read the constraints again now that the tree exists, so that port budgets
# count from the mean clock arrival at the registers. The flow unsets
# SDC_FILE by this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Free the test controls, so that hold is repaired on the scan paths too,
# which functional mode holds still. Their setup to the scan flops counts
# only in shift, at a tenth of the rate.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Size up the tree buffers whose nets come near the clock slew limit, one
# step of CLOCK_BUFFER_LADDER a round. The routed tree reads up to 2 ps more
# than this estimate, so the target stays below the limit by more than that.
# Each round looks again, since a larger buffer loads the net above it more.
set ladder $::env(CLOCK_BUFFER_LADDER)
set target $::env(CLOCK_SLEW_TARGET)
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
    if {$worst <= $target} continue
    set master [[$driver getMaster] getName]
    set step [lsearch -exact $ladder [lindex [split $master _] 0]]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      puts [format "clock: %s (%s) reads %.1f ps, and no larger buffer is on the ladder" [$net getName] $master $worst]
      continue
    }
    set larger [regsub {^[^_]+} $master [lindex $ladder [expr {$step + 1}]]]
    replace_cell [$driver getName] $larger
    puts [format "clock: %s resized to %s, %s read %.1f ps" [$driver getName] $larger [$net getName] $worst]
    incr resized
  }
  if {$resized == 0} break
}

# report the tree
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The barred thin cells include the HB delay cells. Free them for this
# repair, which fixes hold, because buffers in their place took 60% more
# area.
unset_dont_use [get_lib_cells HB*]

# repair slew on the freed test control nets, then setup and hold at both
# corners, and legalize
repair_design_helper
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
