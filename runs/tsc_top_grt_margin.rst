Global-route margin of the top
==============================

A metal-only fix of the released top needs free tracks near its spare
cells, so release 1.3 asks for no gcell edge over the adjusted capacity in
the top's final global route. R14 had 221 such edges, and the top rebuilt
from the sources of release 1.3 had 161 after the first pass and 109 after
the repair at global route, all with free tracks, and detailed routing
closed clean. Every layout below was rebuilt from the floorplan on and
judged at global route. Since the figures move by tens of edges from one
placement draw to the next, the later attempts were run on several draws
(``PLACE_SEED``); the flow's own draw is 9.

Cause
-----

The congestion report put the edges along both edges of the spine, over x
60 to 220 um and 300 to 480 um, which are the pin groups of the inner
slices (5 and 6 north, 1 and 2 south). R14's tightest place was x 345 to
348 um on the north edge. In the rebuilt top the report's entries read like
this one beside slice 5:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:17 usage:20 congestion:3
           bbox = (364.8000, 168.7200) - (365.3700, 169.2900) on Layer -

Of the 308 nets through the 27 edges between x 330 and 410 um on the north
edge, 170 were spill data wires of slice 4 and about 115 refill data wires.
Traced through their repeaters, the wires came from three causes:

- Synthesis merges each spill data bit of a half in two gates, one for the
  two slices of each row, so placement put each gate at its row's edge, in
  front of the inner slice's spill pins (the gates of slices 4 and 5 at x
  312 to 348 um, y 160 to 171 um). The outer slice's 256 wires ran 130 um
  along the edge to them through 1,051 repeaters, all within 12 um of the
  edge.
- Each refill data bit feeds four slice pins on each edge, and the repair
  builds its tree along the spine at the height of its register, which the
  reorder queue draws to the north edge: most of the trees' repeaters stood
  at y 160 to 172 um.
- The soft bands along both edges, meant for the turns of the slices' pins,
  allowed 30% of cells, and those cells were the repeaters of the two buses
  above. Within 12 um of each edge nearly every horizontal track was taken.

Two smaller causes showed once these were gone. The grid's stacks from M3
to M8, three cuts tall, left so few M6 tracks beside them that a clock
trunk, held to M6 with double spacing, went over the adjusted capacity at
each stack along an M8 strap (48 of the 102 entries of the rebuilt top's
report stood at a stack, with a capacity of 13 to 17 tracks against 24).
And the gates in front of both bus stages' registers stood outside the
stage fences, all 576 at the west fence's edge, the second stage's 265 um
from their registers, where the west half's wires cross the column.

Note that the router ends its rounds once every edge over the adjusted
capacity still has free tracks: 100 rounds in place of 30 left the same
edges. The fix has to leave the first routes below that capacity.

Fix
---

- ``flow/tsc_top/floorplan.tcl``: the bands along the spine edges stay 5.4
  um deep and now hold no cell during global placement. The pins' turns
  take about 4 um.
- ``flow/tsc_top/config.mk``: the placer's routability pass aims at 90% of
  the routing capacity, since the clock tree, the repairs and the hold cells
  add 13% to the wire after placement.
- ``flow/tsc_top/spine_heights.tcl``, called before the second global
  placement: each spill merge gate takes one of 16 heights by its bit, 6 to
  26 um from the spine's centre line on its row's side, and each refill
  register one of 16 heights over the middle third of the spine, each at its
  own place along the spine, and they are fixed there.
- ``flow/tsc_top/bus_stages.tcl``: each stage's fence holds the gates in
  front of its registers.
- ``flow/tsc_top/pdn.tcl``: the M3 to M8 stacks are two cuts tall.

Attempts
--------

Overflow counts the edges over the adjusted capacity after the repair at
global route, on draw 9 unless more draws are given (9, 1, 3, then 5 and
7).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Outcome
   * - G0
     - the rebuilt top of release 1.3
     - 109; 82 and 88 on draws 1 and 3
     - first pass 161
   * - G1
     - bands 10.8 um deep with no cells
     - 50
     - the gates and repeaters lined up at the bands' inner edge
   * - G2
     - each half's merge gates and register fenced at its quarter point,
       beside the bus stage (taken back)
     - 125
     - a fence keeps other cells out, and 1,024 wires met in a 12 um column
   * - G3
     - the merge fenced over the middle third of each half (taken back)
     - 123
     - the rest of the logic was squeezed into two belts
   * - G4
     - routability aim 90%
     - 47
     -
   * - G5
     - G1 and G4
     - 23
     - 11 edges at the stacks of the M8 pair on the centre line, under the
       clock trunks
   * - G6
     - G5, placement density 0.40
     - 21
     - wire 5% longer, arrays spread
   * - G7
     - G6, M8 in 19 steps, clear of the centre line
     - 18, 16, 13
     - the west bus column left
   * - G8
     - G7, merge gates and registers fixed on a diagonal, a bit a row
       (taken back)
     - 92
     - the strip of fixed cells took its own tracks
   * - G9
     - G7, merge gates and registers fixed on a grid of 16 by 16 points
       (taken back)
     - 190
     - wire 8% longer
   * - G10
     - G7 at density 0.55
     - 60, 16, 45
     -
   * - G11
     - G7 with 5.4 um bands
     - 32, 12, 15
     -
   * - G12
     - G7 with a routability aim of 80% (taken back)
     - 67, 40, 63
     -
   * - G13
     - G7, stacks two cuts tall
     - 15, 49, 10
     - no edge left at a stack
   * - G14
     - the two grid changes alone
     - 20, 53, 103
     -
   * - G15
     - density 0.55, 5.4 um bands with no cells, aim 90%, both grid changes
     - 24, 9, 14
     - the west bus column left
   * - G16
     - G15, clear gates in the stage fences
     - 6, 14, 22
     - north band left
   * - G17
     - G16, bands of 30% from 5.4 to 16.2 um (taken back)
     - 11, 3, 16
     - the congestion moved into the middle
   * - G18
     - G16, refill registers over the middle third
     - 9, 7, 24
     -
   * - G19
     - G18, merge gates 6 to 26 um from the centre line
     - 8, 0, 2
     -
   * - G20
     - G16 with the merge gates alone
     - 20, 32, 25
     - the merge gates met the reorder queue's entries
   * - G21
     - G18 with the three groups in thirds between the bands
     - 9, 2, 8, 5, 2
     - the west bus column again
   * - G22
     - G19 as committed
     - 4, 6, 4, 4, 3
     -
   * - G23
     - G22 with M8 in 20 steps again
     - 1, 2, 2, 1, 2
     - kept
   * - G24
     - G23, six free sites beside each gated register (taken back)
     - 2, 1, 1
     - no change

