# Slice pin placement

# Every pin lies on the north edge, in interface groups from west to east.
# The two 256-bit buses, which reach all four banks, take the west half.
# The request pins take the east end, over the context macro and the input
# registers, with the responses beside them. The clock and test pins sit
# near the middle.
set pin_groups {
  {refill_valid refill_data[*]}
  {ack_valid}
  {spill_valid spill_ready spill_write spill_ray_id[*] spill_group[*] spill_data[*]}
  {clk rst_n scan_en test_mode scan_in[*] scan_out[*]}
  {cfg_enable cfg_widths[*] all_idle quiet}
  {rsp_valid rsp_ready rsp_lane[*] rsp_data[*]}
  {req_valid req_ready req_opcode[*] req_ray_id[*] req_local_ray[*] req_invalid req_lane[*] req_offset_a[*] req_offset_b[*]}
}

# Pins go in pairs, one on M5 and one on M3, on a common grid of 0.144 um
# where both layers have a track (M3 pitch 0.036 from 0.009, M5 pitch 0.048
# from 0.012). Groups are parted by one empty pair.
set slot 0.144
set m5_offset 0.012
set m3_offset 0.081

# collect the ports of each group, bits in order
set ordered {}
set placed {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lappend ordered [lsort -dictionary -unique $names]
  lappend placed {*}$names
}
set all_ports [lmap port [get_ports *] { get_full_name $port }]
foreach name $all_ports {
  if {[lsearch -exact $placed $name] < 0} {
    utl::error FLW 121 "pins: port $name is in no pin group"
  }
}

# spread the pairs evenly along the edge, clear of the corners
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set die_left [expr {double([$die xMin]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]
set corner 3.0
set pairs [expr {([llength $all_ports] + 1) / 2 + [llength $pin_groups] - 1}]
set steps [expr {int(($die_right - $die_left - 2 * $corner) / ($pairs * $slot))}]
if {$steps < 1} {
  utl::error FLW 122 "pins: $pairs pin pairs do not fit on the north edge"
}
set pitch [expr {$steps * $slot}]
set first [expr {$die_left + $corner + (($die_right - $die_left - 2 * $corner) - $pairs * $pitch) / 2}]
set first [expr {ceil(($first - $die_left) / $slot) * $slot + $die_left}]
puts "pins: [llength $all_ports] pins in $pairs pairs, [format %.3f $pitch] um apart"

# place each group, M5 first in each pair
set pair 0
set layer 0
foreach names $ordered {
  foreach name $names {
    set base [expr {$first + $pair * $pitch}]
    if {$layer == 0} {
      place_pin -pin_name $name -layer M5 -location [list [expr {$base + $m5_offset}] $die_top] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M3 -location [list [expr {$base + $m3_offset}] $die_top] -force_to_die_boundary
      incr pair
    }
    set layer [expr {1 - $layer}]
  }
  if {$layer == 1} {
    incr pair
    set layer 0
  }
  incr pair
}
