Signal slew of the top's port wires over the slices
===================================================

The first whole sign-off run of the top failed its slew limit on five pins
at the slow corner, on nets from the port buffers in the south channel over
a slice to the spine:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst load_slew47463/A 0.07625 ns (at most 0.07), rebuffer35940/A 0.07184 ns (at most 0.07)
   fail slew/func/TT: 1 pins over; worst load_slew47463/A 0.0718 ns (at most 0.07)

The flow's own timer read the same pin at 52.2 ps, so the routed repair,
which aimed at 45 ps, could not see these nets.

Why the flow read them low
--------------------------

Sign-off's parasitics were reproduced exactly: the routed DEF of R3,
extracted in OpenROAD with the platform's cut resistances set on the cut
layers (17.2, 11.8, 8.2 and 6.3 ohms on V1 to V3, V4 and V5, V6 and V7,
and V8), gives sign-off's SPEF, and the flow's timer reads sign-off's slews
from it within 0.03 ps. The three corners of sign-off share one SPEF,
since the kit has one rule set. The cut resistances, the layer resistances
and the delay calculation are the same in both.

What differs is the extraction's split of a long wire. The router's
extraction cuts a wire into pieces of at most 50 ohms. OpenROAD's keeps the
82 um M7 run over a slice as one resistor of about 1 kilohm and puts most
of the run's coupling at its far node (20.75 of 23.42 fF on net47436). The
Elmore delay from driver to load is then 1.3 to 2 times the router's (27.9
against 16.8 ps on net47436), and the edge at the load 17 to 27 ps slower.
Per-net resistance agreed within 0.7% and total capacitance within 7% on 14
of 16 nets.

.. list-table::
   :header-rows: 1

   * - Net, load pin (R3, SS)
     - sign-off (ps)
     - flow, own extraction
     - flow, OpenROAD's extraction
   * - net47436, load_slew47463/A
     - 76.2
     - 52.2
     - 76.3
   * - net48438, rebuffer35940/A
     - 71.8
     - 44.9
     - 71.9
   * - net46477, load_slew46504/A
     - 70.7
     - 47.2
     - 70.7
   * - net42780, rebuffer12870/A
     - 70.6
     - 46.7
     - 70.6

The flow now extracts every routed layout with OpenROAD and the cut
resistances (``flow/common/extract_rc.tcl``): the top's routed repair, the
final SPEF of both levels, and from it the slice's timing views and the
project's own clock-slew and flat-timing checks. The routed repair's slew
margin, which stood at 36% to cover the gap, is back at the 15% of the
other stages.

Why the nets were slow
----------------------

Almost all of each net's capacitance was coupling to the wires on the two
neighbouring M7 tracks. The drivers of these runs stood together in the
middle of the south channel, where placement and repair had pulled them
toward the request crossbar, and the runs lay packed there: 73 M7 runs in
the 10 um from 240 to 250 um. Over the 566 one-load runs of more than 900
ohms across the south row, sign-off's edge followed the distance to the
neighbours:

.. list-table::
   :header-rows: 1

   * - Neighbours of the run (R3)
     - runs
     - mean capacitance (fF)
     - mean edge (ps)
     - worst edge (ps)
   * - both on the next track
     - 7
     - 22.7
     - 70.3
     - 76.3
   * - one on the next track
     - 109
     - 16.5
     - 51.2
     - 71.9
   * - nearest two tracks away
     - 258
     - 10.1
     - 31.3
     - 49.0
   * - nearest 0.2 um or more away
     - 192
     - 7.5
     - 20.5
     - 38.5

A larger driver does not help, since the wire's own resistance sets the
edge: all 16 drivers at ``BUFx24`` in SLVT, legalized and routed again,
left three pins over 70 ps on the runs' new neighbours. The flow's repair,
reading sign-off's parasitics, resized or buffered none of the 12 nets over
the limit, because no row lies over a slice. R4 had already shown that a
wider or double-spaced M7 rule made these nets slower.

