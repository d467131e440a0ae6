# Spare cell groups of the top

source [file join [file dirname [info script]] check_common.tcl]

set layout [check_read_layout]
set block [ord::get_db_block]
set level [$block getName]
set unit [$block getDbUnitsPerMicron]
puts "check: spare groups of $level from [file tail $layout]"

# Read the spine, the bus stage columns and the reach.
set spine [check_env CHECK_SPINE]
if {![string is list $spine] || [llength $spine] != 4 || [lsearch -not -regexp $spine {^[0-9.]+$}] >= 0} {
  check_abort "CHECK_SPINE must be x0 y0 x1 y1 in um, not '$spine'"
}
lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
set reach_limit [check_env CHECK_REACH_UM]
if {![string is double -strict $reach_limit]} {
  check_abort "CHECK_REACH_UM must be a distance in um, not '$reach_limit'"
}

# Read the used spares from the patch table, when one is given: rows of
# instance, pin, net before and net after, "-" for no net.
set used {}
set eco 0
if {[info exists ::env(CHECK_USED_SPARES)] && [string trim $::env(CHECK_USED_SPARES)] ne ""} {
  set eco 1
  set table_path [check_files $::env(CHECK_USED_SPARES)]
  set file [open $table_path]
  set number 0
  set rows 0
  while {[gets $file line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string match "#*" $text]} continue
    set fields [regexp -all -inline {\S+} $text]
    if {[llength $fields] != 4} {
      close $file
      check_abort "[file tail $table_path] line $number cannot be read: '$line'"
    }
    incr rows
    lassign $fields name pin from to
    if {[string match spare_* $name]} {
      if {[dict exists $used $name $pin]} {
        close $file
        check_abort "[file tail $table_path] line $number moves $name/$pin a second time"
      }
      dict set used $name $pin $to
    }
  }
  close $file
  if {$rows == 0} {
    check_abort "[file tail $table_path] lists no changes"
  }
  check_info "used list [file tail $table_path]: $rows rows, [dict size $used] spare cells"
}

# The bus stage columns are 12 um wide, centred at a quarter and three
# quarters of the die width, and stop 3 um short of the spine's edges.
set die_x0 [expr {double([[$block getDieArea] xMin]) / $unit}]
set die_width [expr {double([[$block getDieArea] xMax]) / $unit - $die_x0}]
set column_y0 [expr {$spine_y0 + 3.0}]
set column_y1 [expr {$spine_y1 - 3.0}]
if {[info exists ::env(CHECK_BUS_COLUMNS)] && [string trim $::env(CHECK_BUS_COLUMNS)] ne ""} {
  set column_xs $::env(CHECK_BUS_COLUMNS)
  if {![string is list $column_xs] || [llength $column_xs] != 4 || [lsearch -not -regexp $column_xs {^[0-9.]+$}] >= 0} {
    check_abort "CHECK_BUS_COLUMNS must be two pairs x0 x1 in um, not '$column_xs'"
  }
} else {
  set column_xs {}
  foreach centre [list [expr {$die_x0 + $die_width / 4}] [expr {$die_x0 + 3 * $die_width / 4}]] {
    lappend column_xs [expr {$centre - 6.0}] [expr {$centre + 6.0}]
  }
}
set columns {}
foreach {x0 x1} $column_xs {
  lappend columns [list $x0 $column_y0 $x1 $column_y1]
}
check_info [format "spine x %.2f to %.2f, y %.2f to %.2f um; bus columns x %s, y %.2f to %.2f um; reach %s um" \
  $spine_x0 $spine_x1 $spine_y0 $spine_y1 [join [lmap {x0 x1} $column_xs {format "%.2f to %.2f" $x0 $x1}] " and "] \
  $column_y0 $column_y1 $reach_limit]

