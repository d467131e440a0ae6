# Detailed route of an ECO's scratch session

# Route the non-special nets between two layers without timing (no
# Liberty is loaded), mend what the route leaves, and return the count of
# violations that remain.
proc scratch_detailed_route {bottom top report} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing \
    -output_drc $report -verbose 1
  return [finish_route]
}
