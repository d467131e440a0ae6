# Setup repair after placement

# repair setup at ideal clocks, then legalize
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# Give every output port a driver of at least PORT_DRIVER_SIZE and keep it.
# The parent sees the ports only through the timing views, and with the
# repair's own choice the drivers came out BUFx2 or BUFx3 from one build to
# the next, which moved the parent's repair by some 300 um2.
if {[info exists ::env(PORT_DRIVER_SIZE)]} {
  set block [ord::get_db_block]
  set sized 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx(2|3)_(ASAP7_.*)$} $master -> size flavour]} {
        set wanted "$::env(PORT_DRIVER_SIZE)_$flavour"
        if {$wanted ne $master} {
          replace_cell [$inst getName] $wanted
          incr sized
        }
      }
      if {[string match BUF* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
    }
  }
  puts "place: $sized output port drivers sized to $::env(PORT_DRIVER_SIZE)"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
