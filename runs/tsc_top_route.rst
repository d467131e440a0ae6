Clock tree and routing of the top
=================================

Runs R1 to R4 take the placed top through the clock tree, global and
detailed routing, a repair on the routed database and the final views.
From the placed database, ``make -f flow/top.mk top-final TOOL_THREADS=6``
builds them in about three minutes: the tree stage 34 s, global routing
14 s, detailed routing 20 s to 4 minutes (with the completion rounds), the
repair 1.5 minutes and the final views and GDS 1 minute. R1 to R4 use the
netlist of the RTL that takes the top's input pins off its long paths
(33,679 cells, 9,796 registers) and the slice's views with its context
macro grid. From R2 on the top's scan chains start and end at the south
edge, where its scan ports are.

Clock tree
----------

``flow/tsc_top/clock_tree.tcl`` builds the trunk by hand. A buffer beside
the ``clk`` pin on the south edge drives an M7 wire up the channel between
slices 1 and 2 to a buffer at the spine's south edge, which drives the
H-tree's centre, midway between the outer slice clock pins. The H-tree
splits the four columns of slice clock pins into halves along the spine on
M6, with a buffer at every branching point and repeaters at most 65 um
apart, and at each column two legs run to a buffer beside the pin of the
south and the north slice. Every slice pin is seven ``BUFx12f`` stages
from the port. Two more branches leave the centre: one feeds the top's own
registers, the other the eight clock gates of the refill reorder queue,
which stand together. The tree builder builds the trees below these two
taps, behind each clock gate and from the ``bus_clk`` port, and nothing
else.

The tree builder does not balance a gated branch against the rest when
both are listed as separate nets, so the gated registers came 40 ps after
the ungated ones at first. ``flow/tsc_top/clock_balance.tcl`` therefore
balances each tap by hand: it reads the slices' register arrival as the pin
arrival plus the slice's latest clock tree path from its Liberty view
(154 ps at 20 ps of input slew at the slow corner), measures the mean late
arrival of each tap's registers, and puts delay buffers in front of the
tap, sizing the last one for the least gap.

.. code-block:: text

   balance: after the tree slow: slice pins 255.4 ps, slice registers 409.9 ps, clock_trunk_top 284.2 ps, clock_trunk_gates_end 300.2 ps
   balance: clock_trunk_top 125.6 ps early, 5 delay buffers of 29.9 ps, the last BUFx6f_ASAP7_75t_L, -0.8 ps left
   balance: clock_trunk_gates_end 111.6 ps early, 4 delay buffers of 28.9 ps, the last BUFx4_ASAP7_75t_L, 2.4 ps left
   balance: balanced slow: slice pins 253.3 ps, slice registers 407.8 ps, clock_trunk_top 410.8 ps, clock_trunk_gates_end 407.8 ps

The constraints are then read again with the tree built, the test controls
are freed for hold repair on the scan paths, and setup and hold are
repaired at both corners with the LVT and SLVT libraries. ``test_mode``
drives all eight slices from its pin, and the placement's estimates give a
port's own net no wire, so the stage puts a buffer at that pin first.

Global routing
--------------

On the fourth netlist, before R1, the repair at global routing added 1,449
buffers on nets into or over the slices against switching neighbours,
which no limit asks for, and the overflow after that repair rose to 520
tracks before the router took it back to 31 edges. R1 turned the router's
noise cures off (a setting of the tool layer, given for that run only), and
the same repair added 57 buffers. On the fifth netlist with the cures on,
as from R2, it added 30, so the flow leaves the setting out. Every run ends
with 10 to 30 gcell edges over the capacity that the 25% reserve leaves,
all with free tracks, near the reorder queue in the north half of the
spine. No edge is over its real capacity, but the target of no overflow at
the adjusted capacity is not met: the router reported 10 edges over it by 10
tracks, all with free tracks (the tools' log excerpts, section "Clock tree
and routing of the top").

Detailed routing
----------------

R1 and R2 each left one short on M2 after the router's last round. Both
were at an ``OA332x1`` whose pins lie under one of the grid's M3 strap
pairs, and extraction then refused the layout (its message is in the tools' log
excerpts). A second call
of the router from its own result left three, and a larger drive of the
cell kept the short. ``flow/tsc_top/route_finish.tcl`` moves such a cell a
few sites along its row, takes the wires off every net of a moved cell and
routes again, which closed both. R3 routed clean in the first call.

Routed repair and sign-off
--------------------------

``flow/tsc_top/eco.tcl`` extracts the routed wires, splits every clock net
whose edge at a load passes 38 ps (a copy of the driver takes the eastern
half of the loads), repairs slew with its margin, setup and hold, and
routes the changed nets. In R2 two gated-tree nets read 41.3 and 39.2 ps
and came to 37.2 ps.

The first sign-off check of R2 failed in three ways, each a fault of the
flow:

- Every trunk net was named like its driving buffer, and the parasitics
  reader took the net's nodes (``clock_trunk_column_0:71``) for pins of
  that buffer, so it dropped their wires. Sign-off then saw the slice pins
  at 77 ps at the fast corner instead of 159, and hold failed by 14.5 ps
  at 276 ends from the slices' outputs. The trunk's nets are now named
  ``clock_net_*``.
- OpenROAD's legality check stopped with an index error on the bus stages'
  fences, and passed on the same placement without them. The tree stage
  drops the fences, whose registers are placed by then.
- Sign-off read up to 81.7 ps of slew on about ten nets that run from the
  port buffers in the edge channels over a slice to the spine, where the
  flow's own timer read 56 ps on the same parasitics (total capacitance and
  resistance within 7%). The repair stages keep 15% of the slew limit and
  the routed repair 36%, which took the nets over 44.8 ps by the flow's
  reading from 242 to 43, and sign-off's worst to 76.3 ps at 5 pins (R3).

