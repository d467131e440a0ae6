# Placed views

read_db $::env(WRITE_ODB)

# find the tap cells, which have no logic
set taps {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {TAPCELL*} [$master getName]]} { lappend taps [$master getName] }
  }
}

# write the DEF and the netlist
write_def $::env(WRITE_DEF)
write_verilog -remove_cells $taps $::env(WRITE_VERILOG)
puts "views: wrote $::env(WRITE_DEF) and $::env(WRITE_VERILOG)"

# write the outline, pins and blockages for the level above
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(WRITE_LEF)
  puts "views: wrote $::env(WRITE_LEF)"
}
