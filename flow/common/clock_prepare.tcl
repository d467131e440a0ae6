# Clock tree preparation

# estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# Take the macros' clock pins off the clock net before the tree is built.
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every macro input.
# They are hung on the register tree after it is built. A pin behind a
# clock gate of its own keeps its gate, and the gate comes off instead.
set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set gate ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set gate [$load getInst]
      }
    }
    if {$gate ne "" && [llength [$net getITerms]] == 2} {
      lappend ::macro_clock_gates [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
      [$gate findITerm CLK] disconnect
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
puts "clock: [llength $::macro_clock_gates] macro clock gates taken off the clock net"
