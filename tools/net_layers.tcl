# Layer range of single nets

# Hold the nets to a layer range, which global and detailed routing keep to
# except on the way into a pin. The range is kept in the database, so the
# later stages and a routed repair keep to it too.
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Detailed route options that route the nets first and let them give way
# last, each on the layers of its guides: the router chooses the layers of
# such nets by slack while it routes with timing, so the route is run
# without.
proc route_first_args {nets} {
  return [list -first_nets $nets -no_timing]
}

# Return the names of the nets that miss the layers of their hold, from the
# router's report of them, which is written to a file. A line that is
# neither the header, a net's row nor the count stops the caller.
proc nets_off_layers {file} {
  report_net_routing -violators > $file
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set names {}
  set rows 0
  set counted 0
  foreach line $lines {
    if {$line eq "" || [string match "net layers *" $line]} continue
    if {[regexp {^(\d+) of \d+ nets miss\.$} $line -> count]} {
      set counted 1
      continue
    }
    if {[regexp {^(\S+)( \S+){6} (\S+)$} $line -> name - verdict]} {
      incr rows
      if {$verdict eq "off_layers"} { lappend names $name }
      continue
    }
    error "nets_off_layers: line not understood: $line"
  }
  if {!$counted} { error "nets_off_layers: the report gave no count" }
  if {$count != $rows} { error "nets_off_layers: $count nets miss, $rows read" }
  return $names
}
