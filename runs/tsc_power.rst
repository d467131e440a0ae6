Power recovery
==============

Release 1.5 lowers the power of both levels on the traversal workload by
more than 10%, in no more cell area. This record gives the trials that got
there, failed ones too, each with the stage at which it was judged. The
breakdown that chose them is the run record "Power breakdown", and the
figures of the release are those of its closing run (run record "Release
1.5").

Power is sign-off's figure on the final netlist at the typical corner, with
the workload's activity in sign-off's window. Cell area is sign-off's
(standard cells without taps, macros or slices); during the trials it was
summed from the final database in the same way, which gives release 1.4's
11,762.8 um2 at the top exactly.

The macros' clock pins
----------------------

Release 1.4's breakdown gave the slice's macros 21.73 of its 29.48 mW. The
limits add 6.40 mW for the four banks and the context macro, and the views
give the rest, 15.33 mW, of which 14.53 mW is clock-pin energy: each clock
pin draws 1.345 pJ on each edge, rising and falling, enabled or not, which
is 2.42 mW a pin at 900 MHz. The banks are enabled in 50 to 57% of the
cycles and the context macro writes in 79%, so stopping each macro's clock
while its enable is low is worth some 5 mW a slice, more than the 2.98 mW
that the slice had to lose. It needs no new register and no new logic but
the gates: each gate's enable is the macro's own chip or port enable, so
the macro acts on exactly the edges on which it acted before.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Judged at
     - Result
   * - S1
     - A gate before each bank's clock pin and each of the context macro's
       two, enabled by the macro's enable OR the synchronized reset, an
       ``ICGx5`` in the place of the macro's clock buffer
     - slice sign-off
     - 24.3 mW, but five gate outputs at 74.8 ps, over the 70 ps limit:
       no gate drives a macro clock pin (25 fF) within the slew limits.
   * - S2
     - The gate one level up, in the place of the feed buffer above the
       macro's ``BUFx12f``, sized to ``ICGx3``, beside the macro
     - slice sign-off
     - 24.39 mW, 3,186.1 um2, setup +18.7 ps, hold +4.5 ps, but mutants 25
       of 30 (83.3%, the bar is 85%): the reset terms of the gates' enables
       were two new survivors. The project's equivalence of the placed
       netlist found no verdict.
   * - S3
     - The reset terms taken out: a macro acts only on enabled edges and
       holds nothing that resets, so the OR changed nothing at its pins
     - slice sign-off's mutants, the equivalence
     - Mutants 26 of 30 with release 1.4's five survivors, the placed
       netlist proved equal. The latest register's clock came 11.6 ps later
       at SS (191.9 ps against 180.3): the gate beside the macro gave the
       net above its feed a long branch.
   * - S4
     - The gate beside the feed buffer that it stands in for
     - after the clock tree, slice sign-off
     - Latest register 185.0 ps; 24.39 mW, 3,183.2 um2, setup +19.1 ps,
       hold +4.7 ps, skew 20.5 ps; every item but the record passes.
   * - S5
     - Every output port driven by a ``BUFx3`` at least, kept from later
       repair (see below)
     - the top's final layout
     - 206 drivers sized; slice area 3,183.6 um2.

The context macro's read clock runs while stage I holds an op, a superset
of the issue edges, on which alone its read data is used; an issue-exact
enable would save some 0.4 mW more but reaches the gate late, through the
freeze and advance logic. A bank's gate takes the same net as its
``ce_in``, which already meets the macro's setup.

The top
-------

The top is rebuilt from the new slice's views and the folded decoder. Its
first builds ended over both the cell area and the global-route margin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Judged at
     - Cell area (um2)
     - Edges over
   * - T1
     - S1's slice views, release 1.4's flow
     - final layout, margin check
     - 11,965
     - 2
   * - T2
     - The flow's own power recovery at global route
     - global route
     - stopped: it reports power at several corners, which the timer
       refuses
     -
   * - T3
     - Power recovery after the clock tree's repair
     - final layout
     - 11,971.8 (11,776.9 after the tree, 11,961.8 after global route)
     - 7
   * - T4
     - Each reorder-queue gate copied for four bands of its registers,
       power recovery after global route
     - final layout
     - 12,101
     - 1
   * - X1
     - T4 with release 1.4's slice views
     - final layout
     - 11,753.6
     - 0
   * - T5
     - T4 without the routability aim (1.0)
     - final layout
     - 11,537.3
     - 33
   * - T6
     - T4, aim 0.9
     - final layout
     - 11,666.8
     - 5
   * - T7
     - T4, aim 0.85
     - final layout
     - 11,825.3
     - 0
   * - T8
     - T7 with 3 ps of hold margin at the tree instead of 5
     - final layout
     - 11,818.5 (hold buffers 302.8 um2, 304.8 in T7)
     - 1
   * - T9
     - T7 with S5's slice views
     - final layout
     - 11,664.1
     - 2
   * - T10
     - T9 with the copies' bands shifted from gate to gate
     - final layout
     - 11,640.1
     - 2
   * - C1
     - T10 on draw 6, the first closing run
     - top sign-off, flat timing
     - 11,596.1
     - 0, but port skew 86.1 ps at SS (limit 55.6) and flat skew 170.8 ps
       (limit 100)
   * - T11
     - The copies by 80 um windows of the spine instead of bands of equal
       counts, draw 6
     - final layout, flat timing
     - 11,552.7
     - 0; flat skew 47.7 ps, insertion 474.3 ps at SS

T1's edges stood beside the reorder queue's eight clock gates. Each gates
256 registers spread over some 320 um of the spine, and the gates, fixed at
their registers' common centre, stood at one point, so the eight trees ran
side by side along the spine from there. Copying each gate for bands of
about 80 um of its registers (T4) put 32 gates along the spine, each with a
local tree, and the edges beside the gates went. With the same band bounds
for every gate, though, the eight copies of a band still stood at one point
(T9's edges); shifting the bounds by an eighth of a band from gate to gate
spreads them (T10). The reorder queue's registers lie in two groups with a
gap between them, though, and bands of equal counts spanned the gap: in
the first closing run (C1) seven copies' trees came out 100 to 150 ps late,
and sign-off's port skew and the flat skew through the hierarchy failed on
them. Windows of 80 um of the spine, each with a copy if it holds any of
the gate's registers, keep every tree local (T11, 36 gates). Bands of 40 um (64 gates) left 4 edges on draws 9 and
3 and 80 um2 more of clock buffers, and routing the gated trees with the
default rule instead of double spacing left 1 edge on draw 9 and stopped
the routed repair on draw 3, where a gate's own net came out slow; neither
is in the release.

The power recovery took 614 um2 off after the tree (T3), but the repair on
the global routes sized 3,829 cells up again and added 1,530 hold buffers,
so the area ended higher. After global route it took 291 um2 off at the
0.8 aim (T4), and at the 0.85 aim it took back every move that it tried
(T7 to T10), so the flow does without it. A hold margin of 3 ps instead of
5 at the tree (T8) removed no hold buffer that mattered: the top's hold
buffers pad real misses.

X1 showed that the new slice's views cost the top some 350 um2: the
slice's output drivers had come out ``BUFx2`` on 166 of its 329 outputs
(98 in release 1.4), and its handshake outputs up to 69 ps later
(``spill_valid``), so the top's repair sized its own cells up. S5 gives
each output a ``BUFx3`` at least, and keeps it.

The routability aim of 0.8, which release 1.3 took to meet the margin, cost
about 250 um2 against 0.85 on the same draw; with the gates' copies the
margin holds at 0.85 on some draws.

Draws
-----

The margin and the area move from draw to draw by more than the release
can spare, because the repair's buffering follows the placement: the
timing repair's buffers alone range over 680 um2. Ten draws of the
placement with the settings of T10 gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - Cell area (um2)
     - Edges over the adjusted capacity
   * - 1
     - 11,812.0
     - 0
   * - 2
     - 11,828.6
     - 6
   * - 3
     - 11,665.3
     - 1
   * - 4
     - 12,314.3
     - 1
   * - 5
     - 11,761.3
     - 1
   * - 6
     - 11,596.1
     - 0
   * - 7
     - 11,913.9
     - 4
   * - 8
     - 11,789.1
     - 0
   * - 9
     - 11,640.2
     - 2
   * - 11
     - 11,601.2
     - 1

Draw 6 alone met both release 1.4's cell area (11,762.8 um2) and the
margin. With the copies by window (T11) it meets both again, and it is the
release's draw; draws 9 and 11 end at 11,728.9 and 11,749.8 um2 with one
edge over each. The margin check therefore holds on the release's draw
only, as it did in release 1.3. Each edge that was read (draws 9, 3 and 5
of T10) had a net of a copied gate's tree among its nets.

Left with their figures
-----------------------

With the macros' gates and the top's changes both levels are under their
goals, so the other candidates of the plan were not taken. From release
1.4's breakdown: the slice's flops draw 2.86 mW and its clock tree 1.26 mW
in all, most of it on registers that already sit behind gates or change
in most cycles; its combinational cells draw 3.64 mW, of which the funnel
shifters, decoder and re-encoder are a part, and its leakage at the
typical corner is 0.70 mW (2.4%), too little for threshold swaps to count.
At the top the own logic draws 27.3 mW, a third of it in the timing
repair's buffers, which follow the placement as the draws show.