# List the cells of one group by role.
set roles {
  inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L buf_1 BUFx2_ASAP7_75t_L
  nand_0 NAND2x1_ASAP7_75t_L nand_1 NAND2x1_ASAP7_75t_L
  nor_0 NOR2x1_ASAP7_75t_L nor_1 NOR2x1_ASAP7_75t_L
  xor_0 XOR2x1_ASAP7_75t_L andor_0 AO21x1_ASAP7_75t_L
  aoi_0 AOI21x1_ASAP7_75t_L oai_0 OAI21x1_ASAP7_75t_L
  flop_0 SDFHx1_ASAP7_75t_L flop_1 SDFHx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
}

# Convert, locate and list.
proc um {value} {
  expr {double($value) / $::unit}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc inside {inst area} {
  set box [$inst getBBox]
  lassign $area x0 y0 x1 y1
  expr {[um [$box xMin]] >= $x0 - 1e-6 && [um [$box xMax]] <= $x1 + 1e-6 &&
        [um [$box yMin]] >= $y0 - 1e-6 && [um [$box yMax]] <= $y1 + 1e-6}
}

proc overlaps {inst area} {
  set box [$inst getBBox]
  lassign $area x0 y0 x1 y1
  expr {[um [$box xMax]] > $x0 + 1e-6 && [um [$box xMin]] < $x1 - 1e-6 &&
        [um [$box yMax]] > $y0 + 1e-6 && [um [$box yMin]] < $y1 - 1e-6}
}

proc where {inst} {
  format "(%.2f, %.2f)" {*}[centre $inst]
}

proc such_as {items} {
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} { append text ", ..." }
  return $text
}

# Tell the top's own logic from fill, decap, taps and ties.
proc own_logic {master} {
  if {[$master isBlock]} { return 0 }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW} ||
      [string match ENDCAP* [$master getType]]} { return 0 }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL|TIE)} [$master getName]]}]
}

# Follow a clock net back through buffers, inverters and clock gates to an
# input port, and return the port, the cells passed and the gates among them.
proc trace_clock {net} {
  set gates 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $depth $gates] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "no driver of [$net getName]" $depth $gates] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    set clocks {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      lappend inputs $iterm
      if {[$mterm getSigType] eq "CLOCK"} { lappend clocks $iterm }
    }
    if {[llength $inputs] == 1 && [llength $clocks] == 0} {
      set next [lindex $inputs 0]
    } elseif {[llength $clocks] == 1 && [string match ICG* [$master getName]]} {
      set next [lindex $clocks 0]
      incr gates
    } else {
      return [list "[$inst getName] ([$master getName]), not a clock-tree cell" $depth $gates]
    }
    set net [$next getNet]
    if {$net eq "NULL"} { return [list "[$inst getName] with an open input" $depth $gates] }
  }
  return [list "a path of more than 64 cells" $depth $gates]
}

# Sort the instances into spare groups and the top's own cells.
set groups {}
set strays {}
set own_cells 0
set spare_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spare_cells
    if {[regexp {^spare_([cb][0-9]{2})_(.+)$} $name -> group role]} {
      dict set groups $group $role $inst
    } else {
      lappend strays $name
    }
  } elseif {[own_logic [$inst getMaster]]} {
    incr own_cells
  }
}
if {[llength $strays]} {
  check_fail "groups: [llength $strays] spare cells not named spare_<group>_<role>, such as [such_as $strays]"
}

# Compare each group with the cell list.
set whole {}
set short {}
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set faults {}
  foreach {role cell} $roles {
    if {![dict exists $cells $role]} {
      lappend faults "no $role"
    } elseif {[set kind [[[dict get $cells $role] getMaster] getName]] ne $cell} {
      lappend faults "$role is $kind"
    }
  }
  foreach role [dict keys $cells] {
    if {![dict exists $roles $role]} { lappend faults "extra $role" }
  }
  if {[llength $faults]} {
    lappend short "$group ([join $faults {, }])"
  } else {
    lappend whole $group
  }
}
set core_groups [llength [lsearch -all [dict keys $groups] c*]]
set bus_groups [llength [lsearch -all [dict keys $groups] b*]]
set total [expr {$own_cells + $spare_cells}]
set share [expr {$total ? 100.0 * $spare_cells / $total : 0.0}]
check_info [format "%d groups (%d core-clock, %d bus-clock), %d spare cells, %.2f%% of the top's %d own cells" \
  [dict size $groups] $core_groups $bus_groups $spare_cells $share $total]
