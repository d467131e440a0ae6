# Placeholder abstract of the slice

# Write a LEF with the planned slice outline, its ports on the north edge and
# its M6 supply straps, for floorplanning the top before a placed slice
# exists. It has no timing view. A module with the same ports stands in for
# the slice RTL in the top's synthesis until that RTL exists.
# Usage: tclsh slice_abstract.tcl WIDTH HEIGHT OUT.lef OUT.sv

lassign $argv width height out_file ports_file

# ports in the slice's pin groups, west to east
set groups {
  {refill_valid input 1 refill_data input 256}
  {ack_valid input 1}
  {spill_valid output 1 spill_ready input 1 spill_write output 1 spill_ray_id output 9
   spill_group output 8 spill_data output 256}
  {clk input 1 rst_n input 1 scan_en input 1 test_mode input 1 scan_in input 8 scan_out output 8}
  {cfg_enable input 1 cfg_widths input 15 all_idle output 1 quiet output 1}
  {rsp_valid output 1 rsp_ready input 1 rsp_lane output 2 rsp_data output 40}
  {req_valid input 1 req_ready output 1 req_opcode input 3 req_ray_id input 9
   req_local_ray input 6 req_invalid input 1 req_lane input 2 req_offset_a input 29
   req_offset_b input 29}
}

# Expand the buses into bits, and mark the end of each group.
set bits {}
set ports {}
foreach group $groups {
  foreach {name direction count} $group {
    lappend ports $name $direction $count
    if {$count == 1} {
      lappend bits $name $direction
    } else {
      for {set bit 0} {$bit < $count} {incr bit} { lappend bits "$name\[$bit\]" $direction }
    }
  }
  lappend bits {} gap
}
set pin_count [expr {[llength [lsearch -all -exact $bits input]] + [llength [lsearch -all -exact $bits output]]}]

# Pins go in pairs 0.144 um apart, M5 then M3, one empty pair between
# groups, and the row of pairs is centred on the edge.
set pitch 0.144
set pairs [expr {($pin_count + 1) / 2 + [llength $groups] - 1}]
set start [expr {ceil(($width - $pairs * $pitch) / 2 / $pitch) * $pitch}]
set pin_depth 0.384

set lef [open $out_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO tsc_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN tsc_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

set pair 0
set layer M5
foreach {name direction} $bits {
  if {$direction eq "gap"} {
    if {$layer eq "M3"} { incr pair }
    set layer M5
    incr pair
    continue
  }
  set base [expr {$start + $pair * $pitch}]
  if {$layer eq "M5"} {
    set x [expr {$base + 0.012}]
    set half 0.012
  } else {
    set x [expr {$base + 0.081}]
    set half 0.009
  }
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT"
  puts $lef [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" $layer [expr {$x - $half}] [expr {$height - $pin_depth}] [expr {$x + $half}] $height]
  puts $lef "    END\n  END $name"
  if {$layer eq "M3"} {
    incr pair
    set layer M5
  } else {
    set layer M3
  }
}

# M6 supply straps across the slice, as its own grid would leave them
set strap_width 0.288
set strap_pitch 5.4
foreach {net use offset} {VDD POWER 1.35 VSS GROUND 4.05} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + $strap_width < $height - 1.0} {set y [expr {$y + $strap_pitch}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap_width}]]
  }
  puts $lef "    END\n  END $net"
}

# Obstruct every layer that the slice routes on.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef "  END\nEND tsc_slice\n\nEND LIBRARY"
close $lef
# write the port module
set module [open $ports_file w]
puts $module "// Slice ports\nmodule tsc_slice ("
set lines {}
foreach {name direction count} $ports {
  set range [expr {$count == 1 ? "" : "\[[expr {$count - 1}]:0\] "}]
  lappend lines "  $direction logic $range$name"
}
puts $module "[join $lines ",\n"]\n);\nendmodule"
close $module

puts "wrote $out_file: $pin_count signal pins, [format %.3f $width] x [format %.3f $height] um"
