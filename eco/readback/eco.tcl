# Read-back ECO on the routed top

# load both corners and the routed top of release 1.1
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_limit $::env(ECO_CLOCK_SLEW)
set signal_limit $::env(ECO_SIGNAL_SLEW)

# Extract the routed wires in the open tool, as sign-off does, and read them
# at both corners.
proc extract_routed {label} {
  set def $::env(ECO_REPORTS)/$label.def
  set spef $::env(ECO_REPORTS)/$label.spef
  write_def $def
  exec env RC_DEF=$def RC_SPEF=$spef RC_LEFS=$::env(RC_LEFS) RC_RULES=$::env(ECO_RULES) \
    PLATFORM_DIR=$::env(PLATFORM_DIR) openroad -no_splash -threads $::env(ECO_THREADS) -exit $::env(EXTRACT_TCL) \
    > $::env(ECO_REPORTS)/$label.extract.log 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Return the slowest edge at any pin of a clock net and at any pin of a
# signal, at the slow corner. The slowest edge of each clock net is kept in
# clock_edges.
proc worst_edges {} {
  set clock {0 none}
  set signal {0 none}
  set ::clock_edges {}
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {CLOCK SIGNAL} || [$net isSpecial]} continue
    set net_worst 0
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew > $net_worst} { set net_worst $slew }
      if {$type eq "CLOCK" && $slew > [lindex $clock 0]} { set clock [list $slew $pin] }
      if {$type eq "SIGNAL" && $slew > [lindex $signal 0]} { set signal [list $slew $pin] }
    }
    if {$type eq "CLOCK"} { dict set ::clock_edges [$net getName] $net_worst }
  }
  list $clock $signal
}

# Report slack, hold and the worst edges of one state of the layout.
proc report_state {label} {
  extract_routed $label
  lassign [worst_edges] clock signal
  puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  puts [format "eco: %s worst clock edge %.1f ps at %s, worst signal edge %.1f ps at %s" $label \
    [lindex $clock 0] [lindex $clock 1] [lindex $signal 0] [lindex $signal 1]]
  list [lindex $clock 0] [lindex $signal 0]
}

report_state start
set start_clock_edges $::clock_edges

# record every cell of the start with its place and kind
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
puts "eco: [dict size $start] cells in the start"

# Return a net's wire length in database units, with the counts of its
# wire codes and points, or nothing for a net without wires.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  list [$wire getLength] [$wire length] [$wire count]
}

# record the wire of every clock net, to tell which ones the router moves
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_wires [$net getName] [wire_signature $net] }
}

# Give the global router the capacities of release 1.1's route stage: the
# platform's adjustment, none on M7, and the trunks held to their layers.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(ECO_ROUTE_PREPARE)

# Take out the fillers, which the new cells need room among, and open an
# incremental route session for the edit.
remove_fillers
global_route -start_incremental

# Bring in the patched netlist: the cells that still serve stay, the new
# cones of the changed signals come in near their pins.
source $::env(ECO_EDIT_TCL)
set changed [update_to_netlist $::env(ECO_NETLIST)]
puts "eco: the patched netlist changes $changed nets"

# list what came and went
set added {}
set removed {}
set fillers 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { lappend added $inst }
}
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL"} {
    if {[string match {FILLER*} [lindex $record 1]] || [string match {DECAP*} [lindex $record 1]]} {
      incr fillers
    } else {
      lappend removed $name
    }
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $fillers fillers taken out"
foreach name $removed {
  puts "eco: removed $name [lindex [dict get $start $name] 1]"
}

# Move each new cell to the weighted centre of the cells that it connects
# to, a few times over, so that the new cones stand along the answer path:
# the byte select beside the decoder's registers and the lane terms beside
# the lanes. Each net pulls with the weight of one over its other pins.
# Where the netlist update left them, the byte select stood 50 um from its
# registers, and 53 register taps crossed the middle of the spine.
proc relax {cells rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set sum_weight 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2 || $pins > 40} continue
        set weight [expr {1.0 / ($pins - 1)}]
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {[$peer getName] eq [$inst getName]} continue
          lassign [$peer getLocation] x y
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set sum_weight [expr {$sum_weight + $weight}]
        }
      }
      if {$sum_weight > 0} {
        $inst setLocation [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]
      }
    }
  }
}
relax $added 20

