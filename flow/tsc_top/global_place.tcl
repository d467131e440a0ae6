# Top global placement hook

# Drop the soft blockages (the density bands of the spine's edges and the
# slices' halos) once the cells are placed. They only steer global
# placement, and a DEF reader refuses a placement blockage that is soft as
# well as partial or tied to a component.
set soft_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr soft_blockages
  }
}
puts "global_place: removed $soft_blockages soft blockages"

# Run each op and response port's wire over the south row straight from a
# driver under its pin to a buffer at the spine's edge, above the pin. Left
# to placement and repair, the drivers of these wires gathered at the middle
# of the south channel and ran their wires on neighbouring M7 tracks, where
# the coupling to both neighbours took the far end's edge to 76 ps at
# sign-off. Straight above their pins they lie four to six tracks apart. The
# driver, the landing buffer and the wire between them are kept from later
# repair, which would move or buffer them again. The driver of the wire is
# a BUFx12f, the port's own buffer for an input and the landing buffer for
# an output, and its load a BUFx4. The L1 ports on the north edge are left
# to the router: held straight, their 560 runs left 143 M7 edges over
# capacity and 99 nets over 59.5 ps at the routed repair, against 27.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $unit}]
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1
set driver_cell BUFx12f_ASAP7_75t_L
set landing_cell BUFx4_ASAP7_75t_L
set edge_offset 1.0
set landed 0
set kept_cells {}
set kept_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(op|rsp)} $name]} continue
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  if {$pin_y < $spine_y0} {
    set driver_y $edge_offset
    set landing_y [expr {$spine_y0 + $edge_offset}]
  } else {
    set driver_y [expr {$die_height - $edge_offset}]
    set landing_y [expr {$spine_y1 - $edge_offset}]
  }

  # find the port's own buffer
  set port_buffer "NULL"
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq "NULL" || [llength [$net getITerms]] != 1} {
    puts "global_place: $name has no port buffer of its own, left as placed"
    continue
  }
  set buffer_name [$port_buffer getName]
  $port_buffer setLocation [expr {round($pin_x * $unit)}] [expr {round($driver_y * $unit)}]

  # put the landing buffer in the spine, on the spine's side of the wire
  regsub -all {[][]} $name _ stem
  if {[$bterm getIoType] eq "INPUT"} {
    replace_cell [get_cells $buffer_name] $driver_cell
    set output [[$port_buffer findITerm Y] getNet]
    insert_buffer -buffer_cell $landing_cell -net [get_nets [$output getName]] \
      -location [list $pin_x $landing_y] -buffer_name landing_$stem -net_name landing_$stem
    set run [[$port_buffer findITerm Y] getNet]
  } else {
    replace_cell [get_cells $buffer_name] $landing_cell
    insert_buffer -buffer_cell $driver_cell -load_pins [get_pins $buffer_name/A] \
      -location [list $pin_x $landing_y] -buffer_name landing_$stem -net_name landing_$stem
    set run [[$port_buffer findITerm A] getNet]
  }
  set landing "NULL"
  foreach iterm [$run getITerms] {
    if {[$iterm getInst] ne $port_buffer} { set landing [$iterm getInst] }
  }
  if {$landing eq "NULL" || [llength [$run getITerms]] != 2} {
    error "global_place: the wire of $name does not join its port buffer to one landing buffer"
  }
  lappend kept_cells $buffer_name [$landing getName]
  lappend kept_nets [$run getName]
  incr landed
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]

puts "global_place: $landed port wires run straight over the slices"
