# Top pin placement

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $unit}]
set die_height [expr {double([$die yMax]) / $unit}]
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1

# Keep the M7 pins of the south and north edges clear of the M9 straps.
# Under each strap the joins to the slices' supply pins close four M7
# tracks, so a port wire from a pin there has to jog onto a neighbour's
# track, and such wires ran up to 75 ps at sign-off.
lassign $::env(M9_STRAPS) m9_width m9_spacing m9_pitch m9_offset
set ::m9_centres {}
for {set x [expr {$m9_offset + $m9_width / 2}]} {$x < $die_width} {set x [expr {$x + $m9_pitch}]} {
  lappend ::m9_centres $x [expr {$x + $m9_width + $m9_spacing}]
}
set ::m9_keep_out 0.35
# the share by which the skipped tracks lengthen a row, 0.7 um in 5.4 um
set ::strap_spread 1.15

proc under_strap {x} {
  foreach centre $::m9_centres {
    if {abs($x - $centre) < $::m9_keep_out} { return 1 }
  }
  return 0
}

# Put a row of pins on one edge, centred on the given point, one every
# `step` tracks of the layer, and on M7 of the south and north edges the
# next free track after a strap.
proc place_row {names edge layer centre step} {
  set track [dict get {M4 0.048 M5 0.048 M6 0.064 M7 0.064} $layer]
  set offset [dict get {M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
  set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
  set spacing [expr {$step * $track}]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr {double([$die xMax]) / $unit}]
  set die_height [expr {double([$die yMax]) / $unit}]
  set spread [expr {$layer eq "M7" && $edge in {south north} ? $::strap_spread : 1.0}]
  set first [expr {$centre - $spread * ([llength $names] - 1) * $spacing / 2}]
  set first [expr {round(($first - $offset) / $track) * $track + $offset}]
  set position $first
  foreach name $names {
    if {$layer eq "M7" && $edge in {south north}} {
      while {[under_strap $position]} { set position [expr {$position + $track}] }
    }
    switch $edge {
      south { set location [list $position 0]; set size [list $width 0.256] }
      north { set location [list $position $die_height]; set size [list $width 0.256] }
      west { set location [list 0 $position]; set size [list 0.256 $width] }
      east { set location [list $die_width $position]; set size [list 0.256 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set slot "$edge $layer [expr {round($position / $track)}]"
    if {[info exists ::pin_slots($slot)]} { error "pins: $name and $::pin_slots($slot) on one track" }
    set ::pin_slots($slot) $name
    set position [expr {$position + $spacing}]
  }
  puts [format "%d pins on the %s edge, %s, %.3f to %.3f um" [llength $names] $edge $layer $first [expr {$position - $spacing}]]
}

# Expand a bus into its bits, from bit 0 up.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Op and response lanes on the south edge. The handshakes and the op's
# opcode and ray ID of all four lanes stand in the middle, beside the clock,
# closest to the request crossbar's control; the data bits of lanes 0 and 1
# lie west of them and those of lanes 2 and 3 east.
proc lane_controls {lane} {
  list op${lane}_valid op${lane}_ready {*}[lrange [bits op${lane}_data 80] 68 79] rsp${lane}_valid rsp${lane}_ready
}
proc lane_data {lane} {
  list {*}[lrange [bits op${lane}_data 80] 0 67] {*}[bits rsp${lane}_data 40]
}
set lane_step 4
set control_step 6
set lane_track 0.064
set centre [expr {$die_width / 2}]
set west_controls [concat [lane_controls 0] [lane_controls 1]]
set east_controls [concat [lane_controls 2] [lane_controls 3]]
set control_span [expr {$::strap_spread * [llength $west_controls] * $control_step * $lane_track}]
set data_span [expr {$::strap_spread * 2 * [llength [lane_data 0]] * $lane_step * $lane_track}]
place_row $west_controls south M7 [expr {$centre - 2 - $control_span / 2}] $control_step
place_row {rst_n clk scan_en test_mode} south M7 $centre 8
place_row $east_controls south M7 [expr {$centre + 2 + $control_span / 2}] $control_step
place_row [concat [lane_data 0] [lane_data 1]] south M7 [expr {$centre - 4 - $control_span - $data_span / 2}] $lane_step
place_row [concat [lane_data 2] [lane_data 3]] south M7 [expr {$centre + 4 + $control_span + $data_span / 2}] $lane_step

# Put each scan chain's input and output side by side on the south edge,
# below the slice or the strip of the spine that the chain serves. The
# slices' chains come first, as many to a slice, then the top's clk chains,
# which take strips of the spine west to east, and the two bus_clk chains,
# one for each bus stage.
lassign $::env(SCAN_CHAINS) core_chains bus_chains
lassign [split [lindex [split $core_chains :] 1] -] core_first core_last
lassign [split [lindex [split $bus_chains :] 1] -] bus_first bus_last
set slice_chains [expr {$core_first / 8}]
set column_pitch [expr {[lindex $::env(SLICE_PLACES) 6] - [lindex $::env(SLICE_PLACES) 0]}]
set slice_centre [expr {[lindex $::env(SLICE_PLACES) 0] + ($column_pitch - 8) / 2}]
foreach spot $::env(SLICE_SPOTS) {
  lassign [split $spot :] slice column row
  set x [expr {$slice_centre + $column * $column_pitch + ($row eq "south" ? -20 : 20)}]
  for {set index 0} {$index < $slice_chains} {incr index} {
    set chain [expr {$slice * $slice_chains + $index}]
    place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 \
      [expr {$x + ($index - ($slice_chains - 1) / 2.0) * 1.5}] 10
  }
}
set strips [expr {$core_last - $core_first + 1}]
set strip [expr {($spine_x1 - $spine_x0) / $strips}]
for {set chain $core_first} {$chain <= $core_last} {incr chain} {
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 \
    [expr {$spine_x0 + ($chain - $core_first + 0.5) * $strip + 1.5}] 10
}
foreach chain [list $bus_first $bus_last] quarter {1 3} {
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 [expr {$spine_x1 * $quarter / 4 + 6}] 10
}

# L1 request and response on the north edge, the handshakes, tags and
# address in the middle and the two data buses spread to either side. The
# data pins stand six tracks apart, so that their wires over the north row
# find free tracks beside them.
set l1_controls [list l1_req_valid l1_req_ready l1_req_write {*}[bits l1_req_tag 6] \
  l1_rsp_valid l1_rsp_ready {*}[bits l1_rsp_tag 6] {*}[bits l1_req_addr 35]]
set l1_step 6
set l1_span [expr {$::strap_spread * [llength $l1_controls] * $control_step * $lane_track}]
set l1_data_span [expr {$::strap_spread * 256 * $l1_step * $lane_track}]
place_row $l1_controls north M7 $centre $control_step
place_row [concat [lrange [bits l1_req_data 256] 0 127] [lrange [bits l1_rsp_data 256] 0 127]] north M7 \
  [expr {$centre - 2 - ($l1_span + $l1_data_span) / 2}] $l1_step
place_row [concat [lrange [bits l1_req_data 256] 128 255] [lrange [bits l1_rsp_data 256] 128 255]] north M7 \
  [expr {$centre + 2 + ($l1_span + $l1_data_span) / 2}] $l1_step

# L2 return bus across the spine, its clock and reset in the middle of bus_in
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
set bus_bits [bits bus_in 288]
set bus_west [list {*}[lrange $bus_bits 0 143] bus_clk bus_rst_n {*}[lrange $bus_bits 144 end]]
place_row $bus_west west M4 $spine_centre 5
place_row [bits bus_out 288] east M4 $spine_centre 5

# check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: [lrange $unplaced 0 9]" }
