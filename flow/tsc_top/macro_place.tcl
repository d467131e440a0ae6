# Slice placement

# Each slice goes to a column of the south row (R0, pins north) or the north
# row (MX, pins south), as SLICE_SPOTS names it, so that every slice faces
# the spine.
# read the origins that the outline derived
set origins {}
foreach {x y orient} $::env(SLICE_PLACES) { lappend origins [list $x $y $orient] }

# find the slices by master
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tsc_slice"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} { error "slice [$inst getName] has no index" }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} { error "found [dict size $slices] slices, expected 8" }

# place and fix them
foreach spot $::env(SLICE_SPOTS) {
  lassign [split $spot :] index column row
  set inst [dict get $slices $index]
  lassign [lindex $origins [expr {2 * $column + ($row eq "north")}]] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "slice %d %s: %s at %.3f %.3f" $index [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]]
}

