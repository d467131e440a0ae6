# Layout picture
# Run in OpenROAD with PICTURE_LEFS (technology first), PICTURE_DEF and
# PICTURE_PNG set, and QT_QPA_PLATFORM=offscreen.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}

# drop the supply wiring, which would hide the cells at this size
set source [open $::env(PICTURE_DEF)]
set copy_path "$::env(PICTURE_PNG).def"
set copy [open $copy_path w]
set skipping 0
while {[gets $source line] >= 0} {
  if {[string match "SPECIALNETS *" $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $copy $line
  }
  if {$skipping && [string match "END SPECIALNETS*" $line]} {
    set skipping 0
  }
}
close $source
close $copy
read_def $copy_path
file delete $copy_path

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width $::env(PICTURE_PNG)
exit
