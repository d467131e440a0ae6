# Clock tree preparation

# estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# Take the macros' clock pins off the clock net before the tree is built.
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every macro input.
# They are hung on the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
