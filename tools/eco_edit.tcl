# Functional ECO commands

# Take the loaded, routed design to the netlist in the file: cells whose
# signals are unchanged stay with their wires, the new cones come in near
# their pins, and the changed nets lose their wires. Return the number of
# nets with other pins.
proc update_to_netlist {path} {
  update_netlist $path
}

# Route in detail with the given nets routed first and moved last.
proc detailed_route_first {nets args} {
  detailed_route {*}$args -first_nets $nets
}
