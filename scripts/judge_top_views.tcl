# Top Liberty views against the top's own timing

set failures 0
proc say {text} { puts "compare: $text" }
proc fail {text} {
  global failures
  puts "compare: FAIL $text"
  incr failures
}
proc cannot_run {text} {
  puts "compare: FAIL $text"
  puts "compare: cannot run"
  exit 1
}
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}
proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    cannot_run "$path is missing or empty"
  }
  return $path
}

set tables [need COMPARE_TABLES]
set views [need COMPARE_VIEWS]
set top [need COMPARE_TOP]
set corners [need COMPARE_CORNERS]
set margin [need COMPARE_MARGIN_PS]
set report_path [need COMPARE_REPORT]

# Read the timing arcs of a Liberty view: for each pin, related pin, timing
# type and bound, the template and values of each table, and each pin's
# own capacitance. A group with an sdf_cond holds the early times of a
# delay arc.
proc read_view {path} {
  set stream [open [need_file $path]]
  set text [read $stream]
  close $stream
  set templates {}
  set arcs {}
  set capacitances {}
  set template ""
  set pin ""
  set table ""
  set collected ""
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number

    # gather the values of a table, which may run over several lines
    if {$table ne ""} {
      append collected $line
      if {[string first ");" $line] < 0} continue
      set rows [regexp -all -inline {"[^"]*"} $collected]
      set values [lmap row $rows { split [string trim $row "\""] , }]
      set key [list $pin $related $type [expr {$early ? "early" : "late"}]]
      dict set arcs $key $table [list $table_template $values]
      set table ""
      continue
    }

    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      dict set templates $template {}
    } elseif {$template ne "" && [regexp {^\s*variable_(\d) : (\w+);} $line -> index variable]} {
      dict set templates $template variable_$index $variable
    } elseif {$template ne "" && [regexp {^\s*index_(\d)\("([^"]*)"\)} $line -> index values]} {
      dict set templates $template index_$index [split $values ,]
    } elseif {[regexp {^\s*(cell|type)\(} $line]} {
      set template ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set template ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(rise_|fall_|)capacitance : ([-0-9.eE]+);} $line -> edge value]} {
      dict set capacitances $pin [expr {$edge eq "" ? "both" : [string trimright $edge _]}] $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set early 0
    } elseif {[regexp {^\s*related_pin : "([^"]*)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table table_template]} {
      if {$pin eq "" || $type eq ""} {
        cannot_run "$path:$line_number: a table outside a pin's timing group"
      }
      set collected ""
    }
  }
  if {[dict size $arcs] == 0} {
    cannot_run "$path holds no timing arcs"
  }
  dict set templates scalar {}
  return [list $templates $arcs $capacitances]
}

# Interpolate linearly between the two nearest points of an index, or
# extrapolate from the end pair, as a timer does.
proc interpolate {indices values point} {
  set count [llength $indices]
  if {$count == 1} { return [lindex $values 0] }
  for {set index 0} {$index < $count - 2 && $point > [lindex $indices $index+1]} {incr index} {}
  set low [lindex $indices $index]
  set high [lindex $indices $index+1]
  set share [expr {($point - $low) / double($high - $low)}]
  expr {[lindex $values $index] + $share * ([lindex $values $index+1] - [lindex $values $index])}
}

# Look a table up at the named conditions.
proc lookup {templates entry conditions} {
  lassign $entry template rows
  if {![dict exists $templates $template]} {
    error "template $template is not defined"
  }
  set shape [dict get $templates $template]
  foreach axis {1 2} {
    if {![dict exists $shape variable_$axis]} continue
    set variable [dict get $shape variable_$axis]
    if {![dict exists $conditions $variable]} {
      error "no condition for $variable"
    }
    set point($axis) [dict get $conditions $variable]
    set index($axis) [dict get $shape index_$axis]
  }
  if {![info exists point(1)]} { return [lindex $rows 0 0] }
  if {![info exists point(2)]} {
    if {[llength $rows] == 1} { return [interpolate $index(1) [lindex $rows 0] $point(1)] }
    return [interpolate $index(1) [lmap row $rows { lindex $row 0 }] $point(1)]
  }
  set column {}
  foreach row $rows {
    lappend column [interpolate $index(2) $row $point(2)]
  }
  interpolate $index(1) $column $point(1)
}

