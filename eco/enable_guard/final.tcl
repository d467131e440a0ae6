# Enable guard: the final database of the fixed top

source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env(ECO_SLOW_LIBS) { read_liberty $library }
read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $::env(ECO_PATCH_TCL)

# the patch's nets and their routed entries in the spliced DEF
set patch_nets [dict create]
set listing [open $::env(ECO_NETS)]
while {[gets $listing line] >= 0} { dict set patch_nets [lindex $line 0] [lindex $line 1] }
close $listing

set entries [dict create]
set def [open $::env(ECO_DEF)]
set inside 0
set name ""
while {[gets $def line] >= 0} {
  if {[string match "NETS *" $line]} { set inside 1; continue }
  if {[string match "END NETS*" $line]} break
  if {!$inside} continue
  if {$name eq "" && [regexp {^\s*- (\S+)} $line -> found]} {
    set name $found
    set text ""
  }
  if {$name ne ""} {
    append text " " [string trim $line]
    if {[string index [string trimright $line] end] eq ";"} {
      if {[dict exists $patch_nets $name]} { dict set entries $name $text }
      set name ""
    }
  }
}
close $def

# Draw one net's wire from its DEF entry, path by path, as the DEF reader
# does, so that the database writes the same DEF again.
proc draw {net text} {
  global block tech
  set routing [string range $text [expr {[string first "+ ROUTED" $text] + 8}] end]
  set routing [string trimright [string trim $routing] " ;"]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path [split [regsub -all { NEW } $routing "\x01"] "\x01"] {
    set words [regexp -all -inline {\([^)]*\)|\S+} $path]
    set layer [$tech findLayer [lindex $words 0]]
    if {$layer eq "NULL"} { error "final: no layer [lindex $words 0] in [$net getName]" }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    for {set index 1} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[string index $word 0] eq "("} {
        set point [string trim $word "() "]
        if {[lindex $point 0] ne "*"} { set x [lindex $point 0] }
        if {[lindex $point 1] ne "*"} { set y [lindex $point 1] }
        if {[llength $point] > 2} {
          $encoder addPoint $x $y [lindex $point 2]
        } else {
          $encoder addPoint $x $y
        }
      } elseif {$word eq "RECT"} {
        incr index
        lassign [string trim [lindex $words $index] "() "] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      } else {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $word]
          if {$via eq "NULL"} { error "final: no via $word in [$net getName]" }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

dict for {name kind} $patch_nets {
  if {![dict exists $entries $name]} { error "final: the spliced DEF has no routed entry for $name" }
  draw [$block findNet $name] [dict get $entries $name]
  puts "final: drew $name ($kind)"
}

write_db $::env(ECO_OUT)
write_verilog $::env(ECO_VERILOG) -remove_cells [find_physical_only_masters]

# The DEF of the database, without its routing obstructions as the flow
# writes it, must equal the spliced DEF.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_CHECK_DEF)
puts "final: wrote $::env(ECO_OUT), $::env(ECO_VERILOG) and $::env(ECO_CHECK_DEF)"
