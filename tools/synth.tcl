# Synthesis script

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 3
  }
  return $::env($name)
}

proc lines_of {path} {
  set channel [open $path]
  set words {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend words $line
  }
  close $channel
  return $words
}

set top [need SYNTH_TOP]
set out [need SYNTH_OUT]
file mkdir $out

set_thread_count [need SYNTH_THREADS]

# read the libraries, standard cells first for their units
puts "synth: reading libraries"
foreach library [need SYNTH_LIBS] {
  read_liberty $library
}
set_dont_use [lines_of [need SYNTH_DONT_USE]]

# read the sources
set sources {}
set includes {}
set defines {}
foreach word [lines_of [need SYNTH_FILES]] {
  switch -glob -- $word {
    "-I*"   { lappend includes [string trim [string range $word 2 end]] }
    "-D*"   { lappend defines [string trim [string range $word 2 end]] }
    default { lappend sources $word }
  }
}
set read_options [list -top $top]
foreach dir $includes { lappend read_options -include $dir }
foreach define $defines { lappend read_options -define $define }
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { lappend read_options -blackbox $module }
}
puts "synth: reading [llength $sources] sources of $top"
read_rtl {*}$read_options {*}$sources

# keep every register of the RTL under its own name and polarity, so that the
# register-by-register checks against the RTL pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the constraints of the main mode
read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

puts "synth: synthesizing"
synthesize -stages $out/stages

# write the netlist and the reports
write_netlist $out/netlist.v
report_cell_usage -flat > $out/cells.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_results
