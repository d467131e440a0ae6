# Global route settings

# Route the clock trunks on their own layers. The floorplan stored the
# platform's clock range, which starts lower.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# Hold every other trunk to the same layers, net by net. The router's clock
# range leaves out a net that reaches a register or macro clock pin, and it
# counts a clock gate as a register, so a net that feeds gates and buffers
# would take the signal layers. A trunk here is a clock net that feeds a
# buffer or inverter, or the clock pin of a block in CLOCK_TRUNK_BLOCKS, and
# no register or other macro.
set trunk_blocks [expr {[info exists ::env(CLOCK_TRUNK_BLOCKS)] ? $::env(CLOCK_TRUNK_BLOCKS) : ""}]
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      if {[$master getName] in $trunk_blocks} { incr repeaters } else { incr sinks }
      continue
    }
    set cell [lindex [get_lib_cells -quiet "*/[$master getName]"] 0]
    if {$cell eq ""} continue
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr repeaters
    } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      incr sinks
    }
  }
  if {$repeaters && !$sinks} { lappend trunk_nets [$net getName] }
}
source $::env(NET_LAYERS_TCL)
hold_net_layers [get_nets $trunk_nets] $::env(CLOCK_TRUNK_LAYERS)
puts "route: [llength $trunk_nets] clock trunk nets held to $::env(CLOCK_TRUNK_LAYERS)"

# Repair only real hold misses here. The tree stage already padded hold to
# its margin on estimated wires, and padding again on the global routes
# added some 400 buffers for a change of a few ps, more than the 54%
# utilization limit can spare. A margin just under zero also stops the
# padding of ends that meet hold narrowly.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)

# Count every free track of the layers whose capacity the routing
# obstructions already set. The floorplan's adjustment of a quarter turned a
# gcell with one open track into one with none, and the global router then
# led a third of the planned runs round through the channels.
if {[info exists ::env(ROUTE_EXACT_LAYERS)]} {
  foreach layer $::env(ROUTE_EXACT_LAYERS) {
    set_global_routing_layer_adjustment $layer 0
  }
  puts "route: no capacity adjustment on $::env(ROUTE_EXACT_LAYERS)"
}
