# Shared steps of the layout checks

set check_failures 0

proc check_fail {message} {
  global check_failures
  puts "check: FAIL $message"
  incr check_failures
}

proc check_pass {message} {
  puts "check: ok   $message"
}

proc check_info {message} {
  puts "check:      $message"
}

# Stop at once when an input is missing, since the check then cannot run.
proc check_abort {message} {
  puts "check: FAIL $message"
  puts "check: cannot run"
  exit 1
}

proc check_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    check_abort "$name is not set"
  }
  return $::env($name)
}

proc check_files {paths} {
  foreach path $paths {
    if {![file readable $path] || [file size $path] == 0} {
      check_abort "$path is missing or empty"
    }
  }
  return $paths
}

proc check_done {} {
  global check_failures
  if {$check_failures} {
    puts "check: $check_failures failed"
    exit 1
  }
  puts "check: all passed"
}

# Read the routed database, or a DEF with its LEFs.
proc check_read_layout {} {
  if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    foreach lef [check_files [check_env CHECK_LEFS]] {
      read_lef $lef
    }
    read_def [check_files $::env(CHECK_DEF)]
    return $::env(CHECK_DEF)
  }
  read_db [check_files [check_env CHECK_ODB]]
  return $::env(CHECK_ODB)
}

# Read the corner's libraries, the routed layout, one mode's constraints and
# the extracted parasitics.
proc check_load_layout {} {
  foreach library [check_files [check_env CHECK_LIBS]] {
    read_liberty $library
  }
  check_read_layout
  set ::clock_tree_built 1
  read_sdc [check_files [check_env CHECK_SDC]]
  set_propagated_clock [all_clocks]
  read_spef [check_files [check_env CHECK_SPEF]]
}

# Return the driver pins that the parasitics leave unannotated.
proc check_unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    check_abort "the parasitic annotation report could not be read"
  }
  set pins {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set line [string trim $line]
    if {$line ne ""} { lappend pins $line }
  }
  return $pins
}

# Return the master's Liberty cell, or "" for a cell without one.
proc check_lib_cell {master} {
  set cells [get_lib_cells -quiet "*/[$master getName]"]
  if {[llength $cells] == 0} { return "" }
  return [lindex $cells 0]
}

proc check_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
