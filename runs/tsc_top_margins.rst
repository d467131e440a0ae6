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
20.8 ps.

Global-route overflow
---------------------

The cause and the 24 attempts are in ``tsc_top_grt_margin.rst``: the
spill merge gates and the refill registers drawn to the spine's edges,
where every slice pin turns into the spine, the pin bands that took their
repeaters, the grid's three-cut stacks beside clock trunks on M6, and the
bus stages' clear gates outside their fences. With those fixed, the top
without spares left 1 edge over the adjusted capacity on the flow's
placement draw and 1 to 6 on others, against 109.

With the spare groups and the clock fixes in (run G2), the same fixes left
4 edges after the first pass and 3 after the repair at global route, each
over by one track, among the reorder queue's entry registers:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

A first closing run on G2 then failed sign-off's clock check on port skew,
which C5 had passed at 20.8 ps:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.062711 ns (at most 0.05555), u_refill_rob.g_entry[6].data[130]$_DFF_P_/CLK at 0.4481, mean 0.3854; 1 of 1814 port registers over

The fixed heights of the refill registers had drawn the reorder queue's
2,048 entry registers from y 135 to 165 um down to y 121 to 149 um, under
the eight clock gates' branches, and the branch of entry 6 came 63 ps
after the mean of the port registers. There was no time left in release
1.3 for a fix of that branch that leaves the port skew checked, so the
placement fixes were taken out again, and the release keeps C5's placement:
178 edges after the first pass and 119 after the repair, all with free
tracks, and detailed routing clean. The margin stays open in
``signoff/pending`` with that figure and its cause.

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
   * - G2, C5 with the placement fixes
     - 4 / 3
     - 62.7 ps, fails
