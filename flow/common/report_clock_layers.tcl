# Clock trunk layers of a routed block

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set allowed $::env(TRUNK_LAYERS)

# A trunk is a clock net whose loads are all buffers or inverters, so every
# net above the last-level buffers. The rest reach registers, clock gates or
# macros.
proc trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  expr {$loads > 0}
}

# sum each trunk's wire by layer, a segment counting its length less its width
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set totals {}
set trunks 0
set outside {}
foreach net [$block getNets] {
  if {![trunk_net $net]} continue
  incr trunks
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend outside [list [$net getName] unrouted 0]
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {double(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / $micron}]
    if {![dict exists $totals $layer]} { dict set totals $layer 0.0 }
    dict set totals $layer [expr {[dict get $totals $layer] + $length}]
    if {[lsearch -exact $allowed $layer] < 0 && $length > 0} {
      lappend outside [list [$net getName] $layer $length]
    }
  }
}

# report the layers, and every piece of trunk wire off the trunk layers
set all 0.0
dict for {layer length} $totals { set all [expr {$all + $length}] }
puts "clock layers: $trunks trunk nets, [format %.1f $all] um of wire"
foreach layer [lsort [dict keys $totals]] {
  set length [dict get $totals $layer]
  puts [format "clock layers: %-3s %8.1f um %5.1f%%" $layer $length [expr {100.0 * $length / $all}]]
}
set longest 0.0
foreach piece $outside {
  lassign $piece name layer length
  if {$length > $longest} { set longest $length }
}
puts [format "clock layers: %d pieces off %s, longest %.2f um" [llength $outside] $allowed $longest]
foreach piece [lsort -real -decreasing -index 2 $outside] {
  puts [format "clock layers:   %-28s %-3s %.2f um" {*}$piece]
}
