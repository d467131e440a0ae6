# Port constraints and pin places of a level

foreach library $::env(PORTS_LIBS) {
  read_liberty $library
}
read_db $::env(PORTS_ODB)

# write one mode's constraints as the timer holds them, port by port
read_sdc $::env(PORTS_SDC)
write_sdc $::env(PORTS_SDC_OUT)
puts "ports: wrote $::env(PORTS_SDC_OUT)"

# write each port's direction, edge and layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table [open $::env(PORTS_PLACES_OUT) w]
puts $table "# port, direction, edge, layers, x y um"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  puts $table [format "%s\t%s\t%s\t%s\t%.3f %.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
    $edge [join [lsort -unique $layers] ,] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
close $table
puts "ports: wrote $::env(PORTS_PLACES_OUT)"
