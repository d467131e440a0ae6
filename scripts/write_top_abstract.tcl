# Abstract of the routed top

foreach name {ABSTRACT_ODB ABSTRACT_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pins: FAIL $name is not set"
    exit 1
  }
}

# read the final database alone, as the hand-off session does before it
# writes the same abstract
read_db $::env(ABSTRACT_ODB)

# write the abstract with every occupied layer blocked over the outline
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "pins: wrote $::env(ABSTRACT_LEF)"
