# Top floorplan hook

# swap in the scan flops
source [file dirname [info script]]/../common/scan_swap.tcl

# fence the bus stages
source [file dirname [info script]]/bus_stages.tcl

# Keep the cells out of the bands along both edges of the spine during
# global placement, where the slices' pins and the port wires over the
# slices turn into the spine's horizontal wiring, so that those wires find
# tracks. The turns take about 4 um. At 30% density the bands took the
# repeaters of the long wires that run along the edges, on the same tracks.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign $::env(SPINE_AREA) spine_x0 spine_y0 spine_x1 spine_y1
set edge_band 5.4
foreach {y0 y1} [list $spine_y0 [expr {$spine_y0 + $edge_band}] [expr {$spine_y1 - $edge_band}] $spine_y1] {
  set blockage [odb::dbBlockage_create $block [expr {round($spine_x0 * $unit)}] [expr {round($y0 * $unit)}] \
    [expr {round($spine_x1 * $unit)}] [expr {round($y1 * $unit)}]]
  $blockage setMaxDensity 0
  $blockage setSoft
}
