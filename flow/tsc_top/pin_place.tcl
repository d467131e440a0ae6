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

proc under_strap {x {keep_out ""}} {
  if {$keep_out eq ""} { set keep_out $::m9_keep_out }
  foreach centre $::m9_centres {
    if {abs($x - $centre) < $keep_out} { return 1 }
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

# Slice columns of a row, west to east, as x ranges in um
set slice_master [[ord::get_db] findMaster tsc_slice]
set slice_width [expr {double([$slice_master getWidth]) / $unit}]
set slice_columns {}
foreach {x y orient} $::env(SLICE_PLACES) {
  if {$orient eq "R0"} { lappend slice_columns [list $x [expr {$x + $slice_width}]] }
}

# Return the M7 tracks over the slices of a row that a planned run may take:
# half a micron in from each slice's side, and 0.6 um clear of each M9
# strap's centre, where the joins to the slices' supply pins stand. At the
# pins' 0.35 um, the global router counted no track in a gcell beside a
# join, led the run there onto its neighbour's track, and the shift ran on
# along the row.
proc run_tracks {columns} {
  set tracks {}
  foreach column $columns {
    lassign $column x0 x1
    set first [expr {int(ceil(($x0 + 0.5 - 0.016) / 0.064))}]
    set last [expr {int(floor(($x1 - 0.5 - 0.016) / 0.064))}]
    for {set track $first} {$track <= $last} {incr track} {
      set x [expr {$track * 0.064 + 0.016}]
      if {![under_strap $x 0.6]} { lappend tracks $x }
    }
  }
  return $tracks
}

# Spread a row of M7 pins evenly over the free tracks above a row of slices,
# so that each pin's run crosses the slice on its own track, with as many
# free tracks on both sides as the row allows.
proc place_spread {names edge columns} {
  set tracks [run_tracks $columns]
  set count [llength $names]
  set share [expr {double([llength $tracks]) / $count}]
  if {$share < 3} { error "pins: [llength $tracks] tracks over the $edge row for $count runs" }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $unit}]
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $share)}]]
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.256} -force_to_die_boundary
    set slot "$edge M7 [expr {round($x / 0.064)}]"
    if {[info exists ::pin_slots($slot)]} { error "pins: $name and $::pin_slots($slot) on one track" }
    set ::pin_slots($slot) $name
    lappend ::planned_runs [list $name $edge $x]
    incr index
  }
  puts [format "%d pins spread over %d tracks above the %s row, one in %.1f" $count [llength $tracks] $edge $share]
}
set ::planned_runs {}

# Op and response lanes on the south edge, lane 0 above the westmost slice
# and lane 3 above the eastmost, each lane's op data, controls and response
# in turn. The op format's reserved bits 67:58 carry no wire and stand in
# the channels between the slices.
proc lane_runs {lane} {
  set op [bits op${lane}_data 80]
  list {*}[lrange $op 0 57] op${lane}_valid op${lane}_ready {*}[lrange $op 68 79] \
    rsp${lane}_valid rsp${lane}_ready {*}[bits rsp${lane}_data 40]
}
set south_runs {}
foreach lane {0 1 2 3} { lappend south_runs {*}[lane_runs $lane] }
place_spread $south_runs south $slice_columns
set channel_centres {}
foreach west [lrange $slice_columns 0 end-1] east [lrange $slice_columns 1 end] {
  lappend channel_centres [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
foreach lanes {{0 1} {2 3}} centre [list [lindex $channel_centres 0] [lindex $channel_centres 2]] {
  set reserved {}
  foreach lane $lanes { lappend reserved {*}[lrange [bits op${lane}_data 80] 58 67] }
  place_row $reserved south M7 $centre 2
}

# The core clock stands alone in the middle of the south edge, in the
# channel between the two middle slices, where its trunk runs to the spine.
place_row clk south M7 [lindex $channel_centres 1] 1

# The resets, test controls and scan ports enter the spine from its west and
# east ends on M6, beside the bus on M4, so that none of their wires crosses
# a row of slices. Each slice's chains enter on the side of its column, the
# south row's below the spine's middle and the north row's above it; the
# top's clk chains take the spine's strips west to east, the first half from
# the west end, and each bus_clk chain enters beside its bus stage.
lassign $::env(SCAN_CHAINS) core_chains bus_chains
lassign [split [lindex [split $core_chains :] 1] -] core_first core_last
lassign [split [lindex [split $bus_chains :] 1] -] bus_first bus_last
set slice_chains [expr {$core_first / 8}]
proc chain_pins {chains} {
  set names {}
  foreach chain $chains { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
  return $names
}
set side_pins {west {} east {}}
foreach row {south north} {
  foreach spot $::env(SLICE_SPOTS) {
    lassign [split $spot :] slice column spot_row
    if {$spot_row ne $row} continue
    set side [expr {$column < 2 ? "west" : "east"}]
    set chains {}
    for {set index 0} {$index < $slice_chains} {incr index} { lappend chains [expr {$slice * $slice_chains + $index}] }
    dict set side_pins $side [concat [dict get $side_pins $side] [chain_pins $chains]]
  }
  if {$row eq "south"} {
    set top_chains {}
    for {set chain $core_first} {$chain <= $core_last} {incr chain} { lappend top_chains $chain }
    set half [expr {[llength $top_chains] / 2}]
    dict set side_pins west [concat [dict get $side_pins west] [chain_pins [lrange $top_chains 0 $half-1]] \
      [chain_pins $bus_first] rst_n scan_en test_mode]
    dict set side_pins east [concat [dict get $side_pins east] [chain_pins [lrange $top_chains $half end]] \
      [chain_pins $bus_last]]
  }
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
place_row [dict get $side_pins west] west M6 $spine_middle 8
place_row [dict get $side_pins east] east M6 $spine_middle 8

# L1 request and response on the north edge, spread over the north row like
# the lanes: the low halves of both data buses above the west half, the
# handshakes, tags and address in the middle, the high halves to the east.
set l1_controls [list l1_req_valid l1_req_ready l1_req_write {*}[bits l1_req_tag 6] \
  l1_rsp_valid l1_rsp_ready {*}[bits l1_rsp_tag 6] {*}[bits l1_req_addr 35]]
set north_runs [concat [lrange [bits l1_req_data 256] 0 127] [lrange [bits l1_rsp_data 256] 0 127] \
  $l1_controls [lrange [bits l1_req_data 256] 128 255] [lrange [bits l1_rsp_data 256] 128 255]]
place_spread $north_runs north $slice_columns

# Write the plan of the runs over the slices: each run's track and the
# distance to its nearest planned neighbour, which the routing obstructions
# and the crossing check read.
set plan [open $::env(CROSSING_PLAN) w]
puts $plan "# port row x_um spacing_um, written by the top's pin placement"
foreach edge {south north} {
  set runs [lsort -real -index 2 [lsearch -all -inline -index 1 $::planned_runs $edge]]
  set count [llength $runs]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $runs $index] name row x
    set spacing 1e9
    foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$other >= 0 && $other < $count} {
        set spacing [expr {min($spacing, abs($x - [lindex $runs $other 2]))}]
      }
    }
    puts $plan [format "%s %s %.3f %.3f" $name $row $x $spacing]
  }
}
close $plan
puts "pins: [llength $::planned_runs] planned runs written to $::env(CROSSING_PLAN)"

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
