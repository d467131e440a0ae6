# Detailed route completion

# Find the cells at the router's last violations: those with pins on two or
# more of the nets that a marker names. Those seen so far stood under the
# grid's M3 strap pairs, where the router could not reach their pins apart.
# Move each such cell a few sites along its row, legalize, take the wires
# off every net of a cell that moved, and route again. Each round moves the
# other way and further.
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach step {16 -24 40} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers {}
  while {[gets $report line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      lappend markers [lmap item [regexp -all -inline {net:\S+} $sources] { string range $item 4 end }]
    }
  }
  close $report
  puts "route: [llength $markers] violations left"
  if {![llength $markers]} break

  set culprits {}
  foreach nets $markers {
    set count {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] { dict incr count [[$iterm getInst] getName] }
    }
    dict for {name pins} $count {
      if {$pins > 1} { dict set culprits $name 1 }
    }
  }

  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
  global_route -start_incremental
  foreach name [dict keys $culprits] {
    set inst [$block findInst $name]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step * $site}] $y
    puts "route: $name moved by $step sites"
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  puts "route: [dict size $touched] nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
