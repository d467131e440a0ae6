# Top global placement hook

# Put a cell on free sites with one of its pins over a point and fix it
# there: in the row of the point, or the next rows up (direction 1) or down
# (-1), within three sites of the point. Sites held by fixed cells, and
# cells already put here, count as taken.
set block [ord::get_db_block]
set ::place_rows {}
foreach row [$block getRows] {
  dict lappend ::place_rows [lindex [$row getOrigin] 1] [list [lindex [$row getOrigin] 0] \
    [expr {[lindex [$row getOrigin] 0] + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient] [$row getSpacing]]
}
set ::place_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::place_taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc place_fixed {inst pin x y direction} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set pin_box [[[$inst getMaster] findMTerm $pin] getBBox]
  set height [[$inst getMaster] getHeight]
  set row_ys [lsort -integer [dict keys $::place_rows]]
  if {$direction < 0} { set row_ys [lreverse $row_ys] }
  set target [expr {round($y * $unit)}]
  set centre [expr {round($x * $unit) - ([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach row_y $row_ys {
    if {($direction > 0 && $row_y + $height < $target) || ($direction < 0 && $row_y > $target)} continue
    set taken [expr {[dict exists $::place_taken $row_y] ? [dict get $::place_taken $row_y] : {}}]
    foreach segment [dict get $::place_rows $row_y] {
      lassign $segment row_x0 row_x1 orient site
      for {set step 0} {$step <= 3} {incr step} {
        foreach sign {1 -1} {
          set left [expr {$row_x0 + round(double($centre - $row_x0) / $site + $sign * $step) * $site}]
          set right [expr {$left + $width}]
          if {$left < $row_x0 || $right > $row_x1} continue
          set free 1
          foreach span $taken {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
          }
          if {!$free} continue
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          dict lappend ::place_taken $row_y [list $left $right]
          return
        }
      }
    }
  }
  error "global_place: no free sites for [$inst getName] near $x $y"
}

# Run each op, response and L1 port's wire over its row of slices straight
# from a driver under its pin to a buffer at the spine's edge, on the track
# that the pin placement planned for it. Left to placement and repair, the
# drivers of these wires gathered at the middle of the south channel and
# ran their wires on neighbouring M7 tracks, where the coupling to both
# neighbours took the far end's edge to 76 ps at sign-off. The driver, the
# landing buffer and the wire between them are kept from later repair,
# which would move or buffer them again. The driver of the wire is a
# BUFx12f, the port's own buffer for an input and the landing buffer for an
# output, and its load a BUFx4.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $unit}]
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1
set driver_cell BUFx12f_ASAP7_75t_L
set landing_cell BUFx4_ASAP7_75t_L
set edge_offset 1.0
set landed 0
set fixed_places {}
set kept_cells {}
set kept_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(op|rsp|l1_)} $name]} continue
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
  set inward [expr {$pin_y < $spine_y0 ? 1 : -1}]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  lappend fixed_places $buffer_name [expr {$input ? "Y" : "A"}] $pin_x $driver_y $inward
  lappend fixed_places [$landing getName] [expr {$input ? "A" : "Y"}] $pin_x $landing_y $inward
  lappend kept_nets [$run getName]
  incr landed
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]

# Keep the reset pins' own buffers. The clock tree stage's setup repair took
# out the buffer of bus_rst_n, whose synchronizer stands beside the pin, and
# left the port driving the flop directly.
foreach port {rst_n bus_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
  }
}

# Fix the buffers on legal sites: the port buffers from the die's edge
# inward, the landing buffers from the spine's edge inward. The edge
# channels' blockages stay, so that no other cell is placed there.
foreach {name pin x y direction} $fixed_places {
  place_fixed [$block findInst $name] $pin $x $y $direction
}
puts "global_place: [expr {[llength $fixed_places] / 5}] port and landing buffers fixed, each with its wire's pin over its track"

# set the heights of the long buses' cells
source [file dirname [info script]]/spine_heights.tcl

# Split each clock gate's registers into bands along the spine, give each
# band a copy of the gate, and fix each gate at the centre of its band, from
# the first placement, so that the second placement spreads the logic
# around them. Each of the reorder queue's eight gates clocks 256 registers
# spread over some 320 um of the spine: from one gate each, the eight trees
# ran side by side along the spine from their gates, which stood together
# at the registers' common centre, and the global route ended over the
# adjusted capacity beside the gates and under the trees' branches.
set band_width $::env(CLOCK_GATE_BAND)
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates_fixed 0
set gate_copies 0
set gate_index -1
foreach inst $gates {
  incr gate_index
  set loads {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
  }
  if {![llength $loads]} continue
  set loads [lsort -real -index 1 $loads]

  # Bin the registers by their place along the spine, in windows of the
  # band's width, and give each window that holds registers a gate of its
  # own. The windows' origin moves by an eighth of a band from one gate to
  # the next: the reorder queue's entries interleave their registers, so
  # with the same windows the eight gates of a window stood at one point,
  # and their trees crowded the same gcells. Bands of equal counts instead
  # spanned the gap between the queue's two groups of registers, and their
  # trees came out up to 150 ps late.
  set shift [expr {$gate_index % 8 * $band_width / 8.0}]
  set origin [expr {[lindex $loads 0 1] - $shift}]
  set windows {}
  foreach load $loads {
    dict lappend windows [expr {int(([lindex $load 1] - $origin) / $band_width)}] $load
  }

  set band -1
  foreach window [lsort -integer [dict keys $windows]] {
    incr band
    set members [dict get $windows $window]
    set gate $inst
    if {$band > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] "clock_gate_copy_${gate_copies}"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "clock_gate_copy_net_${gate_copies}"]
      $net setSigType [[[$inst findITerm GCLK] getNet] getSigType]
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        set load [lindex $member 0]
        $load disconnect
        $load connect $net
      }
      puts [format "global_place: %s copied as %s for %d registers" [$inst getName] [$gate getName] [llength $members]]
      incr gate_copies
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    # clear of fixed cells and of the M3 supply straps, which block its pins
    $gate setLocation [expr {round($sum_x / [llength $members] * $unit)}] [lindex [$inst getLocation] 1]
    place_at_height $gate [expr {$sum_y / [llength $members]}]
    incr gates_fixed
  }
}
puts "global_place: $gates_fixed clock gates fixed at their registers' centres, $gate_copies of them copies"

# Place the cells again around the fixed buffers. In the first placement the
# logic beside each port was drawn toward the port's pin, across the row of
# slices, and legalization put it into the edge channel, from where its wires
# crossed the row again.
global_placement -skip_initial_place {*}$::global_placement_args \
  -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]

# Drop the soft blockages (the density bands of the spine's edges and the
# slices' halos) once the cells are placed. They only steer global
# placement, and a DEF reader refuses a placement blockage that is soft as
# well as partial or tied to a component.
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr soft_blockages
  }
}
puts "global_place: removed $soft_blockages soft blockages"

puts "global_place: $landed port wires run straight over the slices"

# Lift the blockages of the edge channels, which the legality check refuses
# over the fixed port buffers and taps. Every other cell now stands in the
# spine, and later stages place new cells beside the cells they serve.
set channel_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] <= round($spine_y0 * $unit) || [$box yMin] >= round($spine_y1 * $unit)} {
    odb::dbBlockage_destroy $blockage
    incr channel_blockages
  }
}
if {$channel_blockages != 2} { error "global_place: found $channel_blockages edge channel blockages, not 2" }
