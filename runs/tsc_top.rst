Top runs
========

Runs T1 to P3 stopped after placement and were timed in functional mode on
placement estimates, setup at the slow corner and hold at the fast corner,
both with ideal clocks. Runs R1 to R4 went on through the clock tree and
routing, and were timed on the flow's own extraction, setup at the slow
corner and hold at the worst of both corners, with the tree built.
Overflow counts the global-route gcell edges over the adjusted capacity on
M2 to M7, with the platform's 25% reserve. DRC counts the router's
violations at the end of the routing stage. Area is the standard-cell area
with taps and port buffers, without the slices, placed or routed. Runs T1 to T14 used the
placeholder slice (no timing arcs), so their paths into and out of the slices
were not timed. Figures that rest on the placeholder are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and slice view
     - Change
     - clk WNS (ps)
     - clk TNS (ps)
     - bus_clk WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - T1
     - first, 33,867 cells; placeholder 109.08 x 72.09 um
     - first floorplan, die 472.5 x 236.25 um
     - -57.5
     - -1,147.7
     - +350.9
     - not measured
     - 322
     - not routed
     - not measured
   * - T2
     - first
     - handshake pins to the middle of each edge, narrower supply stacks
     - -43.2
     - -313.3
     - +378.4
     - not measured
     - 165
     - not routed
     - not measured
   * - T3
     - first
     - placement density 0.40 (failed)
     - -124.3
     - -771.0
     - +390.6
     - not measured
     - 139
     - not routed
     - not measured
   * - T5
     - first
     - fences beside each slice for its request queue and answer buffer (failed)
     - -631.6
     - -90,132.4
     - +191.8
     - not measured
     - 606
     - not routed
     - not measured
   * - T9
     - second, 34,226 cells
     - M3 straps for the rails in place of M5
     - -114.9
     - -212.3
     - +375.2
     - not measured
     - 39
     - not routed
     - not measured
   * - T12
     - second
     - soft 40% bands along the spine edges
     - -21.8
     - -96.1
     - +351.0
     - not measured
     - 30
     - not routed
     - not measured
   * - T13
     - second
     - placeholder pins in the slice's own pin plan
     - -84.5
     - -248.8
     - +334.5
     - not measured
     - 46
     - not routed
     - not measured
   * - T14
     - second
     - port pin rows packed to 4 tracks, bands 5.4 um at 30%
     - -40.3
     - -302.2
     - +373.0
     - not measured
     - 18
     - not routed
     - not measured
   * - P1
     - third, 35,839 cells; the slice's own LEF and Liberty, 120.69 x 80.46 um
     - die 518.94 x 259.47 um, density 0.55, draw 4
     - -32.4
     - -299.4
     - +325.8
     - not measured
     - 9
     - not routed
     - 10,984.8
   * - P2
     - fourth, 34,695 cells; slice views as P1
     - draw 3
     - -7.5
     - -92.7
     - +347.5
     - +14.8
     - 27
     - not routed
     - 10,946.7
   * - P3
     - fourth
     - draw 9
     - -11.0
     - -81.3
     - +339.2
     - +15.0
     - 4
     - not routed
     - 10,968.2

   * - R1
     - fifth, 33,679 cells; the slice's views with its context macro grid
     - own trunk and H-tree, balance against the slices' registers, router noise cures off for this run
     - +38.9 (global routes)
     - 0.0
     - +337.7
     - +5.7 (global routes)
     - 30
     - 1
     - 11,172.4
   * - R2
     - fifth
     - scan ports' edge south, cells at router violations moved, clock nets split
     - +69.5
     - 0.0
     - +397.9
     - +1.2
     - 28
     - 0
     - 11,263.7
   * - R3
     - fifth
     - trunk nets renamed, fences dropped after placement, slew margins 15% and 36%
     - +69.1
     - 0.0
     - +416.9
     - +3.0
     - 10
     - 0
     - 11,255.6
   * - R4
     - fifth
     - wide or spaced M7 wires for 28 slow nets over the slices (failed, taken back)
     - +68.8
     - 0.0
     - +416.9
     - +2.8
     - 10
     - 0
     - not measured
   * - R5
     - sixth, with the slice's views from the open extraction
     - grid rebuilt (M9 every 10.8 um, joins of 3 by 4 cuts), open extraction in the routed repair, straight south port runs, hold margin 10 ps
     - +51.5
     - 0.0
     - not read
     - +8.8
     - 52
     - 0
     - not measured
   * - R6
     - sixth
     - straight runs on the north edge too, L1 pins six tracks apart (taken back)
     - +37.8
     - 0.0
     - not read
     - +9.7
     - 170
     - 0
     - not measured
   * - R7
     - sixth
     - straight south runs with twice the M7 spacing (taken back)
     - +66.8
     - 0.0
     - not read
     - +10.1
     - 58
     - 0
     - not measured
   * - R8
     - sixth
     - straight south runs, a BUFx12f driving every run, L1 pins six tracks apart
     - +66.2
     - 0.0
     - not read
     - +10.0
     - 58
     - 0
     - not measured
   * - R9
     - sixth
     - M7 pins clear of the M9 joins, clock root three tracks from its neighbours, repeaters on one-load clock nets over 40 ps
     - +48.8
     - 0.0
     - not read
     - +10.0
     - 80
     - 0
     - 11,902.4
   * - R10
     - seventh, with the slice's views with derated clock tree paths
     - the crossing plan: pins spread over both rows, fixed drivers and landing buffers, M7 obstructions over the slices, resets and test ports at the spine's ends
     - +68.0
     - 0.0
     - not read
     - +3.5
     - 0
     - 0
     - not measured
   * - R11
     - seventh
     - windows 0.3 um wide, each buffer's run pin over its track (router left 12 shorts)
     - +72.4
     - 0.0
     - not read
     - +4.3
     - 52
     - 12
     - not measured
   * - R12
     - seventh
     - no capacity adjustment on M7, planned tracks 0.6 um from the M9 straps
     - +75.6
     - 0.0
     - not read
     - -0.3
     - 308
     - 0
     - not measured
   * - R13
     - seventh
     - the reset pins' buffers kept, a second hold round after the routed repair
     - +85.1
     - 0.0
     - not read
     - +4.4
     - 221
     - 0
     - not measured
   * - R14
     - seventh
     - repeaters for two-load clock nets and for the second round's clock drivers
     - +85.1
     - 0.0
     - not read
     - +6.8
     - 221
     - 0
     - 11,598.3
   * - G0
     - eighth, with the read-back in the RTL
     - the top of release 1.3 as first rebuilt
     - +99.5
     - 0.0
     - +415.5
     - +7.4
     - 161
     - 0
     - 11,543.3
   * - R15
     - eighth
     - pin bands without cells, routability aim 90%, spill merge gates and refill registers at heights by bit, clear gates in the bus stage fences, stacks two cuts tall
     - +94.4
     - 0.0
     - +419.0
     - +7.6
     - 1
     - 0
     - 11,397.2

From R5 on, the figures are the routed repair's, on the open tool's
extraction, which equals sign-off's (the record "Signal slew of the top's
port wires over the slices"); overflow is
that of the global route's first pass. R9 is the layout of release 1.0's closing
run, where sign-off read +48.2 ps of setup at SS and +10.0 ps of hold at
FF. R14 is the layout of release 1.1 (the record "Release 1.1"); sign-off read
+87.5 ps of setup at SS and +6.8 ps of hold at FF on it.

The records *First placement of the top* (runs T1 to T14), *Placement on
the slice's views* (runs P1 to P3), *Clock tree and routing of the top*
(runs R1 to R4), *Power grid of the top*, *Signal slew of the top's port
wires over the slices* and *Global route, hold margin and the scan swap of
the rebuilt top* (runs R5 to R9) give the causes and the fixes, and
*Signal slew of the top's port wires over the slices* continues with the
crossing plan (runs R10 to R14), and *Global-route margin of the top*
gives runs G0 to G24 and R15.
