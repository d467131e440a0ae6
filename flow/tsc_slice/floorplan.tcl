# Slice floorplan hook

# report the outline
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]

# swap in the scan flops
source [file dirname [info script]]/../common/scan_swap.tcl
