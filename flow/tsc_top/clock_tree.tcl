# Top clock trunk and H-tree

namespace eval clock_trunk {
  variable block [ord::get_db_block]
  variable micron [$block getDbUnitsPerMicron]
  variable db [ord::get_db]
}
set block $clock_trunk::block
set micron $clock_trunk::micron
set db $clock_trunk::db

# Read the SLVT cells into the database, which the floorplan made with LVT
# alone, so that timing repair can swap late cells to them. Their Liberty
# cells were barred for want of a master when the database was read, so
# free them and bar the flow's list again.
foreach lef $::env(EXTRA_CELL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
unset_dont_use [get_lib_cells $::env(EXTRA_CELL_PATTERN)]
set_dont_use $::env(DONT_USE_CELLS)

# Drop the bus stage fences, whose registers are placed by now. OpenROAD's
# legality check, which sign-off runs, stops on these regions with an index
# error, and passes on the same placement without them.
foreach region [$block getRegions] {
  puts "clock: fence [$region getName] dropped"
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

# estimate and route the trunks on M6 and M7
set_wire_rc -clock -layer M6
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

namespace eval clock_trunk {
  variable master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
  variable site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  variable row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  variable core [$block getCoreArea]
  lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1
  variable spine_centre [expr {($spine_y0 + $spine_y1) / 2}]

  # Make a trunk buffer at a point, fed from a net, and return its output
  # net. Nets and cells get names apart, because a parasitics reader takes a
  # node of a net that is named like a cell for a pin of that cell.
  proc buffer {name x y input} {
    variable block
    variable master
    variable micron
    variable site_width
    variable row_height
    variable core
    set inst [odb::dbInst_create $block $master "clock_trunk_$name"]
    set output [odb::dbNet_create $block "clock_net_$name"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set x [expr {round($x * $micron / $site_width) * $site_width - [$master getWidth] / 2}]
    set y [expr {round($y * $micron / $row_height) * $row_height}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
  }


  # Run a branch from one point to another, with a buffer at its start and
  # repeaters at even steps, none further apart than the span, and return
  # the net at its end.
  proc branch {name x0 y0 x1 y1 input {span ""}} {
    if {$span eq ""} { set span $::env(CLOCK_TRUNK_SPAN) }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $span)))}]
    set net [buffer ${name}_0 $x0 $y0 $input]
    for {set step 1} {$step < $steps} {incr step} {
      set share [expr {double($step) / $steps}]
      set net [buffer ${name}_$step [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
    }
    return $net
  }

  proc centre {box} {
    variable micron
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
  }

  # Split the columns in halves down to single columns, each branch starting
  # with a buffer of its own at the branching point, and return each
  # column's net.
  proc h_tree {name columns x input} {
    variable spine_centre
    if {[llength $columns] == 1} {
      return [list [list [lindex $columns 0] $input]]
    }
    set half [expr {[llength $columns] / 2}]
    set ends {}
    foreach side {west east} part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
      set target [expr {([lindex $part 0] + [lindex $part end]) / 2}]
      set net [branch ${name}_$side $x $spine_centre $target $spine_centre $input]
      lappend ends {*}[h_tree ${name}_$side $part $target $net]
    }
    return $ends
  }
}

# take every sink off the clock port's net
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set slice_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
foreach iterm [concat $slice_pins $top_sinks] { $iterm disconnect }
puts "clock: [llength $slice_pins] slice clock pins and [llength $top_sinks] sinks of the top"

# the spine and the columns of slice clock pins
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1
set spine_centre $clock_trunk::spine_centre
set column_pins {}
foreach iterm $slice_pins {
  lassign [clock_trunk::centre [$iterm getBBox]] x y
  dict lappend column_pins [format %.2f $x] $iterm
}
set columns [lsort -real [dict keys $column_pins]]
if {[llength $columns] & ([llength $columns] - 1)} {
  error "clock: [llength $columns] columns of slice pins, not a power of two"
}

# From the port at the south edge, go up to the spine's south edge, then to
# the H-tree's centre, midway between the outer columns. The first branch
# gets no repeater, because the channel between the slices has no rows.
lassign [clock_trunk::centre [[$block findBTerm $::env(CLOCK_PORT)] getBBox]] port_x port_y
set edge_offset 1.5
set net [clock_trunk::branch root $port_x [expr {$port_y + $edge_offset}] $port_x [expr {$spine_y0 + $edge_offset}] \
  $clock_net 1e9]