if {[dict size $groups] == 0} {
  check_fail "groups: no spare cells in $level (no instance named spare_<group>_<role>)"
} elseif {[llength $short]} {
  check_fail "groups: [llength $short] of [dict size $groups] groups differ from the group's cell list, such as [such_as $short]"
} else {
  check_pass "groups: each of [dict size $groups] groups holds the 16 cells of a group"
}

# Print each group's extent and the clock net of its first flop.
foreach group [lsort [dict keys $groups]] {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach inst [dict values [dict get $groups $group]] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  set clock_net "-"
  if {[dict exists $groups $group flop_0]} {
    set iterm [[dict get $groups $group flop_0] findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set clock_net [[$iterm getNet] getName] }
  }
  check_info [format "%s: %2d cells in %.1f x %.1f um at (%.1f, %.1f), clock net %s" $group \
    [dict size [dict get $groups $group]] [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $clock_net]
}

# Name the pins of the later judgements: every spare's, or with a used list
# those that it leaves as they were.
set tie_kind [expr {$eco ? "spare inputs outside the used list" : "spare inputs"}]
set output_kind [expr {$eco ? "unused spare outputs" : "spare outputs"}]

# Check that each used spare is connected as the table says, the inputs that
# it moves off the tie-low net, and its output connected to another pin. An
# input that the table leaves out stays tied, as the ties check below wants.
set used_groups {}
if {$eco} {
  set absent {}
  set misplaced {}
  set tied {}
  set open {}
  dict for {name pins} $used {
    if {![regexp {^spare_([cb][0-9]{2})_(.+)$} $name -> group role] || ![dict exists $groups $group $role]} {
      lappend absent $name
      continue
    }
    dict lappend used_groups $group $role
    set inst [dict get $groups $group $role]
    set connections {}
    dict for {pin to} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend misplaced "$name/$pin (no such pin on [[$inst getMaster] getName])"
        continue
      }
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      if {$net ne $to} { lappend misplaced "$name/$pin (on $net, $to expected)" }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      lappend connections "[$mterm getName] $net"
      if {[$mterm getIoType] eq "INPUT"} {
        if {[string match flop_* $role] && [$mterm getName] eq "CLK"} continue
        set moved [expr {[dict exists $pins [$mterm getName]] && [dict get $pins [$mterm getName]] ne "spare_${group}_low"}]
        if {$net eq "spare_${group}_low" && $moved} { lappend tied "$name/[$mterm getName]" }
      } elseif {[$iterm isOutputSignal]} {
        if {$net eq "-" || [llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]] == 0} {
          lappend open "$name/[$mterm getName]"
        }
      }
    }
    check_info "used: $name ([[$inst getMaster] getName]) [join $connections {, }]"
  }
  if {[llength $absent]} {
    check_fail "used: [llength $absent] spares of the used list not in the layout's groups, such as [such_as $absent]"
  }
  if {[llength $misplaced]} {
    check_fail "used: [llength $misplaced] pins of used spares not on the used list's net, such as [such_as $misplaced]"
  }
  if {[llength $tied]} {
    check_fail "used: [llength $tied] moved inputs of used spares still on their group's tie-low net, such as [such_as $tied]"
  }
  if {[llength $open]} {
    check_fail "used: [llength $open] outputs of used spares open, such as [such_as $open]"
  }
  set left {}
  foreach group [lsort [dict keys $groups]] {
    if {![dict exists $used_groups $group]} { lappend left $group }
  }
  set used_text [join [lmap group [lsort [dict keys $used_groups]] {format "%s (%s)" $group [join [lsort [dict get $used_groups $group]] { }]}] ", "]
  if {![llength $absent] && ![llength $misplaced] && ![llength $tied] && ![llength $open]} {
    check_pass "used: each of [dict size $used] used spares connected as the used list says, its moved inputs off the tie-low net and its output connected"
  }
  check_pass "used groups: [dict size $used_groups], $used_text"
  check_pass "whole groups: [llength $left], [join $left { }]"
}

