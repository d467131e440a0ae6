# Picture of the ECO's cells and wires

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}

# list the new cells
set cells {}
set channel [open $::env(PICTURE_CELLS)]
while {[gets $channel line] >= 0} {
  if {[llength $line]} { dict set cells [lindex $line 0] 1 }
}
close $channel

# Copy the DEF with every cell, the nets of the new cells alone and no
# supply wiring, so that the patch's wires stand out over the cells.
set source [open $::env(PICTURE_DEF)]
set copy_path "$::env(PICTURE_PNG).def"
set copy [open $copy_path w]
set section ""
set net ""
set kept 0
while {[gets $source line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
    if {$section eq "NETS"} { puts $copy "NETS @COUNT@ ;" }
    continue
  }
  if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    if {$section eq "NETS"} { puts $copy $line }
    set section ""
    continue
  }
  if {$section eq ""} {
    puts $copy $line
    continue
  }
  if {$section ne "NETS"} continue
  append net "$line\n"
  if {[string match {*;} [string trimright $line]]} {
    foreach {all name} [regexp -all -inline {\( (\S+) \S+ \)} $net] {
      if {[dict exists $cells $name]} {
        puts -nonewline $copy $net
        incr kept
        break
      }
    }
    set net ""
  }
}
close $source
close $copy

# put the count of the kept nets into the section header
set channel [open $copy_path]
set text [read $channel]
close $channel
set channel [open $copy_path w]
puts -nonewline $channel [string map [list @COUNT@ $kept] $text]
close $channel
puts "picture: [dict size $cells] new cells, $kept of their nets"

read_def $copy_path
file delete $copy_path
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) \
  -display_option {Instances/Physical/* false} -display_option {Blockages/* false} $::env(PICTURE_PNG)