# Keep that branch's neighbours three tracks away on M7. Its far end read
# 40 to 50 ps at sign-off as the wires of the control pins beside it
# changed.
create_ndr -name clock_root_rule -spacing {M7 *3}
assign_ndr -ndr clock_root_rule -net [$net getName]
set tree_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set centre_net [clock_trunk::branch entry $port_x [expr {$spine_y0 + $edge_offset}] $tree_x $spine_centre $net]

set column_ends [clock_trunk::h_tree spine $columns $tree_x $centre_net]

# At each column, run a leg to the spine's south and north edges, and clock
# each slice from a buffer beside its pin.
foreach end $column_ends {
  lassign $end x net
  set index [lsearch -exact -real $columns $x]
  set column_net [clock_trunk::buffer column_$index $x $spine_centre $net]
  foreach iterm [dict get $column_pins $x] {
    lassign [clock_trunk::centre [$iterm getBBox]] pin_x pin_y
    set side [expr {$pin_y < $spine_centre ? "south" : "north"}]
    set leg_y [expr {$side eq "south" ? $spine_y0 + $edge_offset : $spine_y1 - $edge_offset}]
    set leg_net [clock_trunk::buffer leg_${index}_$side $pin_x $leg_y $column_net]
    $iterm connect $leg_net
    puts "clock: [[$iterm getInst] getName] on [$leg_net getName]"
  }
}

# Feed the top's own registers from the centre through one buffer, whose net
# the tree builder takes from here. The clock gates stand together at the
# reorder queue and get a buffer of their own, so that their branches, which
# the tree builder builds apart, can be balanced by hand. The balance after
# the tree delays both branches to the slices' register arrival.
set register_sinks {}
set gate_sinks {}
foreach iterm $top_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}
# Move each clock gate to the centre of the registers that it gates. Placed
# by its enable logic, each of the reorder queue's gates stood some 54 um
# west of its registers' centre, and the tree builder, which starts at the
# gate, ran each tree east to that centre and back, with up to two more
# levels: the eight trees' insertion delays came out up to 90 ps apart.
# A gate that placement already fixed at its registers' centre stays.
foreach iterm $gate_sinks {
  set gate [$iterm getInst]
  if {[$gate getPlacementStatus] eq "FIRM"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [clock_trunk::centre [$load getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set site_width $clock_trunk::site_width
  set row_height $clock_trunk::row_height
  $gate setLocation [expr {round($x * $micron / $site_width) * $site_width}] [expr {round($y * $micron / $row_height) * $row_height}]
  puts [format "clock: %s moved to its %d registers' centre, %.1f %.1f" [$gate getName] $count $x $y]
}
set top_net [clock_trunk::buffer top [expr {$tree_x + 1}] [expr {$spine_centre + 1}] $centre_net]
foreach iterm $register_sinks { $iterm connect $top_net }
set tree_nets [list [$top_net getName]]
set gates_tree_net ""
if {[llength $gate_sinks]} {
  set gate_x 0.0
  set gate_y 0.0
  foreach iterm $gate_sinks {
    lassign [clock_trunk::centre [$iterm getBBox]] x y
    set gate_x [expr {$gate_x + $x / [llength $gate_sinks]}]
    set gate_y [expr {$gate_y + $y / [llength $gate_sinks]}]
  }
  set gate_net [clock_trunk::branch gates $tree_x $spine_centre $gate_x $gate_y $centre_net]
  set gate_net [clock_trunk::buffer gates_end $gate_x $gate_y $gate_net]
  foreach iterm $gate_sinks {
    $iterm connect $gate_net
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
  # The gates stand at their registers' centres along the spine, so the
  # tree builder takes the gates' own net too.
  lappend tree_nets [$gate_net getName]
  set gates_tree_net [$gate_net getName]
  puts [format "clock: %d clock gates around %.1f %.1f on %s" [llength $gate_sinks] $gate_x $gate_y [$gate_net getName]]
}

# build the bus clock's tree from its port
lappend tree_nets [[[$block findBTerm $::env(BUS_CLOCK_PORT)] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "clock: trees on [llength $tree_nets] nets"

# keep the trunk as built, and legalize its buffers
set trunk_cells {}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} { lappend trunk_cells [$inst getName] }
}
foreach net [$block getNets] {
  if {[string match clock_net_* [$net getName]] && [$net getName] ni [list [$top_net getName] $gates_tree_net]} {
    lappend trunk_nets [$net getName]
  }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
detailed_placement
puts "clock: [llength $trunk_cells] trunk buffers placed"
