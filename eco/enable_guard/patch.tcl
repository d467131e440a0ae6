# Enable guard: the netlist patch

set block [ord::get_db_block]

# read the table
set rows {}
set table [open $::env(ECO_PATCH)]
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4} { error "patch: cannot read the line '$line'" }
  lappend rows $line
}
close $table
puts "patch: [llength $rows] pin changes in $::env(ECO_PATCH)"

# Sort the nets by what the patch does to them, before any change: a net
# that loses a pin is cut (a tie net is untied), one that only gains pins
# is tapped, and one not in the start is new.
set kinds [dict create]
foreach row $rows {
  lassign $row instance pin from to
  if {$from ne "-"} { dict set kinds $from cut }
}
foreach row $rows {
  lassign $row instance pin from to
  if {$to eq "-" || [dict exists $kinds $to]} continue
  dict set kinds $to [expr {[$block findNet $to] eq "NULL" ? "new" : "tapped"}]
}

# Spares and tie nets are dont_touch, which bars a change of their pins:
# lift it for the edit and set it again afterwards.
set held {}
foreach row $rows {
  lassign $row instance pin from to
  set inst [$block findInst $instance]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  set net [$block findNet $from]
  if {$from ne "-" && $net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}

# move each pin, checking that it is where the table says
foreach row $rows {
  lassign $row instance pin from to
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "patch: no cell $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: $instance has no pin $pin" }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $from} { error "patch: $instance/$pin is on $now, not on $from" }
  if {$net ne "NULL"} { $iterm disconnect }
  if {$to ne "-"} {
    set target [$block findNet $to]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block $to]
      $target setSigType SIGNAL
    }
    $iterm connect $target
  }
}

foreach object [lsort -unique $held] { $object setDoNotTouch 1 }

# A cut net loses its wiring, which still reaches the pin that it lost,
# and the route draws it again. A tapped net keeps its wiring.
set listing [open $::env(ECO_NETS) w]
dict for {name kind} $kinds {
  set net [$block findNet $name]
  set tie [string match spare_*_low $name]
  if {$kind eq "cut"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $listing "$name [expr {$tie ? "untied" : $kind}]"
  puts [format "patch: %-26s %-6s %d pins" $name [expr {$tie ? "untied" : $kind}] [$net getITermCount]]
}
close $listing
