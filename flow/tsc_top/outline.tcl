# Top outline from the slice outline

# Derive the die, core and slice origins from the slice's LEF, and write them
# as make variables. Usage: tclsh outline.tcl SLICE.lef OUT.mk

lassign $argv lef_file out_file

# read the slice size
set lef [open $lef_file]
set size {}
set inside 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+tsc_slice\s*$} $line]} { set inside 1 }
  if {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    set size [list $width $height]
    break
  }
}
close $lef
if {$size eq ""} { error "no SIZE for tsc_slice in $lef_file" }
lassign $size slice_width slice_height
puts "slice outline: $slice_width x $slice_height um"

# grids
set site 0.054
set row 0.27
# Slice x origins sit on a multiple of both vertical pin pitches (M3 0.036,
# M5 0.048) and the site, so the slice's pins land on the top's tracks.
set x_grid 0.432
set core_margin 0.54

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_near {value grid} { expr {round($value / $grid) * $grid} }
proc um {value} { format %.3f $value }

# Channels: the west and east edges and the gaps between slices carry no
# cells, and every micron added to them lengthens the die and so, at 2:1,
# deepens the spine by half as much. The north and south channels hold the
# port buffers and take the rest of the height from the spine.
set side_channel [expr {$::env(SIDE_CHANNEL)}]
set slice_gap [expr {$::env(SLICE_GAP)}]
set edge_channel 6.0
set channel_limit 12.0

# columns of four slices, two rows
set west [snap_near $side_channel $x_grid]
set column_pitch [snap_near [expr {$slice_width + $slice_gap}] $x_grid]
set row_width [expr {3 * $column_pitch + $slice_width}]

# Make the die exactly 2:1, with both sides on the row grid.
set die_width [snap_near [expr {$west + $row_width + $side_channel}] [expr {2 * $row}]]
set die_height [expr {$die_width / 2}]

# south row in R0, north row mirrored about x
set south_y [snap_up $edge_channel $row]
set north_y [snap_down [expr {$die_height - $edge_channel - $slice_height}] $row]
set spine [expr {$north_y - $south_y - $slice_height}]

# check channels
set east [expr {$die_width - $west - $row_width}]
set north [expr {$die_height - $north_y - $slice_height}]
set gap [expr {$column_pitch - $slice_width}]
foreach {name value} [list west $west east $east south $south_y north $north between $gap] {
  puts "channel $name: [um $value] um"
  if {$value > $channel_limit} { error "channel $name is [um $value] um, over $channel_limit" }
}
puts "die: [um $die_width] x [um $die_height] um, spine [um $spine] um"

# write the make variables
set places {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west + $column * $column_pitch}]
  lappend places [um $x] [um $south_y] R0 [um $x] [um $north_y] MX
}
set out [open $out_file w]
puts $out "export DIE_AREA = 0 0 [um $die_width] [um $die_height]"
puts $out "export CORE_AREA = [um $core_margin] [um $core_margin] [um [expr {$die_width - $core_margin}]] [um [expr {$die_height - $core_margin}]]"
puts $out "export SLICE_PLACES = $places"
puts $out "export SPINE_AREA = 0 [um [expr {$south_y + $slice_height}]] [um $die_width] [um $north_y]"
close $out
puts "wrote $out_file"
