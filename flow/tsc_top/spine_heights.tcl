# Heights of the spine's long buses

# Two buses run along the spine from cells that placement draws to its
# edges. Each refill data bit feeds four slice pins on each edge, and the
# repair builds the bit's tree along the spine at the height of its refill
# register, which the reorder queue draws to the north edge. Each spill
# merge gate takes the same bit of both slices of one row, so it stands at
# that row's edge in front of the inner slice, and the outer slice's 256
# spill wires run along the edge to it. With the L1 wires, both buses
# filled every horizontal track of the 12 um along each edge of the spine.
# Here each of these cells keeps its place along the spine and takes one of
# 16 heights by its bit: the refill registers over the middle third of the
# spine, and each row's merge gates 6 to 26 um from the spine's centre line
# on that row's side, clear of the clock trunk along the centre line and of
# the port registers at the edges. Neighbouring bits then run on different
# rows, and the two buses spread over the spine's middle.
set block [ord::get_db_block]
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1
set middle [expr {($spine_y0 + $spine_y1) / 2}]
set third [expr {($spine_y1 - $spine_y0) / 3}]
set levels 16
set merge_near 6.0
set merge_span 20.0

# find the slices and their rows
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsc_slice"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} { error "spine_heights: slice [$inst getName] has no index" }
  dict set slices $index $inst
}
set rows_of {}
foreach spot $::env(SLICE_SPOTS) {
  lassign [split $spot :] index column row
  dict set rows_of $index $row
}

# Free sites by row, less those of fixed cells and of the M3 supply straps,
# under which the legality check finds a cell's pins blocked.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict lappend rows $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient] [$row getSpacing]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}

# Put a cell on the free sites nearest its own x at a height, in the row of
# the height or the rows next to it, and fix it there.
proc place_at_height {inst y} {
  upvar rows rows taken taken straps straps
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set left_now [lindex [$inst getLocation] 0]
  set target [expr {round($y * $unit)}]
  set ordered [lsort -integer -index 1 [lmap row_y [dict keys $rows] { list $row_y [expr {abs($row_y - $target)}] }]]
  foreach item [lrange $ordered 0 5] {
    set row_y [lindex $item 0]
    set spans [concat [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] $straps]
    foreach segment [dict get $rows $row_y] {
      lassign $segment row_x0 row_x1 orient site
      for {set step 0} {$step <= 60} {incr step} {
        foreach sign {1 -1} {
          set left [expr {$row_x0 + round(double($left_now - $row_x0) / $site + $sign * $step) * $site}]
          set right [expr {$left + $width}]
          if {$left < $row_x0 || $right > $row_x1} continue
          set free 1
          foreach span $spans {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
          }
          if {!$free} continue
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          dict lappend taken $row_y [list $left $right]
          return
        }
      }
    }
  }
  error "spine_heights: no free sites for [$inst getName] near y $y"
}

# Return one of the 16 heights of a bit within a span, from its low end
# up. The heights step by 7 of 16 from bit to bit.
proc bit_height {low span bit} {
  upvar levels levels
  set level [expr {($bit * 7) % $levels}]
  return [expr {$low + ($level + 0.5) * $span / $levels}]
}

# Find each bit's refill register from slice 0's refill pins, back through
# the buffers of its tree.
set refill {}
foreach iterm [[dict get $slices 0] getITerms] {
  if {![regexp {^refill_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
  set net [$iterm getNet]
  for {set step 0} {$step < 40} {incr step} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] isSequential]} {
      dict set refill $bit $driver
      break
    }
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} { set net [$other getNet]; break }
    }
  }
}
if {[dict size $refill] != 256} { error "spine_heights: found [dict size $refill] refill registers, expected 256" }

# Find the merge gates from each slice's spill pins, forward through the
# buffers of the wire, with the row of the slice.
set merge {}
dict for {index slice} $slices {
  foreach iterm [$slice getITerms] {
    if {![regexp {^spill_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
      set next NULL
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        } else {
          dict set merge [$inst getName] [list $inst $bit [dict get $rows_of $index]]
        }
      }
      set net $next
    }
  }
}
if {[dict size $merge] != 1024} { error "spine_heights: found [dict size $merge] spill merge gates, expected 1024" }

# place the merge gates on their row's side, then the refill registers
dict for {name item} $merge {
  lassign $item inst bit row
  if {$row eq "north"} {
    place_at_height $inst [bit_height [expr {$middle + $merge_near}] $merge_span $bit]
  } else {
    place_at_height $inst [bit_height [expr {$middle - $merge_near - $merge_span}] $merge_span $bit]
  }
}
dict for {bit inst} $refill {
  place_at_height $inst [bit_height [expr {$spine_y0 + $third}] $third $bit]
}
puts [format "spine_heights: 1024 spill merge gates fixed %.1f to %.1f um from y %.1f um, 256 refill registers from y %.1f to %.1f um" \
  $merge_near [expr {$merge_near + $merge_span}] $middle [expr {$spine_y0 + $third}] [expr {$spine_y1 - $third}]]
