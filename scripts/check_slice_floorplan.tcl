# Slice floorplan and scan check

set failures 0
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check: ok   $message"
}

# read the placed slice
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global micron
  expr {$value / $micron}
}

# read the flow settings that the targets name
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

# measure cells with taps, without fill and decap, and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match {FILL*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization < 52.0 || $utilization > 54.0} {
  fail "$summary, outside 52 to 54%"
} else {
  pass $summary
}

# check the 1.5:1 outline
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.02} {
  fail [format "die aspect %.3f, not 1.5" $ratio]
} else {
  pass [format "die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $ratio]
}

# Check the keep-outs: no cell within the row halo of a macro, and no row
# piece under 14 um, because such rows get no taps.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      incr intruders
      if {$intruders <= 5} { puts "check:      [$inst getName] inside the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "no cell inside the [dict get $settings MACRO_ROWS_HALO_X] um keep-out of [llength $macros] macros"
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < 14.0} {
    incr short_rows
    if {$short_rows <= 5} { puts "check:      row [$row getName] is [format %.2f [um [$box dx]]] um long" }
  }
}
if {$short_rows} {
  fail "$short_rows row pieces shorter than 14 um"
} else {
  pass "every row piece at least 14 um long"
}

# check that every pin lies on the north edge, on M5 or M3
set bad_pins 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      incr pin_count
      set layer [[$shape getTechLayer] getName]
      if {[$shape yMax] != [$die yMax] || $layer ni {M3 M5}} {
        incr bad_pins
        if {$bad_pins <= 5} {
          puts "check:      pin [$bterm getName] on $layer at [um [$shape xMin]] [um [$shape yMin]]"
        }
      }
    }
  }
}
if {$bad_pins} {
  fail "$bad_pins of $pin_count pin shapes off the north edge or off M3 and M5"
} else {
  pass "$pin_count pin shapes on the north edge, on M3 and M5"
}

# check that each macro turns its pin edge to the middle of the slice
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach macro $macros {
  set box [$macro getBBox]
  set west 0
  set east 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set wanted [expr {$centre < $middle ? "east" : "west"}]
  set found [expr {$west > $east ? "west" : "east"}]
  set line "[$macro getName] [$macro getOrient] at [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]], pins on its $found edge"
  if {$found ne $wanted || [$macro getOrient] ni {R0 MY MX R180}} {
    fail "$line, the middle is to its $wanted"
  } else {
    pass $line
  }
}

# Return the loads of a net, through buffers and inverters.
proc follow {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[follow [$out getNet]] }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}

# Return the clock port behind a flop, through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set input [expr {[string match {ICG*} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL"} break
    set net [$term getNet]
  }
  return "?"
}

# Trace each scan chain from its scan_in port through scan flops to a
# scan_out port, across buffers and inverters.
set scan_limit [dict get $settings SCAN_MAX_LENGTH]
set chained {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [follow $net] {
      if {[string match {*dbBTerm*} $load]} {
        if {[string match {scan_out*} [$load getName]]} { set end [$load getName] }
        continue
      }
      set inst [$load getInst]
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        set next $inst
      }
    }
    if {$next eq "NULL" || $end ne ""} break
    if {[dict exists $chained [$next getName]]} {
      fail "scan_in\[$index\]: [$next getName] already in a chain"
      break
    }
    dict set chained [$next getName] $index
    incr length
    lappend clocks [clock_port $next]
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set line "scan_in\[$index\] to [expr {$end eq "" ? "nothing" : $end}]: $length flops on [join $clocks ,]"
  if {$end ne "scan_out\[$index\]" || $length > $scan_limit || [llength $clocks] != 1 || $length == 0} {
    fail "$line (wanted scan_out\[$index\], one clock, 1 to $scan_limit flops)"
  } else {
    pass $line
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr loose }
}
if {$chain_count == 0 || $loose} {
  fail "$chain_count chains, $loose scan flops in no chain"
} else {
  pass "[dict size $chained] scan flops in $chain_count chains"
}

# check that both flops of the reset synchronizer stay out of scan
set synchronizer {}
foreach load [follow [[$block findBTerm rst_n] getNet]] {
  if {[string match {*dbITerm*} $load] && [[[$load getInst] getMaster] isSequential]} {
    set first [$load getInst]
    lappend synchronizer $first
    foreach next [follow [[$first findITerm QN] getNet]] {
      if {[string match {*dbITerm*} $next] && [[$next getMTerm] getName] eq "D"} { lappend synchronizer [$next getInst] }
    }
  }
}
set names [lmap inst $synchronizer { $inst getName }]
set scanned {}
foreach inst $synchronizer {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} { lappend scanned [$inst getName] }
}
if {[llength $synchronizer] != 2 || [llength $scanned]} {
  fail "reset synchronizer flops [join $names {, }], scan flops among them: [join $scanned {, }]"
} else {
  pass "reset synchronizer flops [join $names {, }] stay plain"
}

# check the routing layers and the supply pins
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
set layers {M1 M2 M3 M4 M5 M6}
if {$low ni $layers || $high ni $layers} {
  fail "routing layers $low to $high, outside M1 to M6"
} else {
  pass "routing layers $low to $high"
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni $layers} { incr high_wires }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni $layers} { incr high_wires }
    }
  }
}
if {$high_wires} {
  fail "$high_wires wire shapes above M6"
} else {
  pass "no wire above M6"
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "M6"} {
    fail "$supply pins on [expr {[llength $layers] ? $layers : "no layer"}], not M6 alone"
  } else {
    pass "$supply pins on M6"
  }
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
