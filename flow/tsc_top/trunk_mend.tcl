# Clock trunk wires off their layers

# The router keeps a held net to its layers only as far as it can: on some
# layouts a trunk that changes M6 track drops to M5 and M4 for 0.1 um
# instead of stepping over on M7, and the trunk check fails on such pieces.
# Routed again alone, the net takes the same step. Here each such net, with
# every net whose wires come within a micron of its stray pieces, loses its
# wires and is routed again, the trunk first and on its guides' layers; the
# rounds go on until no trunk strays or the rounds are spent.

# Return the boxes of a net's wire pieces off the layers that lie further
# than pin_um from every pin of the net, in database units.
proc trunk_strays {net layers pin_um} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($pin_um * $micron)}]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set strays {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $strays }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set on [expr {[[$via getBottomLayer] getName] in $layers && [[$via getTopLayer] getName] in $layers}]
    } else {
      set on [expr {[[$shape getTechLayer] getName] in $layers}]
    }
    if {$on} continue
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set near 0
    foreach pin $pins {
      lassign $pin left bottom right top
      if {max($left - [lindex $box 0], [lindex $box 2] - $right, $bottom - [lindex $box 1], [lindex $box 3] - $top) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} { lappend strays $box }
  }
  return $strays
}

# Return the names of the nets with a wire piece within near_um of a box.
proc nets_near {boxes near_um} {
  set block [ord::get_db_block]
  set margin [expr {round($near_um * [$block getDbUnitsPerMicron])}]
  set grown [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  }]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bbox [$wire getBBox]
    set hit 0
    foreach box $grown {
      lassign $box x1 y1 x2 y2
      if {[$bbox xMin] <= $x2 && [$bbox xMax] >= $x1 && [$bbox yMin] <= $y2 && [$bbox yMax] >= $y1} { set hit 1; break }
    }
    if {!$hit} continue
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
      foreach box $grown {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} { set hit 1; break }
      }
    }
    if {$hit} { lappend found [$net getName] }
  }
  return $found
}

# Return the number of trunk nets left off their layers, or -1 where none
# was, so that no wire changed. The router's reports go to a folder.
proc mend_trunk_layers {layers pin_um near_um rounds reports} {
  file mkdir $reports
  set block [ord::get_db_block]
  set layer_names [trunk_layer_names $layers]
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    set boxes {}
    foreach name [nets_off_layers $reports/trunk_misses_$round.txt] {
      set strays [trunk_strays [$block findNet $name] $layer_names $pin_um]
      if {![llength $strays]} continue
      lappend names $name
      lappend boxes {*}$strays
    }
    puts "trunks: round $round, [llength $names] trunk nets with [llength $boxes] pieces off $layers"
    if {![llength $names]} { return [expr {$round == 1 ? -1 : 0}] }
    set again [lsort -unique [concat $names [nets_near $boxes $near_um]]]
    global_route -start_incremental
    foreach name $again {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "trunks: [llength $again] nets routed again, the trunks first: $names"
    detailed_route -output_drc $reports/trunk_drc.rpt -verbose 1 {*}[route_first_args $names]
  }
  set left 0
  foreach name [nets_off_layers $reports/trunk_misses_end.txt] {
    if {[llength [trunk_strays [$block findNet $name] $layer_names $pin_um]]} { incr left }
  }
  puts "trunks: $left trunk nets still off $layers after $rounds rounds"
  return $left
}

# the metal layers of a range such as M6-M7
proc trunk_layer_names {layers} {
  if {![regexp {^M(\d+)-M(\d+)$} $layers -> low high]} { error "trunks: layer range $layers not understood" }
  set names {}
  for {set index $low} {$index <= $high} {incr index} { lappend names M$index }
  return $names
}
