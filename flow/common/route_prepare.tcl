# Global route settings

# Route the clock trunks on their own layers. The floorplan stored the
# platform's clock range, which starts lower.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# Repair only real hold misses here. The tree stage already padded hold to
# its margin on estimated wires, and padding again on the global routes
# added some 400 buffers for a change of a few ps, more than the 54%
# utilization limit can spare. A margin just under zero also stops the
# padding of ends that meet hold narrowly.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
