# Routed parasitics with the cut resistances

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Give each cut layer the platform's resistance per cut, which the
# technology LEF lacks. The platform states them in kilohms.
set tech [ord::get_db_tech]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
while {[gets $stream line] >= 0} {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "extract: no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# extract with the kit's one rule set and write one SPEF for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
puts "extract: $cuts cut layers, wrote $::env(RC_SPEF)"
