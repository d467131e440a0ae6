# Derated clock tree paths of a timing view

# The model writer gives a view's min and max clock tree paths without the
# derates, although its checks carry them, so the view puts the block's
# latest register some 9% early. Measure the earliest early and the latest
# late register arrival at each input slew of the tables, with the derates
# of the session, and write them into the view.
set view_path $::env(VIEW_LIB_OUT)
set stream [open $view_path]
set liberty [read $stream]
close $stream

# Return the earliest early and latest late arrival, rise and fall, over
# the register clock pins of a clock, from the edge at its port. The clock
# pins of hardened blocks are left out, as the model writer leaves them.
proc tree_span {clock port} {
  set span {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_sequential] && ![get_property $cell is_memory]} continue
    foreach {key property pick} {min_rise arrival_min_rise min min_fall arrival_min_fall min
        max_rise arrival_max_rise max max_fall arrival_max_fall max} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} continue
      set value [expr {$value - [get_property $port $property]}]
      if {![dict exists $span $key]} {
        dict set span $key $value
      } else {
        dict set span $key [tcl::mathfunc::$pick [dict get $span $key] $value]
      }
    }
  }
  return $span
}

# Replace the values of the first table after a position, within a bound.
proc replace_table {text from to group values} {
  set at [string first "${group}(" $text $from]
  if {$at < 0 || $at > $to} { error "views: no $group table in the clock tree path" }
  set open [string first "values(\"" $text $at]
  set close [string first "\")" $text $open]
  string replace $text [expr {$open + 8}] [expr {$close - 1}] [join $values ,]
}

foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set pin_at [string first "pin(\"$name\")" $liberty]
    if {$pin_at < 0} continue
    foreach bound {min max} {
      set group_at [string first "timing_type : ${bound}_clock_tree_path;" $liberty $pin_at]
      set next_pin [string first "\n    pin(" $liberty [expr {$pin_at + 1}]]
      if {$group_at < 0 || ($next_pin >= 0 && $group_at > $next_pin)} {
        error "views: no ${bound}_clock_tree_path on pin $name of $view_path"
      }
      if {![regexp -start $group_at {cell_rise\((\w+)\)} $liberty -> template]} {
        error "views: no table in the ${bound}_clock_tree_path of $name"
      }
      regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]+)"\)} $template] $liberty -> slews
      set rise {}
      set fall {}
      foreach slew [split $slews ,] {
        set_input_transition $slew $port
        set span [tree_span $clock $port]
        lappend rise [format %.2f [dict get $span ${bound}_rise]]
        lappend fall [format %.2f [dict get $span ${bound}_fall]]
      }
      set_input_transition 0 $port
      set group_end [string first "\n      \}" $liberty $group_at]
      set liberty [replace_table $liberty $group_at $group_end cell_rise $rise]
      set liberty [replace_table $liberty $group_at $group_end cell_fall $fall]
      puts "views: $name ${bound}_clock_tree_path with derates, rise [lindex $rise 0] to [lindex $rise end] ps"
    }
  }
}

set stream [open $view_path w]
puts -nonewline $stream $liberty
close $stream