The fix is in placement (``flow/tsc_top/global_place.tcl``): after global
placement, each op and response port's own buffer, sized to ``BUFx12f``,
stands under its pin, and a landing buffer stands at the spine's south
edge straight above it, so the run crosses the slice at the pin's own x,
four to six tracks from its neighbours. Both buffers and the run between
them are kept from later repair. The gathering toward the crossbar then
happens in the spine, where repair can place buffers. The L1 ports on the
north edge stay with the router: held straight there, 512 data runs four
tracks apart left 192 M7 edges over the adjusted capacity, and their runs
met the limit as routed before.

Results
-------

Each layout below was rebuilt from the netlist and judged by sign-off's
``--only electrical,slack`` on its final DEF. The first row is R3's, with
the flow's old extraction.

.. list-table::
   :header-rows: 1

   * - Layout
     - pins over 70 ps, SS
     - worst at SS (ps)
     - pins over at TT, FF
     - nets over 59.5 ps at the routed repair (flow's reading)
   * - R3: port buffers where placement put them
     - 5
     - 76.3
     - 1, 0
     - not read with this extraction
   * - R5: straight runs, a BUFx4 driving the output runs (a slip)
     - 11
     - 89.5
     - 3, 1
     - 27
   * - R6: straight runs on the south edge and the north edge, L1 pins six
       tracks apart
     - over 20
     - 83.0
     - not read
     - 99
   * - R7: straight runs with twice the M7 spacing
     - not read
     - not read
     - not read
     - 168
   * - R8: straight runs on the south edge, BUFx12f driving every run
     - 13
     - 74.8
     - 0, 0
     - 23
   * - R9: R8 with the south and north M7 pins clear of the M9 straps
     - 10
     - 75.7
     - 1, 0
     - 20

In R9 the straight runs lie four tracks apart, and the pins still over the
limit are runs with another long wire on the next track: the chains of
rebuffered nets and the scan and test wires that also cross the south row
from the south channel to the spine. A landing run there, from ``input699``
to its landing buffer, is one M7 segment from y 1.1 to 88.5 um with the
rebuffered nets ``net21533`` and ``net21529`` on the tracks on either side.
Double spacing on the 456 runs (R7) made the router detour the other nets
and left far more edges slow.

The miss stands in ``signoff/pending`` with R9's figure. Setup and hold
passed on every layout of the table; R9 has +48.2 ps of setup at SS and
+10.0 ps of hold at FF at sign-off.

The crossing plan (R10 to R14)
------------------------------

R9 showed that the runs themselves were sound and that their slow
neighbours were wires nobody had planned. From R10 on, every wire across a
row of slices is planned in the floorplan (the specification's section
"Wires over the slices"): the 456 op and response pins spread over the
south row's free M7 tracks and the 564 L1 pins over the north row's, each
run from a fixed driver under its pin to a fixed landing buffer at the
spine, M7 obstructions over the slices leaving only the planned tracks,
and the resets, test controls and scan ports moved to the spine's west and
east ends. Each layout was judged by sign-off's ``--only electrical,slack``
on its final DEF (``build/so_r1N_es``), and by the project's crossing
check. The layouts before R10 were judged at global route only:

- First placement with the spread pins: global-route setup at SS fell to
  -273.8 ps, all on L1 paths. The logic next to each L1 pin had been drawn
  under the pin, into the north channel, so ``port_head[191]`` to
  ``l1_req_data[191]`` crossed the north row three times. Fix: placement
  blockages over both edge channels during global placement.
- With the blockages, the clock tree stage's placement moved 189 landing
  buffers across the slices into the channels, next to the other end of
  their runs, and the logic still stood at the blockage's edge. Fix: the
  port and landing buffers are put on legal sites by hand and fixed, and
  the cells are placed a second time around them. Global-route setup at SS
  then read +27.6 ps with no edge over capacity.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Pins over 70 ps, SS and TT
     - Worst signal edge at SS (ps)
     - Crossing check
     - Setup SS, hold FF at sign-off (ps)
   * - R10
     - the plan, windows 0.2 um wide, runs centred on their buffers
     - 89 and 62
     - 130.0 (``landing_l1_rsp_data_142``)
     - 357 ports without a run over their row, 382 runs off their track
     - +72.7, +3.5
   * - R11
     - windows 0.3 um wide, each buffer's run pin over its track
     - not read: 12 shorts between runs left by the router, no final DEF
     - not read
     - at global route: 12 runs off their track, 2 without a run
     - not read
   * - R12
     - no capacity adjustment on M7, planned tracks 0.6 um from the M9
       straps
     - 0 and 0
     - 64.3 (a clock net's split copy, ``clkbuf_3_2_0__12371_``)
     - passes
     - +84.8, -0.3
   * - R13
     - the reset pins' buffers kept, a second hold round in the routed
       repair
     - 0 and 0
     - not read
     - passes
     - +87.2, +4.3
   * - R14
     - two-load clock nets and the second round's clock drivers get
       repeaters
     - 0 and 0
     - 58.8 (``load_slew99666``), 46.2 at TT
     - passes
     - +87.5, +6.8

R10's runs that did cross the slices were fast (663 runs, mean edge 22.9
ps at SS), but a third of the planned ports had no run over their row: the
global router led them round through the channels between the slices and
the die's edge channels, on M5 and M6, where the slow pins were. Two causes
were found. The floorplan's capacity adjustment of a quarter on every
layer turned a gcell with one open M7 track into one with none, and beside
each M9 join the global router counted no track at a run 0.35 to 0.4 um
from the strap's centre, so that run took its neighbour's track and the
shift ran on along the row. In R11, with wider windows alone, the shifted
runs met their neighbours in one window and the detailed router left 12
shorts after 23 minutes. R12 took the adjustment off M7, whose capacity the
obstructions set exactly, and kept the planned tracks 0.6 um from the
straps' centres: every run lies on its own track, and no pin exceeds the
limit. The last misses of R12 and R13 were the routed repair's own (a hold
end at -0.3 ps and a clock pin at 40.1 ps, against the clock limit of
40 ps), mended in R14.

