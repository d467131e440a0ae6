# Patched netlist with the released scan chains

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
foreach library $::env(NETLIST_LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST_IN)
link_design tsc_top
set block [ord::get_db_block]

# swap the flops as the floorplan of release 1.1 does
source $::env(NETLIST_SCAN_SWAP)

# Return the net of a port, made if the port has none.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error ECO 1 "readback: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Join a chain's last output to its scan_out port, and take away the tie
# and the net that held the port low.
proc close_chain {block chain previous} {
  set output [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $output connect $previous
}

# Stitch every chain in the order that release 1.1's placement recorded, so
# that the patch keeps each scan connection of the routed top.
set chains [open $::env(NETLIST_CHAINS)]
set chain -1
set stitched 0
set previous ""
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) clock \S+ length \d+} $line -> number]} {
    if {$chain >= 0} { close_chain $block $chain $previous }
    set chain $number
    set previous [port_net $block "$::env(SCAN_IN)\[$chain\]"]
    continue
  }
  set name [string map {"\\" ""} [string trim $line]]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error ECO 2 "readback: chain $chain names $name, which the patched netlist lacks" }
  set input [$inst findITerm SI]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $previous
  }
  incr stitched
}
close $chains
if {$chain >= 0} { close_chain $block $chain $previous }
puts "readback: $stitched flops stitched into [expr {$chain + 1}] chains"

# stop on a scan flop that no chain took
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr loose }
}
if {$loose} { utl::error ECO 3 "readback: $loose scan flops are in no chain" }

write_verilog $::env(NETLIST_OUT)
