# Scan flop swap

namespace eval scan {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  # Return the instances that load a net, through buffers and inverters.
  proc loads_through_buffers {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend found {*}[loads_through_buffers [$output getNet]]
          }
        }
      } else {
        lappend found $inst
      }
    }
    return $found
  }

  # Return whether an instance is a flop. Macros and hardened blocks count as
  # sequential too, but they have no QN and are never swapped.
  proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock]}
  }

  # Return the two flops of each reset synchronizer: the flops behind each raw
  # reset port, then the flops behind those.
  proc synchronizer_flops {reset_ports} {
    variable block
    set found {}
    foreach port $reset_ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        utl::error FLW 101 "scan: reset port $port not found"
      }
      foreach first [loads_through_buffers [$bterm getNet]] {
        if {![is_flop $first]} continue
        lappend found $first
        foreach second [loads_through_buffers [[$first findITerm QN] getNet]] {
          if {[is_flop $second]} { lappend found $second }
        }
      }
    }
    return [lsort -unique $found]
  }

  # Return the net of a port, made if the port has none.
  proc port_net {port} {
    variable block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 102 "scan: port $port not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $port]
      $bterm connect $net
    }
    return $net
  }
}

# find the flops to swap
set scan_excluded [scan::synchronizer_flops $::env(SCAN_RESET_PORTS)]
puts "scan: [llength $scan_excluded] reset synchronizer flops stay plain:"
foreach inst $scan_excluded {
  puts "scan:   [$inst getName]"
}

# Replace each DFFHQNx<n> by the SDFHx<n> of the same threshold flavour, by
# making a new instance, because the two masters differ in pins.
set scan_enable_net [scan::port_net $::env(SCAN_ENABLE)]
set scan_swapped 0
set scan_unswapped {}
foreach inst [$scan::block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[scan::is_flop $inst] && ![string match {ICG*} $master_name]
        && [lsearch -exact $scan_excluded $inst] < 0} {
      lappend scan_unswapped "[$inst getName] ($master_name)"
    }
    continue
  }
  if {[lsearch -exact $scan_excluded $inst] >= 0} continue
  set scan_master [$scan::db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 103 "scan: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan::block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr scan_swapped
}
puts "scan: $scan_swapped flops swapped to scan flops"

# stop on a flop that has no scan twin
if {[llength $scan_unswapped]} {
  foreach line $scan_unswapped {
    puts "scan: no scan twin for $line"
  }
  utl::error FLW 104 "scan: [llength $scan_unswapped] flops left without scan"
}