R14's runs by the distance to their nearest neighbour, from sign-off's
parasitics at SS and the crossing check's report:

.. list-table::
   :header-rows: 1

   * - Neighbours of the run (R14)
     - runs
     - mean capacitance (fF)
     - mean edge (ps)
     - worst edge (ps)
   * - on the next track, or two tracks away
     - 0
     -
     -
     -
   * - 0.64 to 0.7 um
     - 516
     - 7.9
     - 20.9
     - 23.4
   * - 0.7 um or more
     - 504
     - 7.9
     - 21.0
     - 23.2

No unplanned net has M7 over a slice in R12 to R14, and the channels
between the slices carry the clock trunk in the middle one and wires at
the spine's edge only. The global route's edges over capacity near the
spill pins of slice 5 are still there (221 edges in R13 and R14, the
tightest area at x 345 to 348 um on the spine's north edge): the plan
changes M7 over the slices, not the spine's horizontal layers there, and
detailed routing again closed with 0 violations. ``signoff/pending`` no
longer lists the top's slew.

The crossing check on release 1.0's layout
------------------------------------------

The crossing check was seen to fail on the layout of release 1.0 (R9),
which has no obstructions, with a plan of its 443 straight op and response
runs at 0.5 um (``tests/cases/crossing_plan_release.txt``, written by the
script beside it; ``make check-crossings-test
CROSSING_RELEASE_BUILD=...``). On the south row it found all 443 runs on
their tracks, 306 unplanned nets with M7 over the slices (195 rebuffered
chains, 105 slew-repair nets, and the scan nets into the slices'
``scan_in`` pins, among them ``net21529`` and ``net21533`` beside
``landing_op1_data_46``), and 438 runs closer than 0.5 um to a
neighbour, the least 0.064 um and the median 0.128 um. On the north row
465 unplanned nets crossed, the L1 wires that the plan of release 1.0 did
not cover. Its global-route mode agreed: 306 and 461 unplanned nets.
