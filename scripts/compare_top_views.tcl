# Top boundary timing for its Liberty views

source [file join [file dirname [info script]] check_common.tcl]

set corner [check_env COMPARE_CORNER]
set block_name [check_env COMPARE_BLOCK]
set out_path [check_env COMPARE_OUT]
set load [check_env COMPARE_LOAD_FF]
set slews [check_env COMPARE_SLEWS_PS]
set flat [expr {[info exists ::env(COMPARE_BLOCK_SPEF)] && $::env(COMPARE_BLOCK_SPEF) ne ""}]
puts "compare: the top's own timing at its ports, $corner corner, [expr {$flat ? {flat} : {slices by their Liberty}}]"

# link the top, with the slices as netlists or as Liberty cells
foreach library [check_files [check_env COMPARE_LIBS]] {
  read_liberty $library
}
foreach netlist [check_files [check_env COMPARE_NETLISTS]] {
  read_verilog $netlist
}
link_design [check_env COMPARE_TOP]
set ::clock_tree_built 1
set sdc_path [check_files [check_env COMPARE_SDC]]
read_sdc $sdc_path
set_propagated_clock [all_clocks]
read_spef [check_files [check_env COMPARE_SPEF]]

# read each slice copy's parasitics in the flat view
set copies [get_cells -quiet -filter "ref_name == $block_name" *]
if {[llength $copies] != [check_env COMPARE_BLOCK_COPIES]} {
  check_abort "[llength $copies] copies of $block_name found, $::env(COMPARE_BLOCK_COPIES) expected"
}
set copy_names [lmap copy $copies { get_full_name $copy }]
if {$flat} {
  set block_spef [check_files $::env(COMPARE_BLOCK_SPEF)]
  foreach copy $copy_names {
    read_spef -path $copy $block_spef
  }
}

# Take the cell delay derates from the constraints. A timer applies them to
# the view's delay arcs, but not to its checks or its clock tree paths.
set derates {early 1.0 late 1.0}
set stream [open $sdc_path]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$} $line -> bound value]} {
    dict set derates $bound $value
  }
}
close $stream
check_info "cell delay derates of the constraints: early [dict get $derates early], late [dict get $derates late]"

# Return 1 for a pin inside a slice copy.
proc in_copy {name} {
  foreach copy $::copy_names {
    if {[string first "$copy/" $name] == 0} { return 1 }
  }
  return 0
}

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# time every output at the load that the specification gives its ports
set_load $load [all_outputs]

set clock_ports {}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
    dict set clock_sources [get_name $clock] $source
  }
}
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} { lappend inputs $port }
}
set outputs [all_outputs]
check_info "[llength $inputs] inputs, [llength $outputs] outputs, clocks [dict values $clock_ports]"

set table [open $out_path w]
puts $table "# top $corner, [expr {$flat ? {flat} : {abstract}}]: class, port, clock, transition, slew ps, figure ps, clock slew ps, data slew or load, path end"
puts $table "derate\t[dict get $derates early]\t[dict get $derates late]"
puts $table "load\t$load"
set counts {}

foreach slew $slews {
  set_input_transition $slew [all_inputs]
  check_info "input and clock slew $slew ps ([elapsed])"

  # Setup and hold requirement of each input against the clock edge at its
  # port, from the path that starts at the port: the arrival at the
  # register less the port's own input delay, against the capture clock's
  # latency and the register's check.
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {kind delay} {setup max hold min} {
      foreach transition {rise fall} {
        foreach clock [all_clocks] {
          set paths [find_timing_paths -${transition}_from $port -to $clock -path_delay $delay -group_path_count 1]
          if {[llength $paths] == 0} continue
          set path [lindex $paths 0]
          set start [[lindex [$path points] 0] arrival]
          set data [expr {[$path data_arrival_time] - $start}]
          set clock_slew [get_property [dict get $clock_sources [get_name $clock]] slew_max_rise]
          set data_slew [get_property $port slew_max_$transition]
          set end [get_full_name [get_property $path endpoint]]

          # An input bounded as a wire carries no requirement against the clock.
          if {[$path is_path_delay]} {
            puts $table [format "bound\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $name [get_name $clock] $transition $slew \
              [ps $data] $clock_slew $data_slew $end]
            continue
          }
          if {$kind eq "setup"} {
            set figure [expr {$data - [$path target_clk_delay] + [$path margin]}]
          } else {
            set figure [expr {[$path target_clk_delay] + [$path margin] - $data}]
          }
          puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $kind $name [get_name $clock] $transition $slew \
            [ps $figure] $clock_slew $data_slew $end]
          dict incr counts $kind
        }
      }
    }
  }

  check_info "inputs timed at slew $slew ps ([elapsed])"

  # Clock to output of each output, latest and earliest, from the clock
  # edge at its port. The launching clock is taken from the path, since a
  # search from every register of a clock is slow on the flat top.
  foreach port $outputs {
    set name [get_full_name $port]
    foreach {kind delay} {output_max max output_min min} {
      foreach transition {rise fall} {
        foreach path [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1] {
          set clock [$path source_clk]
          if {$clock eq "NULL" || $clock eq ""} continue
          set edge [lindex [$clock waveform] 0]
          set clock_slew [get_property [dict get $clock_sources [get_name $clock]] slew_max_rise]
          puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $kind $name [get_name $clock] $transition $slew \
            [ps [expr {[$path data_arrival_time] - $edge}]] $clock_slew $load \
            [get_full_name [get_property $path startpoint]]]
          dict incr counts $kind
        }
      }
    }
  }
  check_info "outputs timed at slew $slew ps ([elapsed])"

  # Clock arrival at the top's own registers: the earliest early and the
  # latest late arrival, rise and fall, from the edge at the clock port.
  # The slices' registers are listed apart, since the views leave them out.
  dict for {port_name clock_name} $clock_ports {
    set port [get_ports $port_name]
    set span {}
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
      set pin_name [get_full_name $pin]
      if {[in_copy $pin_name]} {
        if {!$flat} continue
        set owner slices
      } else {
        set owner top
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {![get_property $cell is_sequential] && ![get_property $cell is_memory]} continue
      }
      dict incr registers $owner
      foreach {key property} {tree_min,rise arrival_min_rise tree_min,fall arrival_min_fall
          tree_max,rise arrival_max_rise tree_max,fall arrival_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} continue
        set value [expr {$value - [get_property $port $property]}]
        set entry "$owner,$key"
        if {![dict exists $span $entry]} {
          dict set span $entry [list $value $pin_name]
          continue
        }
        set known [lindex [dict get $span $entry] 0]
        if {[string match tree_min* $key] ? $value < $known : $value > $known} {
          dict set span $entry [list $value $pin_name]
        }
      }
    }
    if {![dict exists $registers top]} {
      check_abort "no registers of the top's own on $clock_name"
    }
    set clock_slew [get_property $port slew_max_rise]
    dict for {entry found} $span {
      lassign [split $entry ,] owner class transition
      lassign $found value pin_name
      if {$owner eq "slices"} { set class "slices_$class" }
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%s\t%d\t%s" $class $port_name $clock_name $transition $slew \
        $value $clock_slew [dict get $registers $owner] $pin_name]
    }
    check_info "$clock_name at slew $slew ps: [dict get $registers top] registers of the top's own ([elapsed])"
  }
}
close $table

dict for {kind count} $counts {
  check_info "$kind: $count figures"
}
foreach kind {setup hold output_max output_min} {
  if {![dict exists $counts $kind]} {
    check_abort "no $kind paths at the top's ports"
  }
}
check_info "wrote $out_path"
check_done