if {[dict size $groups]} {
  # Check that every input but a flop's clock is on its group's tie-low net.
  set untied {}
  set inputs 0
  dict for {group cells} $groups {
    dict for {role inst} $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[dict exists $used [$inst getName] [$mterm getName]]} continue
        if {[string match flop_* $role] && [$mterm getName] eq "CLK"} continue
        incr inputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend untied "[$inst getName]/[$mterm getName] (no net)"
        } elseif {[$net getName] ne "spare_${group}_low"} {
          lappend untied "[$inst getName]/[$mterm getName] (on [$net getName])"
        }
      }
    }
  }
  if {[llength $untied]} {
    check_fail "ties: [llength $untied] $tie_kind off their group's tie-low net, such as [such_as $untied]"
  } else {
    check_pass "ties: each of $inputs $tie_kind on its group's tie-low net"
  }

  # Check that each tie-low net is driven by its group's TIELO and reaches no other cell.
  set bad_ties {}
  dict for {group cells} $groups {
    set name spare_${group}_low
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend bad_ties "$name (missing)"
      continue
    }
    set drivers {}
    set foreign {}
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} { lappend drivers $pin }
      if {![string match spare_${group}_* [[$iterm getInst] getName]]} { lappend foreign $pin }
    }
    foreach bterm [$net getBTerms] { lappend foreign "port [$bterm getName]" }
    if {$drivers ne [list spare_${group}_tielo/L]} {
      lappend bad_ties "$name (driven by [expr {[llength $drivers] ? [join $drivers { and }] : {nothing}}])"
    } elseif {[llength $foreign]} {
      lappend bad_ties "$name (also reaches [such_as $foreign])"
    }
  }
  if {[llength $bad_ties]} {
    check_fail "ties: [llength $bad_ties] tie-low nets not driven by their group's TIELO alone, such as [such_as $bad_ties]"
  } else {
    check_pass "ties: each of [dict size $groups] tie-low nets driven by its group's TIELO and no other cell"
  }

  # Check that every output but the TIELO's has no net, or a net with no other pin.
  set driven {}
  set outputs 0
  dict for {group cells} $groups {
    dict for {role inst} $cells {
      if {$role eq "tielo" || [dict exists $used [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others > 0} {
          lappend driven "[$inst getName]/[[$iterm getMTerm] getName] (net [$net getName], $others other pins)"
        }
      }
    }
  }
  if {[llength $driven]} {
    check_fail "outputs: [llength $driven] $output_kind not open, such as [such_as $driven]"
  } else {
    check_pass "outputs: each of $outputs $output_kind open, the tie-high's included"
  }

  # Trace each flop's clock to its port, clk for c groups and bus_clk for b groups.
  set off_clock {}
  set flops 0
  set deepest 0
  set gated {}
  dict for {group cells} $groups {
    set wanted [expr {[string index $group 0] eq "c" ? "clk" : "bus_clk"}]
    dict for {role inst} $cells {
      if {![string match flop_* $role]} continue
      incr flops
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend off_clock "[$inst getName] (CLK open, $wanted expected)"
        continue
      }
      lassign [trace_clock [$iterm getNet]] source depth gates
      if {$gates} { lappend gated [$inst getName] }
      if {$source ne $wanted} {
        lappend off_clock "[$inst getName] (CLK traces to $source, $wanted expected)"
      } elseif {$depth == 0} {
        lappend off_clock "[$inst getName] (CLK on the port net of $wanted, not on its tree)"
      }
      set deepest [expr {max($deepest, $depth)}]
    }
  }
  if {[llength $gated]} {
    check_info "clock: [llength $gated] spare flops behind a clock gate, such as [such_as $gated]"
  }
  if {[llength $off_clock]} {
    check_fail "clock: [llength $off_clock] spare flops off their group's clock, such as [such_as $off_clock]"
  } else {
    check_pass "clock: each of $flops spare flops traced to its group's clock port, c groups to clk and b groups to bus_clk, through at most $deepest cells"
  }

  # Look for the flops in the flow's scan chain list, when one is given.
  if {[info exists ::env(CHECK_SCAN_CHAINS)] && $::env(CHECK_SCAN_CHAINS) ne ""} {
    set path [check_files $::env(CHECK_SCAN_CHAINS)]
    set file [open $path]
    set chain ""
    set chains {}
    set listed {}
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
      if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
        dict set chains $chain [list $length 0]
      } elseif {$chain ne "" && [regexp {^\s+(\S+)\s*$} $line -> flop]} {
        dict set listed $flop $chain
        dict set chains $chain [list [lindex [dict get $chains $chain] 0] [expr {[lindex [dict get $chains $chain] 1] + 1}]]
      } else {
        close $file
        check_abort "[file tail $path] line $number cannot be read: '$line'"
      }
    }
    close $file
    if {[dict size $chains] == 0} {
      check_abort "[file tail $path] lists no chains"
    }
    dict for {chain counts} $chains {
      lassign $counts length count
      if {$length != $count} {
        check_abort "[file tail $path] chain $chain lists $count flops under a length of $length"
      }
    }
    set absent 0
    dict for {flop chain} $listed {
      if {[$block findInst $flop] eq "NULL"} { incr absent }
    }
    if {$absent} {
      check_info "scan: $absent listed flops are not in the layout"
    }
    set chained {}
    dict for {group cells} $groups {
      dict for {role inst} $cells {
        if {[dict exists $listed [$inst getName]]} {
          lappend chained "[$inst getName] (chain [dict get $listed [$inst getName]])"
        }
      }
    }
    if {[llength $chained]} {
      check_fail "scan: [llength $chained] spare flops in the scan chain list, such as [such_as $chained]"
    } else {
      check_pass "scan: no spare flop among the [dict size $listed] flops of [dict size $chains] chains in [file tail $path]"
    }
  } else {
    check_info "scan: no chain list given, so only the tied scan inputs and open outputs keep the flops out"
  }

  # Check that every spare lies in the spine, b groups in a bus column and
  # c groups clear of both columns.
  set spine_area [list $spine_x0 $spine_y0 $spine_x1 $spine_y1]
  set outside {}
  set bus_out {}
  set core_in {}
  dict for {group cells} $groups {
    dict for {role inst} $cells {
      if {![inside $inst $spine_area]} { lappend outside "[$inst getName] [where $inst]" }
      set in_column 0
      set on_column 0
      foreach column $columns {
        if {[inside $inst $column]} { set in_column 1 }
        if {[overlaps $inst $column]} { set on_column 1 }
      }
      if {[string index $group 0] eq "b" && !$in_column} { lappend bus_out "[$inst getName] [where $inst]" }
      if {[string index $group 0] eq "c" && $on_column} { lappend core_in "[$inst getName] [where $inst]" }
    }
  }
  if {[llength $outside]} {
    check_fail "regions: [llength $outside] spare cells outside the spine, such as [such_as $outside]"
  }
  if {[llength $bus_out]} {
    check_fail "regions: [llength $bus_out] cells of b groups outside the bus columns, such as [such_as $bus_out]"
  }
  if {[llength $core_in]} {
    check_fail "regions: [llength $core_in] cells of c groups inside a bus column, such as [such_as $core_in]"
  }
  if {![llength $outside] && ![llength $bus_out] && ![llength $core_in]} {
    check_pass "regions: every spare cell in the spine, b groups in the bus columns and c groups clear of them"
  }
} else {
  check_info "ties, outputs, clock, scan and regions not judged without groups"
}

