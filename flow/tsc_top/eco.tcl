# Top repair on the routed database

# load both corners and the routed design
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Return the slowest edge at the load pins of each clock net over a limit,
# as a dict of driver instance and slew.
proc slow_clock_drivers {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$driver ne "NULL" && $worst > $limit} { dict set found [$driver getName] $worst }
  }
  return $found
}

# Extract the routed wires and report both kinds of slack and the clock
# slew. The extraction runs in the open tool, as sign-off's does: this
# tool's own extraction splits a long wire into short pieces, and read the
# edge at the far end of an 80 um run over a slice 24 ps faster than
# sign-off, which keeps the run as one resistor with its coupling at the end.
proc eco_slack {label} {
  set def $::env(ECO_REPORTS)/eco.def
  set spef $::env(ECO_REPORTS)/eco.spef
  write_def $def
  exec env RC_DEF=$def RC_SPEF=$spef RC_LEFS=$::env(RC_LEFS) RC_RULES=$::env(ECO_RULES) \
    PLATFORM_DIR=$::env(PLATFORM_DIR) openroad -no_splash -threads $::env(ECO_THREADS) -exit $::env(EXTRACT_TCL) \
    >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  set slow [slow_clock_drivers $::env(ECO_CLOCK_SLEW)]
  puts "eco: [dict size $slow] clock drivers with an edge over $::env(ECO_CLOCK_SLEW) ps: $slow"
  set target [expr {70.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}]
  set ::slow_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $target} {
        lappend ::slow_nets $net
        break
      }
    }
  }
  puts [format "eco: %d signal nets with an edge over %.1f ps" [llength $::slow_nets] $target]
  return $slow
}
# Route again the trunks that the router took off their layers beyond the
# way into a pin, with the nets beside their stray pieces, before the
# repair, which then sees their wires.
source $::env(NET_LAYERS_TCL)
source $::env(ECO_TRUNK_MEND)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
mend_trunk_layers $::env(ECO_TRUNK_LAYERS) $::env(ECO_TRUNK_PIN_UM) 1.0 4 $::env(ECO_REPORTS)/trunks_start
set slow_drivers [eco_slack "routed"]

# Free the HB delay cells for hold, as after the tree, and take the filler
# cells out so that the new and larger cells find room.
unset_dont_use [get_lib_cells HB*]
remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

global_route -start_incremental

# Split each clock net whose loads see an edge near the clock slew limit:
# a copy of its driver, fed from the same net, takes the eastern half of the
# loads, so that each driver has half the load. The copy stands beside the
# driver: placed at its loads' centre, its input lengthened the net above,
# whose far end then read 70 ps.
proc mend_clock_drivers {slow_drivers {round ""} {mode split}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set split_nets {}
  dict for {name slew} $slow_drivers {
    set driver [$block findInst $name]
    set input [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
    }
    if {$input eq "NULL"} continue

    # A net with one load gets a repeater halfway along it instead, unless it
    # is part of the hand-built trunk.
    if {[llength $loads] == 1} {
      if {[$output isDoNotTouch]} {
        puts [format "eco: %s is a trunk net, left with an edge of %.1f ps" $name $slew]
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      lassign [[[lindex $loads 0 1] getInst] getLocation] load_x load_y
      set middle [list [expr {($driver_x + $load_x) / 2.0 / $micron}] [expr {($driver_y + $load_y) / 2.0 / $micron}]]
      insert_buffer -buffer_cell $::env(ECO_CLOCK_REPEATER) -net [get_nets [$output getName]] \
        -location $middle -buffer_name ${name}_repeater$round -net_name clock_net_${name}_repeater$round
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match ${name}_repeater* [$inst getName]]} { lappend split_nets [[$inst findITerm Y] getNet] }
      }
      puts [format "eco: %s gets a repeater for an edge of %.1f ps" $name $slew]
      continue
    }
    # A net with two loads, or any net in the second round, gets a repeater
    # halfway to each load that lies more than 20 um away. Split, each copy
    # of a two-load net kept the whole wire to its one load, and the copy of
    # a 44.8 ps driver came out at 64.3 ps.
    if {[llength $loads] == 2 || $mode eq "repeat"} {
      if {[$output isDoNotTouch]} {
        puts [format "eco: %s is a trunk net, left with an edge of %.1f ps" $name $slew]
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set index 0
      foreach item $loads {
        set iterm [lindex $item 1]
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < 20 * $micron} continue
        set middle [list [expr {($driver_x + $load_x) / 2.0 / $micron}] [expr {($driver_y + $load_y) / 2.0 / $micron}]]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        insert_buffer -buffer_cell $::env(ECO_CLOCK_REPEATER) -load_pins [get_pins $pin] \
          -location $middle -buffer_name ${name}_repeater${round}_$index -net_name clock_net_${name}_repeater${round}_$index
        incr index
      }
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match ${name}_repeater* [$inst getName]]} { lappend split_nets [[$inst findITerm Y] getNet] }
      }
      puts [format "eco: %s gets %d repeaters for an edge of %.1f ps" $name $index $slew]
      continue
    }

    set loads [lsort -integer -index 0 $loads]
    set east [lrange $loads [expr {[llength $loads] / 2}] end]
    set copy [odb::dbInst_create $block [$driver getMaster] "${name}_split$round"]
    set net [odb::dbNet_create $block "clock_net_${name}_split$round"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach item $east {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    puts [format "eco: %s split for an edge of %.1f ps, %d of %d loads to %s" $name $slew [llength $east] [llength $loads] [$copy getName]]
    lappend split_nets $net
  }

  # hold each new net that feeds only buffers to the trunk layers
  foreach net $split_nets {
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
    }
    if {$trunk} { hold_net_layers [get_nets [$net getName]] $::env(ECO_TRUNK_LAYERS) }
  }
}

source $::env(NET_LAYERS_TCL)
mend_clock_drivers $slow_drivers

# repair slew with its margin, setup where it misses, and hold to its
# margin, then place
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$::env(ECO_HOLD_ARGS)
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Take the wires off every net of a cell that is new, moved or resized
# since the snapshot, route those nets again, mend the last violations, and
# fill the rows again.
proc route_again {before} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets routed again"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
  detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -verbose 1
  source $::env(ECO_ROUTE_FINISH)
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  check_antennas
}
route_again $before
set slow_drivers [eco_slack "after repair"]

# Mend once more what the routed wires of the first round left: clock
# drivers over the limit get repeaters toward their far loads, which leaves
# the net above them as it was, and hold is repaired where an end fell below
# zero. In one layout the split clock nets, once routed, moved a register
# pair of the reorder queue from +10 ps to -0.3 ps, and in another a split
# copy's load took its feeding net to 40.1 ps. Sized up instead, that net's
# driver took the net above it to 42.5 ps, and split again to 45.9 ps.
if {[worst_slack -min] < 0 || [dict size $slow_drivers]} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
  global_route -start_incremental
  mend_clock_drivers $slow_drivers _2 repeat
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$::env(ECO_HOLD_ARGS)
  detailed_placement
  check_placement -verbose
  route_again $before
  eco_slack "after the second round"
}

# The repair's routes may have taken a trunk off its layers again: mend
# those too, and report the slack once more if that changed any wire.
if {[mend_trunk_layers $::env(ECO_TRUNK_LAYERS) $::env(ECO_TRUNK_PIN_UM) 1.0 4 $::env(ECO_REPORTS)/trunks_end] >= 0} {
  eco_slack "after the trunk mend"
}

write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
