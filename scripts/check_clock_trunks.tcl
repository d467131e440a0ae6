# Clock trunk layers of a routed level

source [file join [file dirname [info script]] check_common.tcl]

foreach library [check_files [check_env CHECK_LIBS]] {
  read_liberty $library
}
check_read_layout
read_sdc [check_files [check_env CHECK_SDC]]
set block [ord::get_db_block]
set trunk_layers [check_env CHECK_TRUNK_LAYERS]
set drop_limit [check_env CHECK_DROP_UM]
set report_path [check_env CHECK_REPORT]
set blocks [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]
puts "check: clock trunks of [$block getName] on $trunk_layers, pin drops up to $drop_limit um"

# Walk each clock's tree from its port. A net is a trunk when it feeds
# buffers or inverters and no register or memory clock pin, so it lies above
# the last-level buffers. A net that feeds clock gates alone is a leaf of the
# tree above the gates. A hardened block's clock pin continues the tree
# inside the block, so a net that feeds one counts as feeding a buffer.
set trunks {}
set leaves 0
set pending {}
set seen {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      check_abort "clock [get_name $clock] has no net at [get_full_name $source]"
    }
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks 0
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] in $blocks} { incr repeaters } else { incr sinks }
      continue
    }
    set cell [check_lib_cell $master]
    if {$cell eq ""} { check_abort "no Liberty cell for [$master getName] on clock net [$net getName]" }
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      incr sinks
      continue
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr repeaters }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  if {$sinks || $repeaters == 0} {
    incr leaves
  } else {
    lappend trunks $net
  }
}
if {[llength $trunks] == 0} {
  check_abort "no clock trunk nets found"
}

# Return the pin boxes of a net, instance pins and ports.
proc pin_boxes {net} {
  set boxes {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# List every segment of each trunk with its layer. A segment off the trunk
# layers passes only as a drop to a pin: wholly within the bound of one of
# the net's pins.
set report [open $report_path w]
puts $report "# clock trunk segments: net, layer, length um, x1 y1 x2 y2 um, verdict"
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set totals {}
set segments 0
set drops 0
set strays {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend strays [list [$net getName] unrouted 0.0]
    puts $report "[$net getName]\t-\t0\t-\tunrouted"
    continue
  }
  set boxes [pin_boxes $net]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    set length [check_um [expr {max($x2 - $x1, $y2 - $y1) - min($x2 - $x1, $y2 - $y1)}]]
    dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
    incr segments
    set verdict trunk
    if {$layer ni $trunk_layers} {
      set reach 1e9
      foreach box $boxes {
        lassign $box left bottom right top
        set dx [expr {max($left - $x1, $x2 - $right, 0)}]
        set dy [expr {max($bottom - $y1, $y2 - $top, 0)}]
        set reach [expr {min($reach, [check_um [expr {max($dx, $dy)}]])}]
      }
      if {$reach <= $drop_limit} {
        set verdict [format "drop %.2f" $reach]
        incr drops
      } else {
        set verdict [format "OFF %.2f from a pin" $reach]
        lappend strays [list [$net getName] $layer $length $reach]
      }
    }
    puts $report [format "%s\t%s\t%.3f\t%.3f %.3f %.3f %.3f\t%s" [$net getName] $layer $length \
      [check_um $x1] [check_um $y1] [check_um $x2] [check_um $y2] $verdict]
  }
}
close $report

# summarize by layer and judge
set all 0.0
dict for {layer length} $totals { set all [expr {$all + $length}] }
check_info [format "%d trunk nets, %d leaf nets, %d segments, %.1f um of trunk wire" \
  [llength $trunks] $leaves $segments $all]
foreach layer [lsort [dict keys $totals]] {
  set length [dict get $totals $layer]
  check_info [format "%-4s %8.1f um %5.1f%%%s" $layer $length [expr {100.0 * $length / $all}] \
    [expr {$layer in $trunk_layers ? "" : " (drops)"}]]
}
foreach stray [lrange $strays 0 19] {
  check_info "off the trunk layers: [join $stray { }]"
}
if {[llength $strays]} {
  check_fail "[llength $strays] trunk segments off $trunk_layers beyond a pin drop of $drop_limit um"
} else {
  check_pass "every trunk segment on $trunk_layers, $drops short drops to pins within $drop_limit um"
}
check_done
