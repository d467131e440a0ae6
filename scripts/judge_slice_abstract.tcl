# Slice abstract against flat timing

set failures 0
proc say {text} { puts "compare: $text" }
proc fail {text} {
  global failures
  puts "compare: FAIL $text"
  incr failures
}
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "compare: FAIL $name is not set"
    puts "compare: cannot run"
    exit 1
  }
  return $::env($name)
}

set tables [need COMPARE_TABLES]
set corners [need COMPARE_CORNERS]
set margin [need COMPARE_MARGIN_PS]
set report_path [need COMPARE_REPORT]

# Read one session's table: the worst slack at each boundary pin, and the
# clock arrival at each copy's registers.
proc read_table {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "compare: FAIL $path is missing or empty"
    puts "compare: cannot run"
    exit 1
  }
  set stream [open $path]
  set pins {}
  set clocks {}
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "clock"} {
      dict set clocks [lindex $fields 1] [lrange $fields 2 3]
    } else {
      lassign $fields class kind pin slack start end sram
      dict set pins "$class $kind" $pin [list $slack $start $end $sram]
    }
  }
  close $stream
  return [list $pins $clocks]
}

# Return the pin with the least slack of a class.
proc worst {entries} {
  set best ""
  dict for {pin entry} $entries {
    if {$best eq "" || [lindex $entry 0] < [lindex [dict get $entries $best] 0]} { set best $pin }
  }
  return $best
}

set lines {}
lappend lines "Slice abstract against flat timing" ""
lappend lines "The abstract is the top's netlist with the slice's Liberty view, the flat view the top's"
lappend lines "and the slice's netlists with each copy's parasitics read under its instance; both read"
lappend lines "the top's parasitics and constraints, one corner a session. A difference is the"
lappend lines "abstract's figure less the flat one, so a positive slack difference means the abstract"
lappend lines "is optimistic. Class in runs from top registers into the slices' input registers,"
lappend lines "class out from the slices' output registers into top registers. Estimate marks a"
lappend lines "figure whose path starts or ends at an SRAM macro, which has a typical view only."
lappend lines "Margin: $margin ps, the hold margin that the top's repair keeps." ""
foreach name {COMPARE_LAYOUTS COMPARE_VIEWS} {
  if {[info exists ::env($name)]} { lappend lines "[string tolower [string range $name 8 end]]: $::env($name)" }
}
lappend lines ""

foreach corner $corners {
  lassign [read_table [file join $tables abstract_$corner.txt]] abstract_pins abstract_clocks
  lassign [read_table [file join $tables flat_$corner.txt]] flat_pins flat_clocks
  lappend lines "Corner $corner" ""
  lappend lines [format "%-10s %10s %10s %8s %10s  %-44s %s" class "abstract" "flat" "diff" "largest" "pin with the largest difference" "worst flat path"]
  foreach key {"in setup" "in hold" "out setup" "out hold"} {
    if {![dict exists $abstract_pins $key] || ![dict exists $flat_pins $key]} {
      fail "$corner $key: no paths in one of the views"
      continue
    }
    set abstract_entries [dict get $abstract_pins $key]
    set flat_entries [dict get $flat_pins $key]
    set abstract_worst [lindex [dict get $abstract_entries [worst $abstract_entries]] 0]
    set flat_pin [worst $flat_entries]
    lassign [dict get $flat_entries $flat_pin] flat_worst flat_start flat_end flat_sram
    set difference [expr {$abstract_worst - $flat_worst}]

    # the largest optimism at one pin timed in both views
    set largest -1e9
    set largest_pin ""
    set sram $flat_sram
    dict for {pin entry} $abstract_entries {
      if {![dict exists $flat_entries $pin]} continue
      set gap [expr {[lindex $entry 0] - [lindex [dict get $flat_entries $pin] 0]}]
      if {$gap > $largest} {
        set largest $gap
        set largest_pin $pin
      }
    }
    set estimate [expr {$sram ? " (estimate)" : ""}]
    lappend lines [format "%-10s %10.2f %10.2f %+8.2f %+10.2f  %-44s %s to %s%s" $key $abstract_worst $flat_worst \
      $difference $largest $largest_pin $flat_start $flat_end $estimate]
    set verdict [format "%s %s: abstract %.2f ps, flat %.2f ps, difference %+.2f ps, largest at a pin %+.2f ps%s" \
      $corner $key $abstract_worst $flat_worst $difference $largest $estimate]
    if {$difference > $margin} {
      fail "$verdict, optimistic beyond $margin ps"
    } else {
      say "ok   $verdict"
    }
  }

  # Clock arrival at the slice's registers: the earliest early and the
  # latest late arrival over the copies. The abstract is optimistic when it
  # puts the latest register earlier or the earliest later than flat timing.
  set abstract_early 1e9
  set abstract_late -1e9
  set flat_early 1e9
  set flat_late -1e9
  dict for {copy values} $abstract_clocks {
    set abstract_early [expr {min($abstract_early, [lindex $values 0])}]
    set abstract_late [expr {max($abstract_late, [lindex $values 1])}]
  }
  dict for {copy values} $flat_clocks {
    set flat_early [expr {min($flat_early, [lindex $values 0])}]
    set flat_late [expr {max($flat_late, [lindex $values 1])}]
  }
  if {[dict size $abstract_clocks] == 0 || [dict size $abstract_clocks] != [dict size $flat_clocks]} {
    fail "$corner: the clock arrivals of the copies are missing"
    continue
  }
  set early_gap [expr {$abstract_early - $flat_early}]
  set late_gap [expr {$flat_late - $abstract_late}]
  lappend lines "" [format "%-28s %10s %10s %8s" "clock arrival at registers" abstract flat diff]
  lappend lines [format "%-28s %10.2f %10.2f %+8.2f" "earliest, early" $abstract_early $flat_early [expr {$abstract_early - $flat_early}]]
  lappend lines [format "%-28s %10.2f %10.2f %+8.2f" "latest, late" $abstract_late $flat_late [expr {$abstract_late - $flat_late}]]
  foreach copy [lsort [dict keys $flat_clocks]] {
    lassign [dict get $abstract_clocks $copy] early late
    lassign [dict get $flat_clocks $copy] real_early real_late
    lappend lines [format "  %-26s %10s %10s %+8.2f %+8.2f" $copy [format %.2f/%.2f $early $late] \
      [format %.2f/%.2f $real_early $real_late] [expr {$early - $real_early}] [expr {$late - $real_late}]]
  }
  lappend lines ""
  set verdict [format "%s clock arrival: latest %.2f ps in the abstract, %.2f ps flat; earliest %.2f ps, %.2f ps flat" \
    $corner $abstract_late $flat_late $abstract_early $flat_early]
  if {$early_gap > $margin || $late_gap > $margin} {
    fail "$verdict, optimistic beyond $margin ps"
  } else {
    say "ok   $verdict"
  }
}

set stream [open $report_path w]
puts $stream [join $lines "\n"]
puts $stream [expr {$failures ? "Verdict: FAIL, $failures figures optimistic beyond $margin ps" : "Verdict: PASS, every figure within $margin ps"}]
close $stream
say "report in $report_path"
if {$failures} {
  say "$failures failed"
  exit 1
}
say "all passed"
