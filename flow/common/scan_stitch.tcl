# Scan chain stitch by location

namespace eval stitch {
  variable block [ord::get_db_block]

  # Return the clock port that drives a flop, through buffers, inverters and
  # clock gates.
  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match {ICG*} $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {CKINV*} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    utl::error FLW 111 "stitch: no clock port found for [$inst getName]"
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Order flops along a serpentine: bands of the given height, each band
  # crossed in turn from alternating ends, going down or up.
  proc serpentine {insts band downward} {
    set keyed {}
    foreach inst $insts {
      lassign [centre $inst] x y
      set row [expr {$y / $band}]
      if {$downward} { set row [expr {-$row}] }
      lappend keyed [list $row $x $inst]
    }
    set ordered {}
    set reverse 0
    set rows [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    foreach row $rows {
      set members [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $row]]
      if {$reverse} { set members [lreverse $members] }
      foreach item $members { lappend ordered [lindex $item 2] }
      set reverse [expr {!$reverse}]
    }
    return $ordered
  }

  # Order one chain's flops as a U: away from the scan ports' edge along the
  # west half of its strip, and back along the east half, so that both ends
  # lie near the scan ports.
  proc u_path {insts band port_edge} {
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    set from_north [expr {$port_edge eq "north"}]
    concat [serpentine $west $band $from_north] [serpentine $east $band [expr {!$from_north}]]
  }

  proc port_net {port} {
    variable block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 112 "stitch: port $port not found" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $port]
      $bterm connect $net
    }
    return $net
  }

  # Remove a net that nothing reads any more, with the buffers, inverters and
  # ties that drove only it.
  proc remove_dead {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set inputs {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|TIE)} $master]} { return }
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead $input }
  }

  proc bus_bit {bus index} { return "$bus\[$index\]" }
}

# make a first placement when the flow has none yet
set stitch_unplaced 0
foreach inst [$stitch::block getInsts] {
  if {![$inst isPlaced]} { incr stitch_unplaced }
}
if {$stitch_unplaced} {
  puts "stitch: $stitch_unplaced cells unplaced, running a first global placement"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# group the scan flops by clock port
set stitch_flops {}
foreach inst [$stitch::block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    dict lappend stitch_flops [stitch::clock_root $inst] $inst
  }
}

# Split each clock's flops into its chains by strips of the die, west to east,
# in the order of their scan input pins.
set stitch_band [expr {2 * [$stitch::block getDbUnitsPerMicron]}]
set stitch_limit $::env(SCAN_MAX_LENGTH)
set stitch_edge north
if {[info exists ::env(SCAN_PORT_EDGE)]} { set stitch_edge $::env(SCAN_PORT_EDGE) }
if {$stitch_edge ni {north south}} {
  utl::error FLW 116 "stitch: SCAN_PORT_EDGE is $stitch_edge, not north or south"
}
puts "stitch: chains start and end at the $stitch_edge edge"
set stitch_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach group $::env(SCAN_CHAINS) {
  lassign [split $group :] clock range
  lassign [split $range -] first last
  if {![dict exists $stitch_flops $clock]} {
    utl::error FLW 113 "stitch: no scan flops on clock $clock"
  }
  set flops [dict get $stitch_flops $clock]
  dict unset stitch_flops $clock
  set chain_count [expr {$last - $first + 1}]
  set flop_count [llength $flops]
  # Stitch over-long chains all the same, with a warning, so that placement
  # goes on. The floorplan check fails on them.
  if {$flop_count > $chain_count * $stitch_limit} {
    utl::warn FLW 114 "stitch: $flop_count flops on $clock need more than $chain_count chains of $stitch_limit"
  }

  set chains {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    set pin [$stitch::block findBTerm [stitch::bus_bit $::env(SCAN_IN) $chain]]
    lappend chains [list [lindex [[$pin getBBox] xMin]] $chain]
  }
  set chains [lmap item [lsort -integer -index 0 $chains] { lindex $item 1 }]
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [stitch::centre $inst] 0] $inst }]]

  set start 0
  set index 0
  foreach chain $chains {
    set end [expr {($index + 1) * $flop_count / $chain_count}]
    set members [lmap item [lrange $by_x $start [expr {$end - 1}]] { lindex $item 1 }]
    set ordered [stitch::u_path $members $stitch_band $stitch_edge]
    set start $end
    incr index

    # stitch scan_in, each flop's inverted output into the next one's scan
    # input, and the last output to scan_out
    set previous [stitch::port_net [stitch::bus_bit $::env(SCAN_IN) $chain]]
    foreach inst $ordered {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $stitch::block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [$stitch::block findBTerm [stitch::bus_bit $::env(SCAN_OUT) $chain]]
    set old [$output getNet]
    if {$old ne "NULL"} {
      $output disconnect
      stitch::remove_dead $old
    }
    $output connect $previous

    puts "stitch: chain $chain on $clock, [llength $ordered] flops"
    puts $stitch_report "chain $chain clock $clock length [llength $ordered]"
    foreach inst $ordered {
      puts $stitch_report "  [$inst getName]"
    }
  }
}
close $stitch_report

# stop on scan flops of a clock that has no chains
dict for {clock flops} $stitch_flops {
  utl::error FLW 115 "stitch: [llength $flops] scan flops on $clock belong to no chain"
}
