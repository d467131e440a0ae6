# Enable guard: route of the patch alone, in a scratch session

foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
source $::env(ECO_PATCH_TCL)

# nets of the patch, by kind
set patch_nets [dict create]
set listing [open $::env(ECO_NETS)]
while {[gets $listing line] >= 0} { dict set patch_nets [lindex $line 0] [lindex $line 1] }
close $listing

# Hold a net: make it special, with its wires as special shapes, so that
# the router keeps off them and cannot move them.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold {net} {
  global iterator shape
  set count 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  incr shapes [hold $net]
  incr held
}
puts "scratch: $held nets held as special, $shapes shapes"

# route on M2 to M5
source $::env(ECO_ROUTE_TCL)
proc route {label} {
  global_route -verbose
  set left [scratch_detailed_route M2 M5 $::env(ECO_REPORTS)/scratch_drc_$label.rpt]
  puts "scratch: $left violations left after the $label route"
}

proc report_lengths {kinds} {
  global block patch_nets
  dict for {name kind} $patch_nets {
    if {[lsearch $kinds $kind] < 0} continue
    set wire [[$block findNet $name] getWire]
    puts [format "scratch: %-26s %-6s %7.1f um" $name $kind [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]]
  }
}

# First the branches of the tapped nets, which keep their wiring, while
# the other nets of the patch wait as special nets without wire.
set waiting {}
dict for {name kind} $patch_nets {
  if {$kind eq "tapped"} continue
  set net [$block findNet $name]
  $net setSpecial
  lappend waiting $net
}
puts "scratch: routing the branches of the tapped nets"
route tapped
report_lengths tapped
write_def $::env(ECO_SCRATCH_DEF_TAPPED)

# Then the new, cut and untied nets, with the tapped nets held.
dict for {name kind} $patch_nets {
  if {$kind eq "tapped"} { hold [$block findNet $name] }
}
foreach net $waiting { $net clearSpecial }
puts "scratch: routing the new, cut and untied nets"
route other
report_lengths {new cut untied}
write_def $::env(ECO_SCRATCH_DEF)
