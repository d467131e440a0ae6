# Clock trunk layers of a routed level

source [file join [file dirname [info script]] check_common.tcl]

foreach library [check_files [check_env CHECK_LIBS]] {
  read_liberty $library
}
set layout [check_read_layout]
read_sdc [check_files [check_env CHECK_SDC]]
set block [ord::get_db_block]
set trunk_layers [check_env CHECK_TRUNK_LAYERS]
set drop_limit [check_env CHECK_DROP_UM]
set report_path [check_env CHECK_REPORT]
set blocks [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]
puts "check: clock trunks of [$block getName] on $trunk_layers, pin access within $drop_limit um"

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

# Return the pins of a net, instance pins and ports, each with its box.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $pins
}

# Return the net's driver, a cell output or a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return "none"
}

# Return the pin nearest to a box and the distance that the box reaches
# past it, the larger of its overhangs along x and y, in um.
proc nearest_pin {pins x1 y1 x2 y2} {
  set best {"" 1e9}
  foreach pin $pins {
    lassign $pin name left bottom right top
    set dx [expr {max($left - $x1, $x2 - $right, 0)}]
    set dy [expr {max($bottom - $y1, $y2 - $top, 0)}]
    set reach [check_um [expr {max($dx, $dy)}]]
    if {$reach < [lindex $best 1]} { set best [list $name $reach] }
  }
  return $best
}

proc add_to {dictionary key value} {
  upvar $dictionary totals
  dict set totals $key [expr {[dict exists $totals $key] ? [dict get $totals $key] + $value : $value}]
}

# Class every wire segment and via of each trunk. A piece whose metal lies
# on the trunk layers is trunk. A piece off them is pin access when it lies
# wholly within the drop limit of a pin of its own net, and off otherwise.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set net_lines {}
set access_lines {}
set off_lines {}
set trunk_um {}
set access_um {}
set off_um {}
set via_counts {}
set segments 0
set vias 0
set accesses 0
set strays {}
foreach net $trunks {
  set name [$net getName]
  set wire [$net getWire]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$wire eq "NULL"} {
    lappend strays [list $name unrouted 0.0]
    lappend net_lines "net $name, driver [net_driver $net], $loads loads, unrouted" ""
    lappend off_lines [format "%-28s %-12s %8s  %s" $name unrouted - -]
    continue
  }
  set pins [net_pins $net]
  set lines {}
  set length_sum 0.0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    set where [format "%.3f %.3f %.3f %.3f" [check_um $x1] [check_um $y1] [check_um $x2] [check_um $y2]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set metals [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set layer "[$via getName] ([join $metals -])"
      set length 0.0
      set on_trunk [expr {[lindex $metals 0] in $trunk_layers && [lindex $metals 1] in $trunk_layers}]
      set kind via
      incr vias
      dict incr via_counts [$via getName]
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [check_um [expr {max($x2 - $x1, $y2 - $y1) - min($x2 - $x1, $y2 - $y1)}]]
      set on_trunk [expr {$layer in $trunk_layers}]
      set kind wire
      incr segments
      set length_sum [expr {$length_sum + $length}]
    }
    if {$on_trunk} {
      set verdict trunk
      if {$kind eq "wire"} { add_to trunk_um $layer $length }
    } else {
      lassign [nearest_pin $pins $x1 $y1 $x2 $y2] pin reach
      set piece [format "%-28s %-4s %-16s %8.3f  %s" $name $kind $layer $length $where]
      if {$reach <= $drop_limit} {
        set verdict [format "pin access, %.2f um from %s" $reach $pin]
        incr accesses
        if {$kind eq "wire"} { add_to access_um $layer $length }
        lappend access_lines [format "%s  %.2f um from %s" $piece $reach $pin]
      } else {
        set verdict [format "OFF, %.2f um from %s" $reach $pin]
        if {$kind eq "wire"} { add_to off_um $layer $length }
        lappend strays [list $name $layer $length $reach]
        lappend off_lines [format "%s  %.2f um from %s" $piece $reach $pin]
      }
    }
    lappend lines [format "  %-4s %-16s %8.3f  %s  %s" $kind $layer $length $where $verdict]
  }
  lappend net_lines [format "net %s, driver %s, %d loads, %.1f um of wire" $name [net_driver $net] $loads $length_sum]
  lappend net_lines {*}$lines ""
}

