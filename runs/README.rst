Runs
====

This table gives the runs that decided something at each level, with the
stage they reached. Setup is at the slow corner and hold at the fast corner,
in functional mode. Overflow counts the global-route gcell edges over the
adjusted capacity, and DRC counts the router's violations. For the ECO
top, overflow is that of the ECO's incremental global route, and the
figures marked stage are the ECO stage's own, on the open tool's
extraction. Area is the
standard-cell area with taps, without macros or slices. The tables of
the records "Slice runs" and "Top runs" give every run, and the records
named there give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice 1
     - placed
     - -196.2
     - -14,414.8
     - +8.1
     - 92
     - not routed
     - 3,154.5
     - "First placement of the slice"
   * - slice S4
     - placed
     - +45.9
     - 0
     - +8.4
     - 0
     - not routed
     - 3,091.0
     - "Context macro and threshold flavours"
   * - slice 11
     - placed
     - +37.5
     - 0
     - +7.8
     - 0
     - not routed
     - 3,120.4
     - "Outline of the slice"
   * - slice R4
     - routed
     - +19.4
     - 0
     - +4.6
     - 0
     - 0
     - 3,234.2
     - "Clock tree and routing of the slice"
   * - slice R5
     - routed
     - +14.9
     - 0
     - +4.9
     - 0
     - 0
     - 3,230.8
     - "Static IR drop of the slice"
   * - slice R6
     - routed, SIGNOFF PASS
     - +15.0
     - 0
     - +4.8
     - 0
     - 0
     - 3,233.3
     - "Clock trunks and clock slew of the slice", "Whole sign-off of the
       routed slice"
   * - slice M1
     - RTL: bench, coverage, mutants of its own bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - "Mutants of the slice from its own bench"
   * - top T1
     - placed
     - -57.5
     - -1,147.7
     - not measured
     - 322
     - not routed
     - not measured
     - "First placement of the top"
   * - top P3
     - placed
     - -11.0
     - -81.3
     - +15.0
     - 4
     - not routed
     - 10,968
     - "Placement on the slice's views"
   * - top R3
     - routed
     - +73.6 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 10
     - 0
     - 11,255.6
     - "Clock tree and routing of the top", "First whole sign-off run of the
       top"
   * - top R9
     - routed, rebuilt grid and straight port runs
     - +48.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 80
     - 0
     - 11,902.4
     - "Power grid of the top: static drop and V6 spacing", "Signal slew of
       the top's port wires over the slices", "Global route, hold margin and the
       scan swap of the rebuilt top"
   * - closing run 1.0, slice
     - routed, SIGNOFF PASS
     - +15.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,233.3
     - "Closing run of make signoff"
   * - closing run 1.0, top
     - routed, SIGNOFF OPEN (slew)
     - +48.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 80
     - 0
     - 11,902.4
     - "Closing run of make signoff"
   * - top R14
     - routed, the crossing plan
     - +87.5 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 221
     - 0
     - 11,598.3
     - "Signal slew of the top's port wires over the slices"
   * - closing run 1.1, slice
     - routed, SIGNOFF PASS
     - +15.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,233.3
     - "Release 1.1"
   * - closing run 1.1, top
     - routed, SIGNOFF PASS
     - +87.5 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 221
     - 0
     - 11,598.3
     - "Release 1.1"
   * - ECO top E1
     - routed, ECO, clock edge 40.3 ps
     - +84.3 (stage)
     - 0
     - +6.8 (stage)
     - 531
     - 0
     - not measured
     - "Configuration read-back as an ECO on the routed top"
   * - ECO top E2
     - routed, ECO, signal edge 90.5 ps
     - +84.6 (stage)
     - 0
     - +6.8 (stage)
     - 910
     - not recorded
     - not measured
     - "Configuration read-back as an ECO on the routed top"
   * - ECO top E3
     - routed, ECO
     - +83.9 (stage)
     - 0
     - +6.8 (stage)
     - 282
     - not recorded
     - not measured
     - "Configuration read-back as an ECO on the routed top"
   * - ECO top E4
     - routed, ECO, signal edge 80.0 ps
     - +84.9 (stage)
     - 0
     - +6.8 (stage)
     - 91
     - not recorded
     - not measured
     - "Configuration read-back as an ECO on the routed top"
   * - ECO top E5
     - routed, ECO
     - +84.7 (stage)
     - 0
     - +6.8 (stage)
     - 74
     - not recorded
     - not measured
     - "Configuration read-back as an ECO on the routed top"
   * - ECO top E6
     - routed, ECO, 4 start cells moved
     - +85.1 (stage)
     - 0
     - +6.8 (stage)
     - 0
     - 0
     - not measured
     - "Configuration read-back as an ECO on the routed top"
   * - ECO top E7
     - routed, ECO
     - +85.0 (stage)
     - 0
     - +6.8 (stage)
     - 0
     - 0
     - not measured
     - "Configuration read-back as an ECO on the routed top"
   * - ECO top E8
     - routed, ECO, E7 rebuilt
     - +85.0 (stage)
     - 0
     - +6.8 (stage)
     - 0
     - 0
     - not measured
     - "Configuration read-back as an ECO on the routed top"

   * - closing run 1.2, slice
     - routed, SIGNOFF PASS
     - +15.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,233.3
     - "Release 1.2"
   * - closing run 1.2, ECO top (E7)
     - routed, SIGNOFF PASS
     - +87.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0 added by the ECO
     - 0
     - 11,610.2
     - "Release 1.2"
   * - top R15
     - routed, release 1.3 sources, global-route margin
     - +94.4 (stage)
     - 0
     - +7.6 (stage)
     - 1
     - 0
     - 11,397.2
     - "Global-route margin of the top"

   * - top C0
     - routed, release 1.3 sources, release 1.2's settings
     - not read
     - not read
     - not read
     - 109
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top C5
     - routed, spares, clock margin
     - +73.4 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 119
     - 0
     - 11,473.8 (sign-off, cells)
     - "Margins of the top's base layers"
   * - top K2
     - routed, C5 with the placement fixes; port skew failed
     - +68.7 (stage)
     - 0
     - +10.1 (stage)
     - 3
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K3
     - routed, K2 with each clock gate balanced on its own
     - +78.7 (stage)
     - 0
     - +10.2 (stage)
     - 2
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K4
     - routed, K3 with fewer spaced tree levels; trunk check failed
     - +73.4 (stage)
     - 0
     - +10.1 (stage)
     - 1
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K5
     - routed, K3 with each clock gate at its registers' centre
     - +93.4 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 3
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K6
     - routed, K5 with the gates in a column; trunk check failed
     - +84.2 (stage)
     - 0
     - +9.9 (stage)
     - 3
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K7
     - routed, K5 with fewer spaced tree levels; trunk check failed
     - +75.0 (stage)
     - 0
     - +10.1 (stage)
     - 0
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K8
     - routed, K6 with fewer spaced tree levels; trunk check failed
     - +84.3 (stage)
     - 0
     - +10.1 (stage)
     - 1
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K9
     - routed to global route, K5 with the clock gates fixed at their registers' centre in placement
     - not read
     - not read
     - not read
     - 7
     - not routed
     - not measured
     - "Margins of the top's base layers"
   * - top K10
     - routed to global route, K5 with the routability aim at 80%
     - not read
     - not read
     - not read
     - 2
     - not routed
     - not measured
     - "Margins of the top's base layers"
   * - top K11
     - routed, K9 and K10; the routed repair stopped on a trunk net
     - not read
     - not read
     - not read
     - 0
     - not read
     - not measured
     - "Margins of the top's base layers"
   * - top K12
     - routed, K11 with trunk repeaters at most 45 um apart; trunk check failed
     - +70.2 (stage)
     - 0
     - +9.9 (stage)
     - 0
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K13
     - routed, K12 with the trunks routed first; trunk check failed
     - +70.2 (stage)
     - 0
     - +9.9 (stage)
     - 0
     - not read
     - not measured
     - "Margins of the top's base layers"
   * - top K14
     - routed, K13 routed without timing; trunk check failed
     - +66.0 (stage)
     - 0
     - +10.0 (stage)
     - 0
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K15
     - routed, K12 with the trunk mend after the repair
     - +70.2 (stage)
     - 0
     - +4.9 (stage)
     - 0
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - top K16
     - routed, K15 with the trunk mend before the repair too
     - +71.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - not measured
     - "Margins of the top's base layers"
   * - first closing run 1.3, top (C5, 170504f)
     - routed, SIGNOFF PASS, trunk check fails
     - +73.4 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 119
     - 0
     - 11,473.8 (sign-off, cells)
     - "Margins of the top's base layers"
   * - second closing run 1.3, slice (d09258f)
     - routed, SIGNOFF PASS
     - +15.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,233.3
     - "Release 1.3"
   * - second closing run 1.3, top (K5, d09258f)
     - routed, SIGNOFF PASS, every project check passes
     - +93.4 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 3
     - 0
     - 11,430.8 (sign-off, cells)
     - "Release 1.3"
   * - closing run 1.3, slice (e74a882)
     - routed, SIGNOFF PASS, equal to release 1.2's
     - +15.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,233.3
     - "Release 1.3"
   * - closing run 1.3, top (K16, e74a882)
     - routed, SIGNOFF PASS, every project check passes
     - +71.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 11,762.8 (sign-off, cells)
     - "Release 1.3"
   * - fixed top G1
     - ECO scratch route, one pass
     - not timed
     - not timed
     - not timed
     - none (scratch route)
     - 3
     - 11,762.8 (unchanged)
     - "Slice-enable guard as a metal-only fix"
   * - fixed top G2
     - ECO scratch route, two passes
     - not timed
     - not timed
     - not timed
     - none (scratch route)
     - 4
     - 11,762.8 (unchanged)
     - "Slice-enable guard as a metal-only fix"
   * - fixed top G3
     - ECO scratch route, AND3 leg 101.2 ps
     - not timed
     - not timed
     - not timed
     - none (scratch route)
     - 0
     - 11,762.8 (unchanged)
     - "Slice-enable guard as a metal-only fix"
   * - fixed top G4
     - ECO scratch route, splice failed
     - not timed
     - not timed
     - not timed
     - none (scratch route)
     - 0
     - 11,762.8 (unchanged)
     - "Slice-enable guard as a metal-only fix"
   * - fixed top G5
     - ECO scratch route, worst leg 66.7 ps
     - not timed
     - not timed
     - not timed
     - none (scratch route)
     - 0
     - 11,762.8 (unchanged)
     - "Slice-enable guard as a metal-only fix"
   * - fixed top G6
     - routed, ECO, worst leg 64.8 ps
     - +71.9 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none (scratch route)
     - 0
     - 11,762.8 (sign-off, cells)
     - "Slice-enable guard as a metal-only fix"
   * - closing run 1.4, slice (1fa32d7)
     - routed, SIGNOFF PASS, equal to release 1.2's
     - +15.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,233.3
     - "Release 1.4"
   * - closing run 1.4, fixed top (G6, 1fa32d7)
     - routed, ECO, SIGNOFF PASS, every project check passes
     - +71.9 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none (scratch route)
     - 0
     - 11,762.8 (sign-off, cells)
     - "Release 1.4"
   * - slice S4 (macro clock gates)
     - routed, sign-off but the record
     - +19.1 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 3,183.2 (sign-off, cells)
     - "Power recovery"
   * - top T4 (gate copies by band, aim 0.8)
     - routed
     - not signed off
     - not read
     - not read
     - 1
     - 0
     - 12,101 (cells)
     - "Power recovery"
   * - top C1 (draw 6, first closing run of 1.5)
     - routed, SIGNOFF FAIL (port skew), flat skew over
     - not read
     - not read
     - not read
     - 0
     - 0
     - 11,596.1 (cells)
     - "Power recovery"
   * - closing run 1.5, slice (158a07d)
     - routed, SIGNOFF PASS
     - +19.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 3,183.6 (sign-off, cells)
     - "Release 1.5"
   * - closing run 1.5, top (T11, draw 6, 158a07d)
     - routed, SIGNOFF PASS, every project check passes
     - +51.7 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 11,552.7 (sign-off, cells)
     - "Release 1.5"
   * - closing run on 5d2ea3c, slice (every clock sink)
     - routed, SIGNOFF PASS, equal to release 1.5's digests
     - +19.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 3,183.6 (sign-off, cells)
     - "Insertion delay and skew at every clock sink"
   * - closing run on 5d2ea3c, top (every clock sink)
     - routed, SIGNOFF PASS, equal to release 1.5's digests, every project
       check passes
     - +51.7 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 11,552.7 (sign-off, cells)
     - "Insertion delay and skew at every clock sink"

``signoff.csv`` holds the figures that sign-off's record check compares,
written by ``signoff run --record``.

Besides the layouts, the record "Run of the protocol and pipeline models"
gives a whole run of ``make model``, and the record "Flat timing of the
slice against sign-off" the slice's flat-timing check against sign-off.
The record "Read-back seeds under Verilator" gives the seeds on which the
read-back test's stimulus misses a refill.