# The farthest cell of a group from a point, in Manhattan distance, is the
# largest of four differences in the rotated coordinates x+y and x-y, so
# keep each whole group's extremes there.
set extremes {c {} b {}}
foreach group $whole {
  set sum_low 1e9; set sum_high -1e9; set diff_low 1e9; set diff_high -1e9
  foreach inst [dict values [dict get $groups $group]] {
    lassign [centre $inst] x y
    set sum_low [expr {min($sum_low, $x + $y)}]
    set sum_high [expr {max($sum_high, $x + $y)}]
    set diff_low [expr {min($diff_low, $x - $y)}]
    set diff_high [expr {max($diff_high, $x - $y)}]
  }
  dict lappend extremes [string index $group 0] [list $group $sum_low $sum_high $diff_low $diff_high]
}

# Find for each own cell of the spine the nearest whole group of its kind.
set spine_cells 0
set column_cells 0
set unreached {}
set worst -1.0
set worst_cell ""
set left_unreached 0
set left_worst -1.0
set left_worst_cell ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![own_logic [$inst getMaster]]} continue
  lassign [centre $inst] x y
  if {$x < $spine_x0 || $x > $spine_x1 || $y < $spine_y0 || $y > $spine_y1} continue
  incr spine_cells
  set kind c
  foreach column $columns {
    lassign $column x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set kind b }
  }
  if {$kind eq "b"} { incr column_cells }
  set sum [expr {$x + $y}]
  set diff [expr {$x - $y}]
  set best 1e9
  set best_group ""
  set left_best 1e9
  set left_group ""
  foreach item [dict get $extremes $kind] {
    lassign $item group sum_low sum_high diff_low diff_high
    set far [expr {max($sum_high - $sum, $sum - $sum_low, $diff_high - $diff, $diff - $diff_low)}]
    if {$far < $best} {
      set best $far
      set best_group $group
    }
    if {$far < $left_best && ![dict exists $used_groups $group]} {
      set left_best $far
      set left_group $group
    }
  }
  if {$left_best > $left_worst} {
    set left_worst $left_best
    set left_worst_cell "[$inst getName] [format (%.2f,\ %.2f) $x $y] from $left_group"
  }
  if {$left_best > $reach_limit} { incr left_unreached }
  if {$best > $worst} {
    set worst $best
    set worst_cell "[$inst getName] [format (%.2f,\ %.2f) $x $y] from $best_group"
  }
  if {$best > $reach_limit} {
    lappend unreached [list [$inst getName] $x $y $kind $best $best_group]
  }
}
if {$spine_cells == 0} {
  check_abort "no cells of the top's own logic in the spine"
}
if {[llength $unreached]} {
  foreach item [lrange [lsort -real -decreasing -index 4 $unreached] 0 9] {
    lassign $item name x y kind best group
    set nearest [expr {$group eq "" ? "no whole $kind group" : [format "nearest whole %s group %s at %.1f um" $kind $group $best]}]
    check_info [format "unreached: %s at (%.2f, %.2f), %s" $name $x $y $nearest]
  }
  if {$worst_cell ne "" && $worst < 1e9} {
    check_info [format "worst reach %.1f um at %s" $worst $worst_cell]
  }
  set kinds [lsort -unique [lmap item $unreached {lindex $item 3}]]
  check_fail [format "reach: %d of %d spine cells without a whole %s group within %s um" \
    [llength $unreached] $spine_cells [join $kinds " or "] $reach_limit]
} else {
  check_pass [format "reach: each of %d spine cells (%d in the bus columns) has a whole group of its kind within %s um, worst %.1f um at %s" \
    $spine_cells $column_cells $reach_limit $worst $worst_cell]
}

# Report the reach that the unused groups leave for a later fix.
if {$eco && $left_worst < 1e9} {
  check_info [format "reach of the unused groups: %d of %d spine cells beyond %s um, worst %.1f um at %s" \
    $left_unreached $spine_cells $reach_limit $left_worst $left_worst_cell]
} elseif {$eco} {
  check_info "reach of the unused groups: some spine cells have no unused group of their kind"
}

check_done
