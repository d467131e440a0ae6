# Bus stage placement

# Keep the first bus stage about a quarter of the die width from the west
# edge and the second a quarter from the east, so that the three wire
# segments of the bus follow their budgets (712, 1212 and 712 ps).
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $unit}]
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1

# Find the stages by their connection to the bus ports, walking through at
# most a few gates (the synchronous clear) to the registers.
proc bus_registers {port_pattern direction} {
  set found {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $port_pattern [$bterm getName]]} { lappend nets [$bterm getNet] }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}
set first [bus_registers {bus_in*} forward]
set second [bus_registers {bus_out*} backward]

# Find the gate in front of each register, the synchronous clear. Left
# outside the fences, the gates of both stages stood at the west fence's
# edge, those of the second stage 265 um from their registers, and with
# the first stage's registers they took the tracks on which the west half's
# wires cross the column.
proc clear_gates {registers} {
  set gates {}
  foreach register $registers {
    set net [[$register findITerm D] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { lappend gates [$iterm getInst] }
    }
  }
  return $gates
}

# fence each stage, its registers and their gates, in a column of the spine
set column_width $::env(BUS_COLUMN_WIDTH)
set margin $::env(BUS_COLUMN_MARGIN)
foreach {name registers centre} [list bus_stage1 $first [expr {$die_width / 4}] bus_stage2 $second [expr {3 * $die_width / 4}]] {
  if {[llength $registers] != 288} { error "$name has [llength $registers] registers, expected 288" }
  set gates [clear_gates $registers]
  if {[llength $gates] != 288} { error "$name has [llength $gates] gates in front of its registers, expected 288" }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($centre - $column_width / 2) * $unit)}] [expr {round(($spine_y0 + $margin) * $unit)}] \
    [expr {round(($centre + $column_width / 2) * $unit)}] [expr {round(($spine_y1 - $margin) * $unit)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [concat $registers $gates] { $group addInst $inst }
  puts [format "%s: %d registers and their gates in a %.1f um column at x = %.1f um" $name [llength $registers] $column_width $centre]
}
