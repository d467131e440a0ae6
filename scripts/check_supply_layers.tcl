# Supply layers of a routed level

source [file join [file dirname [info script]] check_common.tcl]

check_read_layout
set block [ord::get_db_block]
set required [check_env CHECK_SUPPLY_LAYERS]
puts "check: supply layers of [$block getName], each supply on $required"

# sum each supply net's special wires by layer
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  incr supplies
  set totals {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set length [check_um [expr {max([$shape getDX], [$shape getDY])}]]
      dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
    }
  }
  set summary [lmap layer [lsort [dict keys $totals]] { format "%s %.0f um" $layer [dict get $totals $layer] }]
  check_info "[$net getName]: [join $summary {, }]"
  foreach layer $required {
    if {![dict exists $totals $layer] || [dict get $totals $layer] <= 0} {
      check_fail "[$net getName] has no wire on $layer"
    } else {
      check_pass [format "%s on %s, %.0f um" [$net getName] $layer [dict get $totals $layer]]
    }
  }
}
if {$supplies < 2} {
  check_abort "$supplies supply nets found, a power and a ground net expected"
}
check_done
