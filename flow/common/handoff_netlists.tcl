# Netlists of a level for the hand-off

foreach library $::env(NETLIST_LIBS) {
  read_liberty $library
}
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Find the physical cells: taps, fill, decap and antenna diodes by their
# type, and any other cell without Liberty or signal pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set kind [$master getType]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    set timed [llength [get_lib_cells -quiet "*/[$master getName]"]]
    if {$kind in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $kind]
        || (!$timed && !$signals)} {
      lappend physical [$master getName]
    }
  }
}

# count the instances that the logical netlist leaves out
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} { dict incr counts $name }
}
dict for {name count} $counts {
  puts "netlists: $count instances of $name"
}

# write the logical netlist and the one with supplies and physical cells
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlists: wrote $::env(NETLIST_OUT) without [tcl::mathop::+ 0 {*}[dict values $counts]] physical cells"
write_verilog -include_pwr_gnd $::env(NETLIST_PHYSICAL_OUT)
puts "netlists: wrote $::env(NETLIST_PHYSICAL_OUT) with supplies and physical cells"
