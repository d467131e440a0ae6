# Routing obstructions over the slices

# Close M7 over every slice but the planned tracks of the pin placement's
# plan, so that both routers take no other wire across a row of slices,
# where no repeater can stand. Each planned track keeps a window 0.3 um
# wide. The detailed router keeps a wire 72 nm from an obstruction, as from
# any wide M7 shape, so the track in the middle stays open and its
# neighbours, 70 nm from the edges, do not. With windows 0.2 um wide the
# global router counted a third of the tracks as closed and led those runs
# round through the channels between the slices. The supply joins under the
# M9 straps are built by now, and the windows stand clear of them.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set window [expr {round(0.15 * $unit)}]

# read the planned tracks of each row
set plan_tracks {south {} north {}}
set stream [open $::env(CROSSING_PLAN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4} { error "crossings: unparsed plan line '$line'" }
  lassign $line port row x spacing
  dict lappend plan_tracks $row [expr {round($x * $unit)}]
}
close $stream

# Obstruct each slice's outline on M7 between the windows of its row's
# tracks, and count what stays open.
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1
set obstructions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMax] <= round($spine_y0 * $unit) ? "south" : "north"}]
  set tracks [lsort -integer [lmap x [dict get $plan_tracks $row] {
    if {$x > [$box xMin] && $x < [$box xMax]} { set x } else { continue }
  }]]
  set from [$box xMin]
  foreach x $tracks {
    if {$x - $window > $from} {
      odb::dbObstruction_create $block $layer $from [$box yMin] [expr {$x - $window}] [$box yMax]
      incr obstructions
    }
    set from [expr {$x + $window}]
  }
  if {[$box xMax] > $from} {
    odb::dbObstruction_create $block $layer $from [$box yMin] [$box xMax] [$box yMax]
    incr obstructions
  }
  puts "crossings: [$inst getName] ($row row) keeps [llength $tracks] M7 tracks open"
}
puts "crossings: $obstructions M7 obstructions over the slices"

# Keep every cell out of the south and north edge channels during global
# placement. Placed freely, the logic next to a port gathered under the
# port's pin, and its wires crossed the row of slices three times. The
# global placement hook lifts these blockages and puts the port buffers
# alone under their pins.
set core [$block getCoreArea]
set south_top [expr {round($spine_y0 * $unit)}]
set north_bottom [expr {round($spine_y1 * $unit)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $south_top} { set south_top [expr {min($south_top, [$box yMin])}] }
  if {[$box yMin] >= $north_bottom} { set north_bottom [expr {max($north_bottom, [$box yMax])}] }
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $south_top
odb::dbBlockage_create $block [$core xMin] $north_bottom [$core xMax] [$core yMax]
puts [format "crossings: no cells below %.3f um or above %.3f um until the port buffers are placed" \
  [expr {double($south_top) / $unit}] [expr {double($north_bottom) / $unit}]]
