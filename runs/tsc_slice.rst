Slice runs
==========

Runs 1 to 11 went through placement, with setup repair at ideal clocks
where noted, and were timed at the slow corner with the constraints of
functional mode. Their hold is at ideal clocks, before any hold repair.
Runs R1 to R4 go on through the clock tree and routing, and give setup at
the slow corner and hold at the worse of both corners. Overflow is the total
of the global route estimate over M2 to M6, and DRC counts the router's
violations. Area is the cell area with taps, without the 1,678.7 um2 of
macros, and the utilization counts both over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Outline and flow
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - 1
     - first, 15,944 cells
     - 109.08 x 72.36 um, context macro in the middle, LVT, no setup repair
     - -196.2
     - -14,414.8
     - +8.1
     - 92
     - not routed
     - 3,154.5, 65.4%
   * - 2
     - first
     - 120.312 x 80.19 um, setup repair after placement, LVT
     - -60.2
     - -2,536.2
     - +7.8
     - 29
     - not routed
     - 3,129.2, 52.9%
   * - S1
     - fourth, 16,662 cells
     - as run 1
     - -25.9
     - -236.9
     - +9.0
     - 31
     - not routed
     - 3,160.7, 65.5%
   * - S2
     - fourth
     - as run 2
     - +29.8
     - 0
     - +8.8
     - 27
     - not routed
     - 3,143.9, 53.0%
   * - S3
     - fourth
     - as run 2, repair may use SLVT (11.0% of cells)
     - +55.7
     - 0
     - +7.8
     - 15
     - not routed
     - 3,178.9, 53.4%
   * - S4
     - fourth
     - context macro on the east edge, new pin order, SLVT (9.5%)
     - +45.9
     - 0
     - +8.4
     - 0
     - not routed
     - 3,091.0, 52.5%
   * - S5
     - fourth
     - as S4, LVT only
     - +21.6
     - 0
     - +8.5
     - 0
     - not routed
     - 3,086.7, 52.4%
   * - 6
     - fifth, 16,493 cells
     - 119.88 x 79.92 um, as S4 (SLVT 9.3%)
     - +28.4
     - 0
     - +8.8
     - 0
     - not routed
     - 3,159.6, 53.6%
   * - 8
     - sixth, 16,497 cells
     - 121.068 x 80.73 um, as S4
     - +45.6
     - 0
     - +8.1
     - 0
     - not routed
     - 3,156.0, 52.5%
   * - 8A
     - sixth
     - as run 8, global placement by wire length (SLVT 13.6%)
     - +48.9
     - 0
     - +8.1
     - 0
     - not routed
     - 3,112.8, 52.0%
   * - 10
     - sixth
     - 120.69 x 80.46 um, as run 8A
     - +42.2
     - 0
     - +8.2
     - 0
     - not routed
     - 3,105.6, 52.3%
   * - 11
     - seventh, 16,534 cells
     - as run 10
     - +37.5
     - 0
     - +7.8
     - 0
     - not routed
     - 3,120.4, 52.4%
   * - R1
     - seventh
     - as run 11, clock tree and macro clocks on the register tree
     - +14.2
     - 0
     - +6.0
     - global routing stopped, 749 macro pins off the M4 tracks
     - not routed
     - 53.6% after the tree
   * - R2
     - seventh
     - macros on the M4 track grid, setup margin 10 ps, hold 6 ps
     - +10.4
     - 0
     - 0 or more
     - 0
     - not routed
     - 54.3% at global routing
   * - R3
     - seventh
     - setup margin 0, hold 5 ps, real hold misses only at global routing, routed
     - +17.8
     - 0
     - +5.3
     - 0
     - 0
     - 3,233.1, 53.66%
   * - R4
     - seventh
     - as R3, clock trunks on M5 and M6, hold repair on the routed slice
     - +19.4
     - 0
     - +4.6
     - 0
     - 0
     - 3,234.2, 53.68%
   * - R5
     - seventh
     - as R4, M5 macro grid over the context macro (IR drop 0.45%)
     - +14.9
     - 0
     - +4.9
     - 0
     - 0
     - 3,230.8, 53.64%
   * - R6
     - seventh
     - as R5, every clock trunk held to M5 and M6, tree buffers sized up for clock slew (34.3 ps)
     - +15.0
     - 0
     - +4.8
     - 0
     - 0
     - 3,233.3, 53.67%

The records *First placement of the slice* (runs 1, 2, S1 and S2), *Context
macro and threshold flavours* (S2 to S5), *Outline of the slice* (runs 6
to 11), *Clock tree and routing of the slice* (R1 to R4), *Static IR drop
of the slice* (R5) and *Clock trunks and clock slew of the slice* (R6) give
the causes and fixes. R3 to R6 are timed by the sign-off check on extracted
wires, R1 and R2 on estimated ones.