# Read one session's table of the top's own figures.
proc read_table {path} {
  set stream [open [need_file $path]]
  set rows {}
  set derates {}
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      derate { set derates [list early [lindex $fields 1] late [lindex $fields 2]] }
      load {}
      default {
        if {[llength $fields] != 9} { cannot_run "$path: unparsed line '$line'" }
        lappend rows $fields
      }
    }
  }
  close $stream
  if {[llength $derates] == 0} { cannot_run "$path gives no derates" }
  return [list $rows $derates]
}

# The view's arc for each class of figure, the sign of optimism, and
# whether a timer derates it.
set classes {
  setup      {setup_rising        late  constraint +1 0}
  hold       {hold_rising         late  constraint +1 0}
  output_max {rising_edge         late  cell       +1 late}
  output_min {rising_edge         early cell       -1 early}
  tree_max   {max_clock_tree_path late  cell       +1 0}
  tree_min   {min_clock_tree_path late  cell       -1 0}
}
set class_names {
  setup "setup requirement" hold "hold requirement" output_max "clock to output, latest"
  output_min "clock to output, earliest" tree_max "clock arrival, latest register" tree_min "clock arrival, earliest register"
}

proc group_of {port} {
  regsub {\[\d+\]$} $port {} group
  return $group
}

set lines {}
lappend lines "$top Liberty views against the top's own timing" ""
lappend lines "Each figure of the view is read from its tables at the slews and the load of the session,"
lappend lines "the delay arcs with the cell derates of the constraints, which a timer applies to them. The"
lappend lines "top's own figures come from its final netlist, parasitics and constraints, one corner a"
lappend lines "session, from the clock edge at the port with no input or output delay. A difference is"
lappend lines "signed so that a positive one means the view is optimistic: a smaller setup or hold"
lappend lines "requirement, a shorter latest or longer earliest clock to output, a later earliest or an"
lappend lines "earlier latest register. The last column of a delay figure gives the largest difference"
lappend lines "with the delay arcs read without the derates, as a timer that left them out would read"
lappend lines "them. Margin: $margin ps." ""
if {[info exists ::env(COMPARE_SESSION)]} { lappend lines "session: $::env(COMPARE_SESSION)" }
lappend lines "views: $views" ""

