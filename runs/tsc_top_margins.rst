Margins of the top's base layers
================================

Release 1.3 keeps two margins beyond the limits, so that a later fix in
metal and vias alone has room: the worst clock-tree pin at 38.0 ps or less
at SS (limit 40 ps), and no gcell edge over capacity in the final global
route. Both were measured on the top rebuilt from the folded sources, first
without and then with the spare groups. The clock figures are those of the
project's clock-slew check (``make top-check-clock-slew``), on the final
extraction, in both modes; func and shift read the same.

Clock slew
----------

The top rebuilt from the folded sources with release 1.2's settings (run
C0) had four clock pins over 38 ps, all at the input of a buffer of the
tree builder's, at the far end of a long edge:

.. code-block:: text

   clkbuf_3_0__f__12367_/A   39.52 ps   75.5 um from clkbuf_2_0_0__12367_ (BUFx24, 3 loads)
   clkbuf_3_0__f__12366_/A   39.45 ps   80.1 um from clkbuf_2_0_0__12366_ (BUFx24, 3 loads)
   clkbuf_4_0__f__12372_/A   39.35 ps   49.9 um from clkbuf_3_0_0__12372_ (INVx5, 1 load)
   clkbuf_leaf_22_clock_net_top/A   38.39 ps   76.2 um from clkbuf_5_3__f_clock_net_top (BUFx16f, 7 loads)

Of the 337 clock pins over 30 ps, every one over 37 ps lay 60 to 90 um from
its driver, or 50 um from a driver of INVx5 or weaker. Edges under 45 um
from a strong driver read at most 35 ps. The tree builder places its cells
by its own estimate of the M6 and M7 wires, which the routed wires exceed
where they detour, and aims at the 40 ps limit itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst clock pin at SS (ps)
     - Result
   * - C0
     - release 1.2's settings, no spares
     - 39.52 (``clkbuf_3_0__f__12367_/A``)
     - four pins over 38 ps
   * - C1
     - tree cells at most 45 um apart
       (``-distance_between_buffers 45``), spares in (first draft)
     - 36.14 (``clkbuf_1_1_0__12371_/A``)
     - met; the spare stage then changed
   * - C2
     - as C1, with the spare stage as released
     - 39.68 (``clkbuf_2_0_0__12372_/A``)
     - missed: a BUFx10 in the middle of a two-load net of a clock-gate
       branch, 87.6 um end to end, which the router ran 37 um out of its
       way on M7 (124 um of wire)
   * - C3
     - tree cells at most 35 um apart
     - 35.93 (``clkbuf_1_0_0__12370_/A``)
     - rejected: the deeper tree put the top's registers 64 ps after the
       slices' (487.8 against 423.7 ps at the tree stage), which the
       balance, which only adds delay, cannot mend; sign-off's port skew
       failed (66.4 ps, limit 55.6 ps, at
       ``u_refill_rob.g_entry[4].data[135]``)
   * - C4
     - as C2, with the tree's cells driving 35% of their capacitance limit
       instead of 50%
     - 39.68
     - rejected: the same net came out unchanged
   * - C5
     - as C2, with the routed repair adding repeaters on clock nets over
       38 ps instead of over 40 ps
     - 34.94 (``clkbuf_4_2_0__12367_/A``)
     - met: the repair put a repeater halfway to each of the two far loads
       of the detoured net

The fix is the pair of C2 and C5: the tree builder keeps its cells at most
45 um apart, which removes the long edges of C0 at their cause, and the
routed repair mends any net that the router detours past 38 ps, as it
mended nets over 40 ps before. The routed repair measures on the same
extraction as the check: it read the detoured net at 39.677 ps, the check
at 39.68 ps. Sign-off on C5 (``--only slack,electrical,clocks``) passed
with setup +73.4 ps at SS, hold +9.1 ps at FF, skew 60.3 ps and port skew
20.8 ps. The second closing run's layout, K5 below, read 36.6 ps at
``clock_trunk_spine_west_east_0/A``, a buffer of the hand-built H-tree,
within the margin. The same H-tree step read 39.55 ps on K11, and the
release's layout, K16, with the trunk's repeaters at most 45 um apart,
reads 37.8 ps at ``clkbuf_leaf_233_clock_net_top/A``, a leaf buffer of the
tree builder's.

