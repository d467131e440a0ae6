# Clock slew at every clock-tree pin

source [file join [file dirname [info script]] check_common.tcl]

set limit [check_env CHECK_CLOCK_SLEW_PS]
set label "[check_env CHECK_MODE] [check_env CHECK_CORNER]"
set report_path [check_env CHECK_REPORT]
check_load_layout
set block [ord::get_db_block]
puts "check: clock slew, $label, limit $limit ps"

# Kind of a clock-tree cell, from its Liberty cell.
proc tree_kind {master} {
  set cell [check_lib_cell $master]
  if {$cell eq ""} { return "" }
  if {[get_property $cell is_clock_gate]} { return gate }
  if {[get_property $cell is_sequential]} { return register }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return logic
}

# Walk the tree from each clock source port: through buffers, inverters,
# gates and other logic, to register and macro clock pins.
set kinds {}
set pending {}
set seen_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      check_abort "clock [get_name $clock] has no net at [get_full_name $source]"
    }
    dict set kinds [$bterm getName] port
    lappend pending [$bterm getNet]
  }
}
set no_liberty {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  foreach bterm [$net getBTerms] {
    dict set kinds [$bterm getName] port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      dict set kinds $pin macro
      continue
    }
    set kind [tree_kind $master]
    if {$kind eq ""} {
      lappend no_liberty $pin
      continue
    }
    dict set kinds $pin $kind
    if {$kind eq "register"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set kinds "[$inst getName]/[[$output getMTerm] getName]" "$kind output"
        lappend pending [$output getNet]
      }
    }
  }
}
if {[llength $no_liberty]} {
  check_abort "[llength $no_liberty] clock pins on cells without Liberty, such as [lindex $no_liberty 0]"
}

# Every pin that timing places in a clock network must be in the walked tree.
set strays {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $kinds $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [get_property $pin clocks]]} { lappend strays $name }
  }
}
if {[llength $strays]} {
  check_fail "[llength $strays] pins carry a clock outside the walked tree, such as [lindex $strays 0]"
} else {
  check_pass "[dict size $kinds] clock-tree pins, the same set that timing sees"
}

# Every net of the tree must carry extracted parasitics.
set bare {}
foreach driver [check_unannotated_drivers] {
  if {[dict exists $kinds $driver]} { lappend bare $driver }
}
if {[llength $bare]} {
  check_fail "[llength $bare] clock nets without parasitics, such as the one driven by [lindex $bare 0]"
} else {
  check_pass "every clock-tree net annotated from [file tail $::env(CHECK_SPEF)]"
}

# Read the slew at each pin and list every pin in the report.
set over {}
set unread {}
set worst {}
set count {}
set report [open $report_path w]
puts $report "# clock slew, $label, limit $limit ps: pin, kind, slew in ps"
foreach name [lsort [dict keys $kinds]] {
  set kind [dict get $kinds $name]
  set pin [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
  if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
    lappend unread $name
    puts $report "$name\t$kind\tunread"
    continue
  }
  puts $report [format "%s\t%s\t%.2f" $name $kind $slew]
  dict incr count $kind
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$slew > $limit} { lappend over [list $name $kind $slew] }
}
close $report

foreach kind [lsort [dict keys $count]] {
  lassign [dict get $worst $kind] slew name
  check_info [format "%-16s %5d pins, worst %5.1f ps at %s" $kind [dict get $count $kind] $slew $name]
}
if {[llength $unread]} {
  check_fail "[llength $unread] clock-tree pins without a slew, such as [lindex $unread 0]"
}
foreach item [lrange [lsort -real -decreasing -index 2 $over] 0 19] {
  check_info [format "over: %s (%s) %.1f ps" {*}$item]
}
if {[llength $over]} {
  check_fail "$label: [llength $over] clock-tree pins over $limit ps"
} else {
  check_pass "$label: every clock-tree pin at most $limit ps"
}

# Compare the worst pin with the base layout's, given as a figure or read
# from the base's report of the same mode and corner, and give the share of
# the base's margin under the limit that the change took.
set base_given [expr {[info exists ::env(CHECK_BASE_SLEW_PS)] && [string trim $::env(CHECK_BASE_SLEW_PS)] ne ""}]
set base_report [expr {[info exists ::env(CHECK_BASE_REPORT)] && [string trim $::env(CHECK_BASE_REPORT)] ne ""}]
if {$base_given || $base_report} {
  set margin [check_env CHECK_MARGIN_PS]
  if {![string is double -strict $margin] || $margin <= 0} {
    check_abort "CHECK_MARGIN_PS must be a margin in ps, not '$margin'"
  }
  if {$base_given} {
    set base_slew [string trim $::env(CHECK_BASE_SLEW_PS)]
    if {![string is double -strict $base_slew]} {
      check_abort "CHECK_BASE_SLEW_PS must be a slew in ps, not '$base_slew'"
    }
    set base_text [format "the base's %.2f ps" $base_slew]
  } else {
    set path [check_files $::env(CHECK_BASE_REPORT)]
    set file [open $path]
    set base_slew ""
    set base_pin ""
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {$number == 1} {
        if {![string match "# clock slew, $label, *" $line]} {
          close $file
          check_abort "[file tail $path] is not a report of $label: '$line'"
        }
        continue
      }
      set fields [split $line "\t"]
      if {[llength $fields] != 3} {
        close $file
        check_abort "[file tail $path] line $number cannot be read: '$line'"
      }
      lassign $fields pin kind slew
      if {![string is double -strict $slew]} continue
      if {$base_slew eq "" || $slew > $base_slew} {
        set base_slew $slew
        set base_pin $pin
      }
    }
    close $file
    if {$base_slew eq ""} {
      check_abort "[file tail $path] holds no clock-tree slew"
    }
    set base_text [format "the base's %.2f ps at %s" $base_slew $base_pin]
  }
  set worst_slew -1.0
  set worst_pin ""
  dict for {kind item} $worst {
    lassign $item slew name
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
  }
  if {$worst_pin eq ""} {
    check_abort "no clock-tree pin has a slew to compare with the base"
  }
  set taken [expr {max(0.0, $worst_slew - $base_slew)}]
  set message [format "margin: %s worst clock-tree pin %.2f ps at %s against %s, used %.2f ps of the %.2f ps margin (%.0f%%)" \
    $label $worst_slew $worst_pin $base_text $taken $margin [expr {100.0 * $taken / $margin}]]
  if {[llength $over]} {
    check_info $message
  } else {
    check_pass $message
  }
}
check_done
