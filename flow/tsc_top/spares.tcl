# Spare cell groups

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $unit}]
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1
lassign [list [expr {double([[$block getCoreArea] xMin]) / $unit}] [expr {double([[$block getCoreArea] xMax]) / $unit}]] core_x0 core_x1
set die_width [expr {double([[$block getDieArea] xMax]) / $unit}]
set reach $::env(SPARE_REACH)
set spread $::env(SPARE_SPREAD)

# the bus stage columns, as the floorplan fenced them
set bus_columns {}
foreach share {0.25 0.75} {
  set centre [expr {$share * $die_width}]
  lappend bus_columns [list [expr {$centre - $::env(BUS_COLUMN_WIDTH) / 2}] [expr {$centre + $::env(BUS_COLUMN_WIDTH) / 2}] \
    [expr {$spine_y0 + $::env(BUS_COLUMN_MARGIN)}] [expr {$spine_y1 - $::env(BUS_COLUMN_MARGIN)}]]
}

proc in_bus_column {x y} {
  foreach column $::bus_columns {
    lassign $column x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# kinds of a group: name, master, count
set kinds {}
foreach entry $::env(SPARE_KINDS) {
  lassign [split $entry :] kind cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell" }
  lappend kinds $kind $master $count
}
set tie_low [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_low_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_high [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set clock_nets [dict create c [[$block findBTerm $::env(CLOCK_PORT)] getNet] b [[$block findBTerm $::env(BUS_CLOCK_PORT)] getNet]]

# Make one group at a point: its cells in two rows from there, every input
# on the tie-low cell's net, the flops on their region's clock, outputs
# open. The legalizer then takes each cell to the nearest free sites.
set groups {}
proc make_group {region x y} {
  global block unit row_height kinds tie_low tie_low_pin tie_high clock_nets groups
  set name [format "spare_%s%02d" $region [dict size [dict filter $groups key spare_${region}*]]]
  set cells {}
  set low [odb::dbNet_create $block ${name}_low]
  set cell [odb::dbInst_create $block $tie_low ${name}_tielo]
  [$cell findITerm $tie_low_pin] connect $low
  lappend cells $cell
  lappend cells [odb::dbInst_create $block $tie_high ${name}_tiehi]
  foreach {kind master count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block $master ${name}_${kind}_$index]
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [dict get $clock_nets $region]
        } else {
          $iterm connect $low
        }
      }
      lappend cells $cell
    }
  }

  # two rows, centred on the point
  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }
  set x_start [expr {round(($x * $unit) - $width / 4)}]
  set row_y [expr {round(floor($y / $row_height) * $row_height * $unit)}]
  set offset 0
  foreach cell $cells {
    set row [expr {$offset >= $width / 2}]
    set place_x [expr {$x_start + $offset - ($row ? $width / 2 : 0)}]
    $cell setLocation $place_x [expr {$row_y + $row * round($row_height * $unit)}]
    $cell setPlacementStatus PLACED
    incr offset [[$cell getMaster] getWidth]
  }
  # keep a bus group in its column's fence, which the legalizer heeds
  if {$region eq "b"} {
    foreach fence [$block getRegions] {
      set box [lindex [$fence getBoundaries] 0]
      if {$x * $unit >= [$box xMin] && $x * $unit <= [$box xMax]} {
        foreach cell $cells { [lindex [$fence getGroups] 0] addInst $cell }
      }
    }
  }
  dict set groups $name $cells
  puts [format "spares: %s at %.1f %.1f, %d cells" $name $x $y [llength $cells]]
}

# Spread core groups in two rows, at a quarter and three quarters of the
# spine's height, with columns close enough that a cell midway between two
# of them is within reach, allowing for the group's own spread.
set height [expr {$spine_y1 - $spine_y0}]
set row_ys [list [expr {$spine_y0 + $height / 4}] [expr {$spine_y0 + 3 * $height / 4}]]
set width [expr {$core_x1 - $core_x0}]
set columns [expr {int(ceil($width / (2 * ($reach - $height / 4 - $spread))))}]
foreach y $row_ys {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $width / $columns}]
    foreach bus_column $bus_columns {
      lassign $bus_column x0 x1
      if {$x > $x0 - $spread && $x < $x1 + $spread} {
        set x [expr {$x < ($x0 + $x1) / 2 ? $x0 - $spread : $x1 + $spread}]
      }
    }
    make_group c $x $y
  }
}

# bus-clock groups in each bus column, at the same heights
foreach bus_column $bus_columns {
  lassign $bus_column x0 x1
  foreach y $row_ys { make_group b [expr {($x0 + $x1) / 2}] $y }
}

# Query the reach of every cell of the top's own logic in the spine, and
# give each one left out a group of its own.
proc centre {inst} {
  global unit
  set box [$inst getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
}

proc group_reach {x y cells} {
  set far 0.0
  foreach cell $cells {
    lassign [centre $cell] cell_x cell_y
    set far [expr {max($far, abs($x - $cell_x) + abs($y - $cell_y))}]
  }
  return $far
}

proc own_logic {} {
  global block spine_x0 spine_y0 spine_x1 spine_y1
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    lassign [centre $inst] x y
    if {$x < $spine_x0 || $x > $spine_x1 || $y < $spine_y0 || $y > $spine_y1} continue
    lappend found $inst $x $y
  }
  return $found
}

# Return the cells that no whole group of their region reaches, and the
# worst reach of the rest. Groups far off are passed over unmeasured.
proc unreached {} {
  global groups reach
  set missed {}
  set worst 0.0
  foreach {inst x y} [own_logic] {
    set region [expr {[in_bus_column $x $y] ? "b" : "c"}]
    set best 1e9
    dict for {name cells} $groups {
      if {[string index $name 6] ne $region} continue
      lassign [centre [lindex $cells 0]] gx gy
      if {abs($x - $gx) + abs($y - $gy) > $reach + 20} continue
      set best [expr {min($best, [group_reach $x $y $cells])}]
    }
    if {$best > $reach} { lappend missed $inst $x $y $region }
    if {$best < 1e9} { set worst [expr {max($worst, $best)}] }
  }
  return [list $missed $worst]
}

detailed_placement
lassign [unreached] missed worst
while {[llength $missed]} {
  lassign $missed inst x y region
  puts [format "spares: %s at %.1f %.1f is out of reach, a group of its own" [$inst getName] $x $y]
  make_group $region $x $y
  detailed_placement
  lassign [unreached] missed worst
}
check_placement -verbose

# Hold the gates and ties against repair and sizing. The flops stay free
# until their tree is built, because the tree builder stops on a
# dont_touch sink.
set count 0
dict for {name cells} $groups {
  foreach cell $cells {
    incr count
    if {![[$cell getMaster] isSequential]} { $cell setDoNotTouch 1 }
  }
  [$block findNet ${name}_low] setDoNotTouch 1
}
global_connect
puts [format "spares: %d groups, %d cells, every cell of the spine within %.1f um of a whole group" [dict size $groups] $count $worst]

write_db $::env(RESULTS_DIR)/3_spares.odb
