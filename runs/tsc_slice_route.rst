Clock tree and routing of the slice
===================================

Runs R1 to R4 take the placed slice of run 11 (seventh RTL, 120.69 x 80.46 um)
through the clock tree, routing, a hold repair on the routed database and the
final views. ``make slice-views`` builds them from the placed database in
about a minute on eight threads.

The tree is built on the registers alone. Before it is built, the clock pins
of the four banks and of the context macro are taken off the clock net, so
that the tree builder makes no separate macro tree. Afterwards each macro
clock pin gets a buffer of its own (``BUFx12f``), fed from the net above the
nearest leaf buffer, and that net's driver is sized up to the leaf buffers'
size. A macro clock pin loads as much as some 50 register clock pins, and a
first trial with ``BUFx6f`` left 59 ps of slew at the banks and 113 ps at
the context macro. The constraints are then read again with
``clock_tree_built`` set, so that port budgets count from the mean register
arrival, and setup and hold are repaired at both corners. The test controls
are freed for that repair, so that the scan paths get hold repair too.

Macro pins off the routing tracks (R1)
--------------------------------------

Global routing stopped at once in R1:

.. code-block:: text

   749 pins of blocks lie on no track of their layer

The macros' pins are M4 bars on a 0.048 um grid from the macro origin, and
the floorplan snapped the macros' heights to the 0.27 um row grid. The
floorplan now raises each macro's height to the M4 pitch, a shift of at most
0.045 um, and the router reaches every pin.

Utilization and hold padding (R2)
---------------------------------

With a setup margin of 10 ps and a hold margin of 6 ps, the repair after the
tree brought the slice from 52.9% to 54.0% by the placer's count, and the repair at global routing
added another 408 hold buffers although only 9 ends missed hold there. It
padded every end that met hold by less than the margin on the new wires,
which left 54.3% at global routing, over the 54% limit, so R2 was not
detail-routed. From R3 on, setup repair keeps no margin, hold keeps 5 ps
after the tree, and the repair at global routing mends real misses only.
Setup then came out some 8 ps better at the routed slice than at global
routing.

Clock trunk layers (R3)
-----------------------

R3 routed clean and passed the checks below, but a quarter of its trunk
wire lay on M4:

.. code-block:: text

   clock layers: M4     313.2 um  24.8%
   clock layers: M5     678.7 um  53.7%
   clock layers: M6     244.6 um  19.3%

The floorplan had stored the platform's clock layer range (M4 to M6), and
the route stages never set it again. The tree and global-route hooks now set
M5 to M6 for the trunks. In R4 the trunks hold 95.6% of their wire on M5
and M6, and the rest are pieces of at most 2 um where the wire drops to a
buffer's pin:

.. code-block:: text

   clock layers: 48 trunk nets, 1127.9 um of wire
   clock layers: M5     592.3 um  52.5%
   clock layers: M6     486.4 um  43.1%
   clock layers: 823 pieces off M5 M6, longest 2.00 um

The M5 estimate also shortened the tree from 174-183 ps to 161-167 ps.

Hold on the routed slice (R4)
-----------------------------

The routed slice read a worst hold slack of 4.0 ps on its extracted wires,
under the 5 ps that is kept for the top's flat timing. The repair on the
routed database (``make slice-eco``) added one hold buffer and rerouted its
nets, which gave 5.1 ps in the flow's session and 4.6 ps at sign-off, on
the input path from ``cfg_widths[1]``. Internal paths read at least 9.8 ps
at the typical corner and 17.5 ps at the slow one.

Results
-------

Timing of functional mode, in ps, each corner in a session of its own. The
stages before routing use estimated wires. Sign-off extracts the wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Utilization
   * - placed, ideal clocks
     - +39.6
     - +8.8
     - +108.6
     - -3.5 (TNS -7.9)
     - 52.41%
   * - after the tree and repair
     - +13.9
     - +19.7
     - +93.9
     - +4.6
     - 53.67%
   * - global routing
     - +11.9
     - +16.2
     - +92.3
     - +4.3
     - 53.67%
   * - routed, after the hold repair (sign-off)
     - +19.4
     - +17.5
     - +96.5
     - +4.6
     - 53.68%

Every TNS after the tree is 0. The sign-off check
(``--only slack,electrical,clocks,placement,routing``) passed every item:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   clocks slew/func/TT 22.318 ps (at most 60); 0 of 3075 pins over
   clocks port_skew/func/SS/clk 0.0044033 ns (at most 0.05555)

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - clock tree as built (ps)
     - 174 to 183, skew 9.4
     - 161 to 167, skew 5.4
   * - register clock latency at SS, derated (ps)
     - 136 to 193
     - 137 to 189
   * - largest clock slew at SS, any tree pin (ps)
     - 35.5
     - 35.9
   * - trunk wire on M5 and M6
     - 73%
     - 95.6%
   * - global-route overflow
     - 0
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cells and taps (um2), SLVT share
     - 3,233.1, 9.8%
     - 3,234.2, 9.9%
   * - utilization of the routed slice
     - 53.66%
     - 53.68%

The routed slice sits at 53.7%, inside the 52 to 54% window but near its top:
the tree and its hold repair add 1.3 points to the placed 52.4%. An ECO of
more than about 30 um2 of cells would pass 54%.

Not checked here: DRC and LVS by the kit's decks, antenna rules (the kit has
none), the power grid, IR drop, equivalence of the routed netlist, and the
macros' setup and hold, which rest on typical-only views and so are
estimates. The hold margin for flat timing is kept in the slice, but flat
timing through the top was not run.
