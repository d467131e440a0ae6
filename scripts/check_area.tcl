# Utilization, channels, threshold flavours and hold buffers of a level

source [file join [file dirname [info script]] check_common.tcl]

set layout [check_read_layout]
set block [ord::get_db_block]
set level [$block getName]
puts "check: area of $level from [file tail $layout]"

# Sort the instances: logic cells, taps, fill and decap, and macros. Hold
# buffers are the cells that the timing repair inserted for hold, which it
# names hold<N>.
set hold_pattern [check_env CHECK_HOLD_NAMES]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
set hold_cells 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[check_um [$master getWidth]] * [check_um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [string match {DECAP*} [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match {*_SL} [$master getName]]} { incr slvt_cells }
    if {[regexp "^${hold_pattern}\$" [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    }
  }
}
if {$cells == 0} {
  check_abort "no logic cells in $level"
}
check_info [format "%d logic cells, %.1f um2; taps %.1f um2; macros %.1f um2" $cells $cell_area $tap_area $macro_area]

# utilization of the core: logic cells, taps and macros, no fill or decap
set core [$block getCoreArea]
set core_area [expr {[check_um [$core dx]] * [check_um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set line [format "utilization %.2f%% of the %.1f um2 core" $utilization $core_area]
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
  lassign $::env(CHECK_UTILIZATION) low high
  if {$utilization < $low || $utilization > $high} {
    check_fail "$line, outside $low to $high%"
  } else {
    check_pass "$line, within $low to $high%"
  }
} else {
  check_info $line
}

# SLVT share of the logic cells
set limit [check_env CHECK_SLVT_PCT]
set share [expr {100.0 * $slvt_cells / $cells}]
set line [format "SLVT %d of %d logic cells, %.2f%% (limit %s%%)" $slvt_cells $cells $share $limit]
if {$share > $limit} { check_fail $line } else { check_pass $line }

# hold buffer share of the logic cell area
set limit [check_env CHECK_HOLD_PCT]
set share [expr {100.0 * $hold_area / $cell_area}]
dict for {name count} $hold_masters { check_info "hold buffers: $count $name" }
set line [format "hold buffers %d, %.1f um2, %.2f%% of the logic cell area (limit %s%%)" \
  $hold_cells $hold_area $share $limit]
if {$share >= $limit} { check_fail $line } else { check_pass $line }

# Channels around each hardened block: the gap to the next block or to the die
# edge on every side but the one with the block's pins, which faces the spine.
if {[info exists ::env(CHECK_BLOCK)] && $::env(CHECK_BLOCK) ne ""} {
  set limit [check_env CHECK_CHANNEL_UM]
  set die [$block getDieArea]
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CHECK_BLOCK)} { lappend copies $inst }
  }
  if {[llength $copies] != [check_env CHECK_BLOCK_COPIES]} {
    check_abort "[llength $copies] copies of $::env(CHECK_BLOCK) placed, $::env(CHECK_BLOCK_COPIES) expected"
  }
  set widest 0.0
  set channels 0
  set wide 0
  foreach inst $copies {
    set box [$inst getBBox]
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr pins
    }
    if {$pins == 0} { check_abort "[$inst getName] has no signal pins" }
    set pin_side [expr {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
    foreach side {west east south north} {
      switch $side {
        west  { set gap [expr {[$box xMin] - [$die xMin]}] }
        east  { set gap [expr {[$die xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$die yMin]}] }
        north { set gap [expr {[$die yMax] - [$box yMax]}] }
      }
      set neighbour "die edge"
      foreach other $copies {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set overlap_x [expr {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]}]
        set overlap_y [expr {[$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]}]
        switch $side {
          west  { set distance [expr {$overlap_y && [$near xMax] <= [$box xMin] ? [$box xMin] - [$near xMax] : -1}] }
          east  { set distance [expr {$overlap_y && [$near xMin] >= [$box xMax] ? [$near xMin] - [$box xMax] : -1}] }
          south { set distance [expr {$overlap_x && [$near yMax] <= [$box yMin] ? [$box yMin] - [$near yMax] : -1}] }
          north { set distance [expr {$overlap_x && [$near yMin] >= [$box yMax] ? [$near yMin] - [$box yMax] : -1}] }
        }
        if {$distance >= 0 && $distance < $gap} {
          set gap $distance
          set neighbour [$other getName]
        }
      }
      set width [check_um $gap]
      set line [format "%s %s: %.2f um to %s" [$inst getName] $side $width $neighbour]
      if {$side eq $pin_side} {
        check_info "$line (spine side)"
        continue
      }
      incr channels
      if {$width > $widest} { set widest $width }
      if {$width > $limit} {
        incr wide
        check_info "$line, over $limit um"
      } else {
        check_info $line
      }
    }
  }
  set line [format "%d channels around %d blocks, widest %.2f um (limit %s um)" $channels [llength $copies] $widest $limit]
  if {$wide} { check_fail "$line, $wide over" } else { check_pass $line }
}

check_done