# The nets that the patch changed are those left without wires.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { dict set touched [$net getName] $net }
}
puts "eco: [dict size $touched] nets without wires after the patch"

# Hold every start cell in place and unchanged, and every untouched net,
# so that repair can only buffer and size the patch. Repair also moves
# cells off sagging rails, and in a trial it moved three start cells.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}

# Buffer the long answer nets and mend the edges of the patch, with the
# margin of the routed repair of release 1.1.
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin 0

# Place the new cells on free sites, with the start cells fixed. Padding
# spreads them a little: packed among the decoder's registers, the
# patch's nets left 88 gcell edges there over capacity.
set new_cells_placed {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { lappend new_cells_placed $inst }
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances $new_cells_placed -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
check_placement -verbose

# restore the start cells' own status and flags
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] location master status keep
  $inst setPlacementStatus $status
  $inst setDoNotTouch $keep
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 0 }
}

# list the new cells by kind and place
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { lappend new_cells $inst }
}
set report [open $::env(ECO_REPORTS)/cells_added.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
close $report
puts "eco: [llength $new_cells] new cells placed"

# Route every net that a new cell drives with double spacing on M4 to M7,
# the clock nets' layers, so that the patch's own wires keep a free track
# from the clock wires, whose edges have little margin. On M2 and M3 the
# rule took tracks among the decoder's pins and protected nothing. The start's nets that only gained or lost a
# load are routed as before, without the rule: with it on them, the
# spine's configuration nets took twice their tracks along the whole spine
# and the global route ended with 531 edges over capacity.
create_ndr -name readback_spacing -spacing {M4:M7 *2}
set routed {}
set spaced 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set routed [$net getName] $net
    if {[$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      assign_ndr -ndr readback_spacing -net [$net getName]
      incr spaced
    }
  }
}
dict for {name net} $touched { dict set routed $name $net }
dict for {name net} $routed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $spaced nets of new cells with double spacing"
set report [open $::env(ECO_REPORTS)/nets_routed.txt w]
foreach name [lsort [dict keys $routed]] { puts $report $name }
close $report
puts "eco: [dict size $routed] nets to route"

# Route the patch's nets, then the router's last violations. The clock nets
# go first and give way last: in the first trial the router moved the
# spine's west trunk for the patch's wires, and its far end rose from 39.4
# to 40.3 ps.
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
detailed_route_first [dict keys $clock_wires] -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -verbose 1
source $::env(ECO_ROUTE_FINISH)
check_antennas

# list the clock nets whose wires the router moved
set moved_clocks {}
dict for {name signature} $clock_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_signature $net] ne $signature} { lappend moved_clocks $name }
}
puts "eco: [llength $moved_clocks] clock nets with other wires: $moved_clocks"

# fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Measure the edges on the extracted wires before writing. A clock pin
# over its limit stops the stage, because the frozen tree allows no repair
# here.
lassign [report_state final] clock_edge signal_edge
foreach name $moved_clocks {
  if {[dict exists $start_clock_edges $name] && [dict exists $::clock_edges $name]} {
    puts [format "eco: clock net %s moved, slowest edge %.1f ps before, %.1f ps after" $name \
      [dict get $start_clock_edges $name] [dict get $::clock_edges $name]]
  }
}
write_db $::env(ECO_OUT).unchecked
if {$clock_edge > $clock_limit} {
  utl::error ECO 10 [format "readback: a clock edge of %.1f ps is over the %s ps limit" $clock_edge $clock_limit]
}
if {$signal_edge > $signal_limit} {
  utl::error ECO 11 [format "readback: a signal edge of %.1f ps is over the %s ps limit" $signal_edge $signal_limit]
}
file rename -force $::env(ECO_OUT).unchecked $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