On G23, taking out one part at a time gave these overflows on draws 9, 1
and 3: bands at 30%, 12, 3, 1; no routability aim, 3, 15, 11; no clear
gates in the fences, 16, 15, 11; no heights for the merge and refill, 17,
22, 20. Stacks three cuts tall gave 12, 18, 23 on G22 and one cut tall 4,
7, 6, 2, 4 on G23. R15 is G23 as committed, which mirrors the south merge
gates' heights.

Results
-------

Before is G0, after is R15, both on draw 9 and both through the final
views. Timing is the flow's stage report on its own extraction, clock slew
the project's check on the final SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - G0
     - R15
   * - edges over the adjusted capacity, first pass and after repair
     - 161, 109
     - 1, 1
   * - the same on draws 1, 3, 5 and 7, after repair
     - 82, 88, not run, not run
     - 6, 4, 1, 1
   * - wire at global route (um)
     - 1,404,274
     - 1,412,212
   * - setup at SS, clk, at global route and routed (ps)
     - +66.9, +99.5
     - +76.1, +94.4
   * - hold at FF, clk, at global route and routed (ps)
     - +5.1, +7.4
     - +5.3, +7.6
   * - setup and hold, bus_clk, routed (ps)
     - +415.5, +10.9
     - +419.0, +10.8
   * - worst clock pin at SS (ps)
     - 39.5, ``clkbuf_3_0__f__12367_/A``
     - 39.2, ``clkbuf_4_1_0_bus_clk/A``
   * - flat timing, clk at SS: insertion and skew (ps)
     - 443.0, 45.8
     - 436.7, 50.7
   * - flat timing, hold at FF (ps)
     - +4.8
     - +4.0
   * - SLVT share, hold cells
     - 3.3%, 3.0%
     - 5.7%, 2.9%
   * - cell area with taps (um2)
     - 11,543.3
     - 11,397.2
   * - worst static drop, VDD and VSS, the router's own solver
     - 1.54%, 1.50%
     - 1.58%, 1.58%

On R15 the project's checks of clock slew, area, channels, trunk layers,
supply layers, crossings, flat timing and scan all pass; G0 was checked for
clock slew, area, flat timing and scan. The one edge left, at x 203.5 um,
y 134.0 um (capacity 16, usage 17), and those of the other draws lie in the
reorder queue, whose 2,048 entry registers on eight gated clocks get about
2,900 hold cells after the clock tree, or at the west bus stage's column.

Not checked
-----------

Sign-off was not run on R15, so its drop, DRC and timing are open. The
drop above comes from the router's own solver with the whole top layer as
the source, not from sign-off's bumps, and shows only that the shorter
stacks add 0.04 to 0.08 points. The goal of no edge is met on no draw but
draw 1 of G19: one edge is left on the flow's draw, and up to six on
others. The spare cells of release 1.3, placed before the clock tree, were
not in these layouts.

With the spare groups
---------------------

The fixes above went into release 1.3 with the spare groups and the clock
margin's tree settings (runs K2 to K6 of the record "Margins of the top's
base layers"). There they
left 4 edges after the first pass and 3 after the repair on the flow's
draw, and sign-off's port skew first failed, because the reorder queue's
clock gates stood 54 um from their registers' centre. With each gate at
that centre and balanced on its own (K5, the second closing run), sign-off's port
skew is 13.7 ps and clock skew 30.2 ps, and 3 edges are left, all beside
the eight clock gates.

Closed
------

K5's edges were a knot of the reorder queue's read multiplexer, whose
cells the legalizer pushed aside when the clock tree stage moved the eight
gates into their midst. With the gates fixed at their registers' centre
before the second global placement, and the routability pass aiming at
80%, the flow's draw leaves one edge after the first pass and none after
the repair (K9 to K16 in the record "Margins of the top's base layers",
section "Closing the global-route margin", where the other draws' figures
stand too: 2, 3 and 2 edges on draws 3, 5 and 11). The project's
global-route margin check now judges each rebuild in ``make signoff``.
