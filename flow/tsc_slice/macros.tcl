# Slice macro placement

# Banks stand along the south edge and the two short edges, each with its pin
# edge (west in R0) turned towards the datapath in the middle. The context
# macro stands on the east edge above the east bank, under the request pins
# and their input registers, with its pins towards the middle too. Placed in
# the middle it blocked M2 to M4 over 28 um and overflowed M6 above it.
# Macros either share their keep-outs or leave at least 14 um of row between
# them, because shorter row pieces get no taps.

# read the core
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]

# Return the macros of one master, by name.
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}

# Round a position to the site or row grid.
proc snap {value step} { expr {round($value / $step) * $step} }

# Raise a height to the M4 track pitch. The macros' pins are M4 bars on a
# 0.048 um grid from their origin, so the router reaches them only with the
# origin on that grid too, which the row grid alone does not give.
proc on_track {value} { expr {ceil($value / 0.048 - 1e-6) * 0.048} }

# find the macros
set banks [macros_of $block fakeram7_128x64]
set contexts [macros_of $block fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $contexts] != 1} {
  utl::error FLW 131 "macros: expected 4 banks and 1 context macro, found [llength $banks] and [llength $contexts]"
}

# sizes and keep-outs
set bank_width 16.72
set bank_height 21.6
set context_width 8.36
set keep_out [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

# The west bank stands at mid height, the south-west bank 20 um in from the
# west edge. The east bank stands lower, so that the context macro fits above
# it, and the south-east bank shares its keep-out.
set west_x [snap $core_left 0.054]
set west_y [on_track [expr {$core_bottom + 26.0}]]
set south_west_x [snap [expr {$core_left + 20.0}] 0.054]
set east_x [snap [expr {$core_right - $bank_width}] 0.054]
set east_y [on_track [expr {$core_bottom + 18.0}]]
set south_east_x [snap [expr {$east_x - $keep_out - $bank_width}] 0.054]
set bank_places [list \
  [list $west_x $west_y MY] \
  [list $south_west_x [on_track $core_bottom] MY] \
  [list $south_east_x [on_track $core_bottom] R0] \
  [list $east_x $east_y R0]]
foreach bank $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
}

# context macro on the east edge, sharing the east bank's keep-out
set context_x [snap [expr {$core_right - $context_width}] 0.054]
set context_y [on_track [expr {$east_y + $bank_height + $keep_out}]]
place_macro -macro_name [lindex $contexts 0] -location [list $context_x $context_y] -orientation R0 -exact

foreach name [concat $banks $contexts] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s at %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
