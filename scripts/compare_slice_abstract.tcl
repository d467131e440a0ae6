# Slice boundary timing, abstract or flat

source [file join [file dirname [info script]] check_common.tcl]

set view [check_env COMPARE_VIEW]
set corner [check_env COMPARE_CORNER]
set block_name [check_env COMPARE_BLOCK]
set out_path [check_env COMPARE_OUT]
puts "compare: $view timing of the $block_name boundary, $corner corner"

# Link the top from Liberty alone: in the abstract the slice is its
# Liberty cell, in the flat view its netlist.
foreach library [check_files [check_env COMPARE_LIBS]] {
  read_liberty $library
}
foreach netlist [check_files [check_env COMPARE_NETLISTS]] {
  read_verilog $netlist
}
link_design [check_env COMPARE_TOP]
set ::clock_tree_built 1
read_sdc [check_files [check_env COMPARE_SDC]]
set_propagated_clock [all_clocks]

# read the top's parasitics, and in the flat view each slice copy's
read_spef [check_files [check_env COMPARE_SPEF]]
set copies [get_cells -quiet -filter "ref_name == $block_name" *]
if {[llength $copies] != [check_env COMPARE_BLOCK_COPIES]} {
  check_abort "[llength $copies] copies of $block_name found, $::env(COMPARE_BLOCK_COPIES) expected"
}
set copy_names [lmap copy $copies { get_full_name $copy }]
if {$view eq "flat"} {
  set block_spef [check_files [check_env COMPARE_BLOCK_SPEF]]
  foreach copy $copy_names {
    read_spef -path $copy $block_spef
  }
}

# Return the copy that a pin lies in, or "" for a pin of the top's own.
proc copy_of {name} {
  foreach copy $::copy_names {
    if {[string first "$copy/" $name] == 0} { return $copy }
  }
  return ""
}

# Return 1 when a path starts or ends at an SRAM macro, which no path
# can pass through.
proc at_sram {path} {
  foreach end {startpoint endpoint} {
    set inst [get_cells -quiet -of_objects [get_property $path $end]]
    if {$inst eq ""} continue
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell ne "" && [get_property $cell is_memory]} { return 1 }
  }
  return 0
}

# the top's own registers, as startpoints and endpoints
set top_clock_pins {}
set top_data_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[copy_of [get_full_name $pin]] eq ""} { lappend top_clock_pins $pin }
}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[copy_of [get_full_name $pin]] eq ""} { lappend top_data_pins $pin }
}
check_info "[llength $top_clock_pins] top registers, [llength $copies] copies of $block_name"

# Time every slice boundary pin on the worst path from a top register
# into it (class in) and from it into a top register (class out). The
# clock pin, the reset and the ports that only the top's ports drive have
# no such path and are left out.
set table [open $out_path w]
puts $table "# $view $corner: class, kind, boundary pin, slack ps, startpoint, endpoint, at an SRAM"
set counts {}
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy] {
    set direction [get_property $pin direction]
    foreach {kind delay} {setup max hold min} {
      if {$direction eq "input"} {
        set class in
        if {$view eq "abstract"} {
          set paths [find_timing_paths -from $top_clock_pins -to $pin -path_delay $delay -group_path_count 1]
        } else {
          set paths [find_timing_paths -from $top_clock_pins -through $pin -path_delay $delay -group_path_count 1]
        }
      } else {
        set class out
        set paths [find_timing_paths -through $pin -to $top_data_pins -path_delay $delay -group_path_count 1]
      }
      if {[llength $paths] == 0} continue
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      puts $table [format "%s\t%s\t%s\t%.2f\t%s\t%s\t%d" $class $kind [get_full_name $pin] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [at_sram $path]]
      dict incr counts "$class $kind"
    }
  }
}
dict for {key count} $counts {
  check_info "$key: $count boundary pins timed"
}
foreach key {"in setup" "in hold" "out setup" "out hold"} {
  if {![dict exists $counts $key]} {
    check_abort "no $key paths across the $block_name boundary"
  }
}

# Return a value of a Liberty table of one input, interpolated linearly
# and held at its ends.
proc table_value {indices values point} {
  set last [expr {[llength $indices] - 1}]
  for {set index 1} {$index < $last && $point > [lindex $indices $index]} {incr index} {}
  set low [lindex $indices $index-1]
  set high [lindex $indices $index]
  set share [expr {min(1.0, max(0.0, ($point - $low) / ($high - $low)))}]
  expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}
}

# Clock arrival at the slice's registers. The flat view reads it at every
# register of each copy, macros apart. The abstract adds the clock tree
# paths of the slice's Liberty, at the pin's slew, to the arrival at the
# slice's clock pin.
set clock_port [check_env COMPARE_CLOCK_PIN]
if {$view eq "abstract"} {
  set stream [open [check_files [check_env COMPARE_BLOCK_LIB]]]
  set liberty [read $stream]
  close $stream
  set tree {}
  foreach bound {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $bound]
    if {![regexp $pattern $liberty -> template values]} {
      check_abort "no ${bound}_clock_tree_path in $::env(COMPARE_BLOCK_LIB)"
    }
    regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]+)"\)} $template] $liberty -> slews
    dict set tree $bound [list [split $slews ,] [split $values ,]]
  }
}
foreach copy $copy_names {
  if {$view eq "abstract"} {
    set pin [get_pins $copy/$clock_port]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set early_tree [table_value {*}[dict get $tree min] [get_property $pin slew_min_rise]]
    set late_tree [table_value {*}[dict get $tree max] [get_property $pin slew_max_rise]]
    puts $table [format "clock\t%s\t%.2f\t%.2f\tpin\t%.2f\t%.2f\ttree\t%.2f\t%.2f" $copy \
      [expr {$early + $early_tree}] [expr {$late + $late_tree}] $early $late $early_tree $late_tree]
    continue
  }
  set early {}
  set late {}
  set macro_early {}
  set macro_late {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[copy_of $name] ne $copy} continue
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set memory [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
    set rise_early [get_property $pin arrival_min_rise]
    set rise_late [get_property $pin arrival_max_rise]
    if {![string is double -strict $rise_late] || abs($rise_late) > 1e6} continue
    if {$memory} {
      lappend macro_early $rise_early
      lappend macro_late $rise_late
    } else {
      lappend early $rise_early
      lappend late $rise_late
    }
  }
  if {[llength $late] == 0} {
    check_abort "no register clock pins in $copy"
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts $table [format "clock\t%s\t%.2f\t%.2f\tmean\t%.2f\tregisters\t%d\tmacros\t%s\t%s" $copy \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean [llength $late] \
    [expr {[llength $macro_early] ? [format %.2f [tcl::mathfunc::min {*}$macro_early]] : "-"}] \
    [expr {[llength $macro_late] ? [format %.2f [tcl::mathfunc::max {*}$macro_late]] : "-"}]]
}
close $table
check_info "wrote $out_path"
check_done
