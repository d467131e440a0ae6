# Global-route margin of a level

# Read the global route stage's log and judge the final route, the last
# global route of the stage (the one after the repairs on its parasitics):
# no gcell edge may exceed the adjusted capacity, which leaves the free
# tracks that a metal-only fix needs. The first pass is reported too. The
# router's message for edges over the adjusted capacity is given as a
# pattern whose two groups are the count of edges and of tracks.

source [file join [file dirname [info script]] check_common.tcl]

set log [check_env CHECK_GRT_LOG]
set pattern [check_env CHECK_GRT_OVER_RE]
if {![file readable $log]} { check_abort "no global route log $log" }
set stream [open $log]
set lines [split [read $stream] \n]
close $stream
puts "check: global-route margin from $log"

# the routes of the stage in order, each with the last such message that
# follows it
set routes {}
set finished 0
foreach line $lines {
  if {[regexp {^global_route( |$)} $line]} {
    if {[regexp -- {-start_incremental} $line]} continue
    lappend routes [list [expr {[regexp -- {-end_incremental} $line] ? "incremental" : "full"}] 0 0]
    continue
  }
  if {[regexp {^write_db .*5_1_grt\.odb$} $line]} { set finished 1 }
  if {[regexp $pattern $line -> edges tracks]} {
    if {![llength $routes]} { check_abort "an overflow message before any global route: $line" }
    lset routes end [list [lindex $routes end 0] $edges $tracks]
  }
}
if {![llength $routes] || [lindex $routes 0 0] ne "full"} { check_abort "no full global route in $log" }
if {!$finished} { check_abort "the stage did not write its database: $log is cut short" }

lassign [lindex $routes 0] - edges tracks
check_info "first pass: $edges gcell edges over the adjusted capacity by $tracks tracks"
set index 0
foreach route $routes {
  lassign $route kind edges tracks
  check_info "route $index ($kind): $edges edges, $tracks tracks"
  incr index
}
lassign [lindex $routes end] kind edges tracks
if {$edges > 0} {
  check_fail "final global route: $edges gcell edges over the adjusted capacity by $tracks tracks"
} else {
  check_pass "final global route: no gcell edge over the adjusted capacity ([llength $routes] routes)"
}
check_done