foreach corner $corners {
  set view_path [file join $views ${top}_$corner.lib]
  lassign [read_view $view_path] templates arcs capacitances
  lassign [read_table [file join $tables top_$corner.txt]] rows derates
  say "$corner: [llength $rows] figures of the top, $view_path"

  set worst {}
  set groups {}
  set group_counts {}
  set written {}
  set timed {}
  set bounds {}
  set bound_ports {}
  set slices {}
  set missing 0
  foreach row $rows {
    lassign $row class port clock transition slew figure clock_slew condition end
    if {$class eq "bound"} {
      dict set bound_ports [list $port $clock] 1
      if {![dict exists $bounds $port] || $figure > [lindex [dict get $bounds $port] 0]} {
        dict set bounds $port [list $figure $clock $transition $slew $end]
      }
      continue
    }
    if {[string match slices_* $class]} {
      if {$transition eq "rise"} { lappend slices [list $class $clock $slew $figure $end] }
      continue
    }
    if {![dict exists $classes $class]} { cannot_run "unknown class $class in the table of $corner" }
    lassign [dict get $classes $class] type bound kind sign derate
    set related [expr {[string match tree_* $class] ? "" : $clock}]
    set key [list $port $related $type $bound]
    if {$class eq "output_min" && ![dict exists $arcs $key]} {
      set key [list $port $related $type late]
    }
    set table [expr {$kind eq "cell" ? "cell_$transition" : "${transition}_constraint"}]
    if {![dict exists $arcs $key $table]} {
      if {$missing < 5} { fail "$corner $class: the view has no $table arc of $port against $clock" }
      incr missing
      continue
    }
    dict set timed [list $port $clock $type] 1

    # A timer loads an output with the pin's own capacitance as well.
    set load $condition
    if {$kind eq "cell" && ![string match tree_* $class]} {
      foreach edge [list $transition both] {
        if {[dict exists $capacitances $port $edge]} {
          set load [expr {$condition + [dict get $capacitances $port $edge]}]
          break
        }
      }
    }
    set conditions [dict create related_pin_transition $clock_slew input_net_transition $clock_slew \
      constrained_pin_transition $condition total_output_net_capacitance $load]
    if {[catch {lookup $templates [dict get $arcs $key $table] $conditions} raw]} {
      cannot_run "$corner $class $port: $raw"
    }
    set view [expr {$derate eq "0" ? $raw : $raw * [dict get $derates $derate]}]
    set difference [expr {$sign * ($figure - $view)}]
    set entry [list $difference $view $figure $port $transition $slew $end]

    # keep the largest difference per class and per group
    if {![dict exists $worst $class] || $difference > [lindex [dict get $worst $class] 0]} {
      dict set worst $class $entry
    }
    set group [list $class [group_of $port] $clock]
    if {![dict exists $groups $group] || $difference > [lindex [dict get $groups $group] 0]} {
      dict set groups $group $entry
    }
    dict incr group_counts $group
    if {$derate ne "0"} {
      set as_written [expr {$sign * ($figure - $raw)}]
      if {![dict exists $written $class] || $as_written > [dict get $written $class]} {
        dict set written $class $as_written
      }
    }
  }
  if {$missing} { fail "$corner: $missing figures of the top have no arc in the view" }

  # Every arc of the view must stand for a path of the top, and be of a
  # kind that the comparison reads.
  set untimed 0
  dict for {key arc_tables} $arcs {
    lassign $key port related type bound
    if {$type in {min_clock_tree_path max_clock_tree_path min_pulse_width minimum_period}} continue
    if {$type ni {setup_rising hold_rising rising_edge}} {
      fail "$corner: the view has a $type arc of $port, which the comparison does not read"
      continue
    }
    if {[dict exists $timed [list $port $related $type]]} continue
    if {[dict exists $bound_ports [list $port $related]]} continue
    if {$untimed < 5} { fail "$corner: the view has a $type arc of $port against $related, and the top no such path" }
    incr untimed
  }
  if {$untimed > 5} { fail "$corner: $untimed arcs of the view have no path of the top" }

  lappend lines "Corner $corner" ""
  lappend lines [format "%-34s %9s %9s %9s  %s" "figure" "view" "top" "diff" "where the difference is largest"]
  dict for {class name} $class_names {
    if {![dict exists $worst $class]} {
      fail "$corner: no $name figures"
      continue
    }
    lassign [dict get $worst $class] difference view figure port transition slew end
    set line [format "%-34s %9.2f %9.2f %+9.2f  %s %s, slew %s ps (%s)" $name $view $figure $difference \
      $port $transition $slew $end]
    if {[dict exists $written $class]} {
      append line [format ", without the derates %+.2f" [dict get $written $class]]
    }
    lappend lines $line
    set verdict [format "%s %s: largest difference %+.2f ps at %s %s, slew %s ps, view %.2f ps, top %.2f ps" \
      $corner $class $difference $port $transition $slew $view $figure]
    if {[dict exists $written $class]} {
      append verdict [format " (%+.2f ps without the timer's derates)" [dict get $written $class]]
    }
    if {$difference > $margin} {
      fail "$verdict, optimistic beyond $margin ps"
    } else {
      say "ok   $verdict"
    }
  }

  # figures that the view does not hold
  lappend lines ""
  dict for {port entry} $bounds {
    lassign $entry figure clock transition slew end
    lappend lines [format "Not compared: %s, bounded as a wire rather than timed against %s, reaches %s in at most %.2f ps (%s, slew %s ps)." \
      $port $clock $end $figure $transition $slew]
  }
  foreach entry $slices {
    lassign $entry class clock slew figure end
    lappend lines [format "Not in the view: the %s arrival at the slices' registers on %s, %.2f ps at slew %s ps (%s)." \
      [expr {$class eq "slices_tree_max" ? "latest late" : "earliest early"}] $clock $figure $slew $end]
  }

  # the largest difference of each port group
  lappend lines "" [format "%-28s %-18s %-8s %7s %9s %9s %9s  %s" "figure" "group" "clock" "figures" "view" "top" "diff" "at"]
  foreach class [dict keys $class_names] {
    foreach group [lsort [dict keys $groups]] {
      if {[lindex $group 0] ne $class} continue
      lassign [dict get $groups $group] difference view figure port transition slew
      set count [dict get $group_counts $group]
      lappend lines [format "%-28s %-18s %-8s %7d %9.2f %9.2f %+9.2f  %s %s, slew %s ps" $class [lindex $group 1] \
        [lindex $group 2] $count $view $figure $difference $port $transition $slew]
    }
  }
  lappend lines ""
}

set stream [open $report_path w]
puts $stream [join $lines "\n"]
puts $stream [expr {$failures ? "Verdict: FAIL, $failures checks failed" : "Verdict: PASS, every figure within $margin ps"}]
close $stream
say "report in $report_path"
if {$failures} {
  say "$failures failed"
  exit 1
}
say "all passed"