# sum each layer's wire by class
set all 0.0
set layers {}
foreach totals [list $trunk_um $access_um $off_um] {
  dict for {layer length} $totals {
    set all [expr {$all + $length}]
    lappend layers $layer
  }
}
set layers [lsort -unique $layers]
proc length_of {totals layer} {
  expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0.0}
}

# write the report
set report [open $report_path w]
puts $report "Clock trunks of [$block getName]"
puts $report ""
puts $report "layout        $layout, written [clock format [file mtime $layout] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $report "trunk layers  $trunk_layers"
puts $report "clocks        [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
puts $report ""
puts $report "Rules"
puts $report ""
puts $report "A trunk is a clock net above the last-level buffers: it feeds buffers or inverters, or the"
puts $report "clock pin of a hardened block whose own tree continues inside, and no register or memory"
puts $report "clock pin. A net that feeds only clock gates is a leaf of the tree above the gates."
puts $report "A wire segment is trunk when its layer is a trunk layer, and a via when both of its metal"
puts $report "layers are. A piece off the trunk layers is pin access when its box lies wholly within"
puts $report "$drop_limit um of the box of a pin of its own net (an instance pin or a port): the distance is"
puts $report "the larger of its overhangs past that pin box along x and y. Every other piece off the"
puts $report "trunk layers fails the check. A segment's length is its long side less its width."
puts $report ""
puts $report "Totals per layer"
puts $report ""
puts $report [format "%-6s %12s %12s %12s" layer "trunk um" "access um" "off um"]
foreach layer $layers {
  puts $report [format "%-6s %12.1f %12.1f %12.1f" $layer [length_of $trunk_um $layer] \
    [length_of $access_um $layer] [length_of $off_um $layer]]
}
puts $report [format "%-6s %12.1f" all $all]
puts $report ""
puts $report [format "%-6s %12s" via count]
foreach via [lsort [dict keys $via_counts]] {
  puts $report [format "%-6s %12d" $via [dict get $via_counts $via]]
}
puts $report ""
puts $report "[llength $trunks] trunk nets, $leaves leaf nets, $segments wire segments, $vias vias"
puts $report ""
puts $report "Pin access pieces ($accesses)"
puts $report ""
puts $report [expr {[llength $access_lines] ? [join $access_lines "\n"] : "none"}]
puts $report ""
puts $report "Pieces off the trunk layers ([llength $strays])"
puts $report ""
puts $report [expr {[llength $off_lines] ? [join $off_lines "\n"] : "none"}]
puts $report ""
puts $report "Trunk nets, every segment and via: kind, layer, length um, x1 y1 x2 y2 um, class"
puts $report ""
puts $report [join $net_lines "\n"]
if {[llength $strays]} {
  puts $report "Verdict: FAIL, [llength $strays] trunk pieces off $trunk_layers beyond pin access"
} else {
  puts $report "Verdict: PASS, every trunk piece on $trunk_layers but $accesses pin access pieces"
}
close $report

# summarize by layer and judge
check_info [format "%d trunk nets, %d leaf nets, %d segments, %d vias, %.1f um of trunk wire" \
  [llength $trunks] $leaves $segments $vias $all]
foreach layer $layers {
  set length [expr {[length_of $trunk_um $layer] + [length_of $access_um $layer] + [length_of $off_um $layer]}]
  check_info [format "%-4s %8.1f um %5.1f%%%s" $layer $length [expr {100.0 * $length / $all}] \
    [expr {$layer in $trunk_layers ? "" : " (pin access and off)"}]]
}
check_info "report in $report_path"
foreach stray [lrange $strays 0 19] {
  check_info "off the trunk layers: [join $stray { }]"
}
if {[llength $strays]} {
  check_fail "[llength $strays] trunk pieces off $trunk_layers beyond a pin access of $drop_limit um"
} else {
  check_pass "every trunk piece on $trunk_layers, $accesses pin access pieces within $drop_limit um"
}
check_done