No row can take a buffer over a slice, so R4 gave the 28 slow nets that
cross one a wire rule on M7 instead. Both rules made those nets slower at
sign-off and were taken back:

.. list-table::
   :header-rows: 1

   * - M7 rule on the 28 nets
     - pins over 70 ps at SS
     - worst slew at SS (ps)
   * - none (R3)
     - 5
     - 76.3
   * - width 0.16 um, the next width the rules allow
     - 20
     - 122.0
   * - twice the spacing
     - 13
     - 99.0

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - R2 routed
     - R3 routed, after the repair
   * - setup SS, clk / bus_clk
     - +69.5 / +397.9
     - +69.1 / +416.9
   * - hold SS, clk / bus_clk
     - +16.4 / +24.8
     - +18.1 / +29.0
   * - hold FF, clk / bus_clk
     - +1.2 / +7.0
     - +3.0 / +7.2
   * - slice pins, mean late arrival SS (FF)
     - 250.5 (159.3)
     - 250.9 (159.4)
   * - slice registers SS, mean and range
     - 405.0, 398.7 to 410.2
     - 405.4, 400.8 to 409.6
   * - top registers SS, mean and range
     - 410.3, 398.1 to 425.1
     - 410.4, 398.7 to 425.9
   * - top against slice registers, SS / FF
     - +5.2 / +2.7
     - +4.9 / +2.6
   * - bus_clk registers SS, mean and range
     - 253.5, 245.7 to 255.5
     - 243.2, 235.5 to 245.0
   * - largest clock slew SS
     - 41.3
     - 38.6
   * - router violations
     - 0 (after the completion round)
     - 0

The figures above are the flow's own extraction, each corner of one
session, with the sign-off derates. Arrivals are late arrivals of the
rising edge. R3 has 83,834 cells (11,255.6 um2 with taps), 4.0% SLVT and
3,364 hold cells (2.2% of the cell area). The trunks hold 99.1% of their
wire on M6 and M7, and the rest are pieces of at most 1.3 um where the
wire drops to a pin (``make -f flow/top.mk top-clock-layers``). The nets
that the routed repair splits are held to M6 and M7 too, after one of them
had taken 13 um of M4.

Sign-off check
--------------

``signoff run signoff/tsc_top.toml -j 6 --only
slack,electrical,clocks,placement,routing,grid --out build/signoff-top-check``
on the final DEF of R3 (``make -f flow/top.mk top-route-check``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 5 pins over; worst load_slew47463/A 0.07625 ns (at most 0.07), rebuffer35940/A 0.07184 ns (at most 0.07)
           fail slew/func/TT: 1 pins over; worst load_slew47463/A 0.0718 ns (at most 0.07)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps), func
     - SS
     - TT
     - FF
   * - setup clk / bus_clk
     - +73.6 / +444.6
     - +201.1 / +520.6
     - +268.8 / +551.6
   * - hold clk / bus_clk
     - +18.0 / +28.4
     - +8.3 / +13.8
     - +0.4 / +6.9

The slew misses are the nets that cross a slice from a port buffer in an
edge channel, where no buffer can stand. The hold slack at the fast corner
keeps less than the flow's own 3.0 ps.

Not checked here: flat timing through the slices (the top is timed by the
slice's Liberty view, and the slices' register arrival above is that view's
clock tree path, not a flat trace), DRC and LVS by the kit's decks, IR drop
at sign-off, equivalence of the routed netlist, and the shift mode in the
flow's own reports.