Global-route overflow
---------------------

The cause and the 24 attempts are in the record "Global-route margin of the
top": the
spill merge gates and the refill registers drawn to the spine's edges,
where every slice pin turns into the spine, the pin bands that took their
repeaters, the grid's three-cut stacks beside clock trunks on M6, and the
bus stages' clear gates outside their fences. With those fixed, the top
without spares left 1 edge over the adjusted capacity on the flow's
placement draw and 1 to 6 on others, against 109.

With the spare groups and the clock fixes in (run K2; the K runs are named
apart from the G runs of the record "Global-route margin of the top"), the
same fixes left
4 edges after the first pass and 3 after the repair at global route, each
over by one track, among the reorder queue's entry registers (the
router's lines are in the tools' log excerpts, section "Margins of the
top's base layers").

A first closing run on K2 then failed sign-off's clock check on port skew,
which C5 had passed at 20.8 ps:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.062711 ns (at most 0.05555), u_refill_rob.g_entry[6].data[130]$_DFF_P_/CLK at 0.4481, mean 0.3854; 1 of 1814 port registers over

That register is the last of a scan chain, so it counts as a port register
through ``scan_out[85]``. All 256 registers of entry 6 were late, at 447.0
to 453.3 ps, where the other seven entries stood at 360 to 402 ps. Each
entry has a clock gate of its own, whose tree the tree builder builds
apart, and the clock balance delayed the eight gates' branch as one, by
its mean. Entry 6's tree had one or two levels more than the others
below its gate: the gates stood at x 238 to 241 um, beside their enable
logic, while each entry's registers spread over x 142 to 437 um with their
centre at x 295 um, so each tree ran east from its gate to that centre and
back west. Release 1.3 first left that layout and took the placement
fixes out; the runs below mend the gates' trees instead and keep the
fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over the adjusted capacity, first pass / after repair
     - Result
   * - K3
     - K2, each clock gate's branch delayed to the target on its own
       (``flow/tsc_top/clock_balance.tcl``), the common branch by its latest
       gate
     - 4 / 2
     - port skew 46.8 ps at sign-off (``--only clocks``), clock skew 66.6 ps;
       entry 6's tree still 54 ps late at the tree stage, since the balance
       only adds delay; worst clock pin 35.5 ps; trunk check passes
   * - K4
     - K3, double spacing on the upper half of the tree levels only
       (``-apply_ndr half``; the tree builder spaces every level but the
       last where blocks with clock tree paths cover over a quarter of the
       core)
     - 1 / 1
     - rejected: the trunk check failed, 9 pieces on M4 and M5 on
       ``clknet_1_0_0__12368_``, and the worst clock pin rose to 36.6 ps
   * - K5
     - K3, each clock gate moved to the centre of its registers before the
       tree (``flow/tsc_top/clock_tree.tcl``)
     - 4 / 3
     - kept: the eight gates' branches 376 to 433 ps after the tree and
       413 to 424 ps balanced (the flow's estimate, SS), against 386 to 482
       and 413 to 477 in K3; port skew 13.7 ps, clock skew 30.2 ps, setup
       +93.4 ps, hold +8.5 ps at sign-off (``--only slack,electrical`` and
       ``--only clocks``); worst clock pin 36.6 ps; 4,821 hold cells
       against 5,069; every project check passes
   * - K6
     - K5, the eight gates in a column 3.24 um apart over the centre
     - 5 / 3
     - rejected: two of K5's three edges, beside the eight gates, were
       gone, three others came; the trunk check failed, 13 pieces on
       ``clknet_4_1_0__12368_`` and ``clknet_5_1__f__12372_``

   * - K7
     - K5, double spacing on the upper half of the tree levels only, as in
       K4 (run at 4 and 6 threads, not at the flow's 8)
     - 2 / 0
     - rejected: the margin met, but the trunk check failed, 9 pieces on
       ``clknet_2_1_0__12368_``, a jog on M5 and M4 5 um from its nearest
       pin beside the eight clock gates; routed again alone, with double
       spacing, it came back the same; routed again with the 85 nets
       within 1 um of the jog, in a trial session, it passed the check; as
       a step of the routed repair, the same reroute made new jogs
       elsewhere (the check then failed with 11 pieces)
   * - K8
     - K6, double spacing on the upper half of the tree levels only
     - 1 / 1
     - rejected: the trunk check failed, 19 pieces

Release 1.3's first signed-off layout was K5. The router's report put its
last three edges, over by three tracks in all, in two places side by side
beside the eight clock gates, at x 295 um and y 132 to 133 um. Of the
first pass's four, two stood at gcells whose capacity the grid's M3 to M8
stacks lower to 16 tracks, and the repair cleared them. K6 spread the
gates and cleared the edges beside them, but edges at two such stacks
stayed and two more came at x 174 um. K7 met the margin, with no edge
after the repair; but with fewer spaced tree levels the router took trunk
nets off M6 and M7 in each of K4, K7 and K8, and the trunk check failed.
The runs K9 to K16 below close the margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges over the adjusted capacity, first pass / after repair
     - Port skew at SS (limit 55.6 ps)
   * - C0, before
     - 161 / 109
     - not run
   * - C5
     - 178 / 119
     - 20.8 ps
   * - K2, C5 with the placement fixes
     - 4 / 3
     - 62.7 ps, fails
   * - K3, K2 with each gate balanced on its own
     - 4 / 2
     - 46.8 ps
   * - K5, K3 with each gate at its registers' centre
     - 4 / 3
     - 13.7 ps

Clock trunks
------------

On C5 the project's trunk check failed on ``clknet_1_0_0__12372_``, the
two-load net that the routed repair gave two repeaters, with M4 and M5
pieces 3.4 to 4.4 um from the repeaters' pins. The cause first given, a net
that the repair left free, was wrong: the net already fed only buffers, so the routing step had held it to M6 and M7,
and the router, which keeps to held layers only as far as it can, said so
in a warning that one net missed its held layers (the tools' log
excerpts). Holding it
once more in the repair changed nothing; the repaired database came out
byte for byte equal. The pieces are single-track jogs: an M6 wire that
changes track drops to M5 and M4 for about 0.1 um. On K5 the routed repair
gave one net a repeater (``clkbuf_2_0_0__12369_``, 38.4 ps), and the router
missed the held layers on 4 nets, all within the check's 2 um of pin
access: the check passes, as on K3. K4, K6, K7 and K8 failed it in the
same way on nets of the tree builder's. The check stays as it is, so each
rebuild is judged; the router's misses are listed as a weakness in the
integration notes. From K16 on, the routed repair routes such trunks again
(``flow/tsc_top/trunk_mend.tcl``; see below).

Closing the global-route margin
-------------------------------

K5's three edges lay beside the reorder queue's eight clock gates, at x
295 um and y 132 to 134 um. The congestion report's nets there were long
east-west signal wires of the queue's read multiplexer (its AO332 gates and
their repeaters, 270 to 303 um), with one clock-tree net among 20 on M6
and none among 24 on M4 and M2: the edges were a knot of the multiplexer's
wires, not of the gates' trees. The gates came there only at the clock
tree stage, which moved each to its 256 registers' centre, (295, 135) um,
and the legalizer then pushed the multiplexer's cells aside for the eight
gates and, after the tree, their eight first buffers. The router, which
ends its rounds once every edge over the adjusted capacity still has free
tracks, left the same four edges with 100 rounds as with 30.

The runs below were rebuilt from the placement on, at 8 threads on the
flow's draw 9, and judged at global route, then through the routed
repair and the project's checks. Timing marked stage is the routed
repair's own, on the open tool's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over the adjusted capacity, first pass / after repair
     - Result
   * - K9
     - K5, each clock gate fixed at its registers' centre from the first
       placement before the second (``flow/tsc_top/global_place.tcl``)
     - 8 / 7
     - the edges beside the gates went; seven others, each over by one
       track, came in the spine's busiest rows at x 168 to 263 um
   * - K10
     - K5, the placer's routability pass aiming at 80% of the capacity
       instead of 90%
     - 4 / 2
     - not kept alone
   * - K11
     - K9 and K10
     - 1 / 0
     - the margin met; the routed repair stopped: the H-tree net
       ``clock_net_spine_west_1``, 64 um to a pair of buffers, read
       39.55 ps (36.6 ps in K5), and the repair tried to give that held
       two-load net repeaters
   * - K12
     - K11, the hand-built trunk's repeaters at most 45 um apart instead of
       65 (``CLOCK_TRUNK_SPAN``), and the repair leaving held two-load
       trunk nets as it left one-load ones
     - 1 / 0
     - worst clock pin 37.8 ps; setup +70.2 ps, hold +9.9 ps (stage); the
       trunk check failed, 9 pieces of ``clknet_4_0_0__12367_``, where an
       M6 wire changed track at x 173.6 um through M5 and 0.096 um of M4
   * - K13
     - K12, the trunks routed first in the whole detailed route
     - 1 / 0
     - rejected: the same wires, the same miss
   * - K14
     - K13, the whole detailed route without timing
     - 1 / 0
     - rejected: the miss moved to ``clknet_6_2__f__12370_`` (the same
       step at x 240.2 um), setup +66.0 ps (stage)
   * - K15
     - K12, the routed repair routing each trunk off its layers again, with
       the nets within a micron of its stray pieces, after its own repair
     - 1 / 0
     - the trunk mended in one round (124 nets); hold fell from +9.9 to
       +4.9 ps (stage), under the repair's 10 ps margin
   * - K16
     - K15, the trunk mend before the repair as well as after it
       (``flow/tsc_top/trunk_mend.tcl``)
     - 1 / 0
     - kept: trunk check passes (mended in one round before the repair,
       nothing left after it), setup +70.2 ps, hold +9.9 ps (stage); at
       sign-off (``--only slack,electrical`` and ``--only clocks``) setup
       +71.8 ps at SS, hold +8.2 ps at FF, port skew 15.4 ps, clock skew
       42.7 ps, latency 404.4 ps; every project check passes, worst clock
       pin 37.8 ps (``clkbuf_leaf_233_clock_net_top/A``)

Routed again alone in a trial session, K14's stray trunk kept a step off
its layers (0.13 um), as K7's had; with the 73 nets that pass within a
micron of its stray pieces, the step went. In K7 such a reroute of the
neighbours passed once in a trial session and, as a step of the routed
repair, made new steps elsewhere (11 pieces); the mend now repeats until
no trunk strays, four rounds at most, and in K15 and K16 one round
sufficed each time.

The same sources, rebuilt on other placement draws (``PLACE_SEED``) with
the routability pass at 90% and at 80%, gave these edges after the repair.
The flow's draw is 9.

.. list-table::
   :header-rows: 1

   * - Draw
     - 90%
     - 80%
   * - 3
     - 12
     - 2
   * - 5
     - 6
     - 3
   * - 9
     - 5
     - 0
   * - 11
     - 3
     - 2

The aim of 80% lowers the count on every draw, but the other draws still
leave two or three edges, each over by one track, at x 177 to 206 um and
at x 303 um, among the spine's busiest rows; on G7 (the record "Global-route
margin of the top") the same aim had raised it. The released layout, draw 9, has none; a
rebuild that changes the placement can bring one to three back, and the
project's global-route margin check (``make top-check-grt-margin``) then
fails, so that each rebuild is judged.
