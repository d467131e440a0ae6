Configuration read-back as an ECO on the routed top
===================================================

Release 1.2 adds the read of the configuration registers (config target 3)
to the routed top of release 1.1 as a functional ECO
(``eco/readback/eco.tcl``, ``make readback-final``). The start is the top
of release 1.1 as make rebuilds it, whose final DEF has the sha256 of the
release (``make readback-start-check``). The stage measures setup, hold and
the slowest edges itself on the open tool's extraction, as sign-off
extracts. On the start it read:

.. code-block:: text

   eco: start setup 85.1 ps, tns 0.0 ps, hold 6.8 ps
   eco: start worst clock edge 39.4 ps at clkbuf_2_0_0__12372_/A, worst signal edge 58.7 ps at load_slew99666/A

Sign-off read setup +87.5 ps, hold +6.8 ps and a worst signal edge of
58.8 ps on the same layout, and the project's clock-slew check 39.35 ps.

What the patch is
-----------------

The patched top was synthesized as release 1.1's top is, and release 1.1's
scan chains were stitched into it in their recorded order. The router's
netlist update then found that of 42,990 inputs of registers, blocks and
ports none needs another signal once 84 gates of the new netlist come in,
and it proved 4,425 nets equal:

.. code-block:: text

   Of 42990 inputs of registers, blocks and output ports 0 get another signal. 84 gates of the new netlist come, 0 signals are mended by a few gates, 53 inputs of gates move. The solver proved 4425 nets equal and gave up on 0.
   Registers, blocks and cells that pair by name: 0 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
   Of 85985 cells 48 go and 82 come; 5 pins of cells that stay change nets; 255 nets have other pins.

The 48 cells that go are the data select of answer bits 10:3 in the port
buffers of the four response lanes (47 cells) and one cell of the decoder's
done bit. The 82 that come are the byte select beside the decoder's
registers and the new data select of those bits in each lane. Without the
released scan chains in the patched netlist, the update changed all 9,792
scan flops back to plain flops and removed 14,538 cells, so the chains are
put in first.

Trial runs
----------

Every run below started from the same rebuilt top and patched netlist.
Overflow is the incremental global route's count of gcell edges over the
adjusted capacity. Clock nets moved counts the clock nets whose wires the
detailed router changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - Nets routed
     - Overflow
     - Clock nets moved
     - Worst clock edge (ps)
     - Worst signal edge (ps)
     - Setup (ps)
   * - E1
     - double spacing on every routed net, M2 to M7; the router's default
       capacities
     - 199
     - 374
     - 531
     - not counted
     - 40.3, over
     - 67.9
     - +84.3
   * - E2
     - release 1.1's route capacities; the patch's nets held to M2 to M5
     - 199
     - 374
     - 910
     - 45
     - 39.4
     - 90.5, over
     - +84.6
   * - E3
     - all layers; double spacing only on nets that new cells drive; clock
       nets routed first
     - 199
     - 374
     - 282
     - 31
     - 39.4
     - 67.6
     - +83.9
   * - E4
     - new cells moved to the weighted centre of their connections
     - 145
     - 320
     - 91
     - 16
     - 39.4
     - 80.0, over
     - +84.9
   * - E5
     - two free sites beside each new cell; repair keeps 30% of the slew
       limit
     - 164
     - 339
     - 74
     - 22
     - 39.4
     - 60.7
     - +84.7
   * - E6
     - double spacing on M4 to M7 only, the clock layers
     - 164
     - 339
     - 0
     - 7
     - 39.4
     - 59.4
     - +85.1
   * - E7
     - start cells fixed before repair
     - 164
     - 339
     - 0
     - 4
     - 39.4
     - 58.7
     - +85.0
   * - E8
     - E7 with the router's own commands behind the tool procedures
     - 164
     - 339
     - 0
     - 4
     - 39.4
     - 58.7
     - +85.0

Hold stayed at +6.8 ps at the fast corner in every run. Two further tries
stopped in the script before the edit and are not in the table: one on a
variable that the platform's route settings need, one because the router
refuses to judge the routability of a routed design.

Causes and fixes
~~~~~~~~~~~~~~~~

E1: the router moved the spine's west trunk (``clock_net_spine_west_0``)
to make room for the patch's wires on M6 and M7, and its far end rose from
39.4 to 40.3 ps, over the limit, which the frozen tree leaves no way to
repair. E2 kept the patch off M6 and M7, but the long nets then took M2 to
M5 around the crowded middle of the spine, and one reached 90.5 ps.

E3: the double spacing had been put on every routed net, the start's
configuration nets included, which run the length of the spine, so they
took twice their tracks. With the rule on the new cells' nets alone the
overflow was 282 edges, all of it between the decoder and the lanes (x 240
to 300 um, y 100 to 140 um).

E4: the netlist update left the byte select 50 um east of the decoder's
registers, so 53 register taps crossed the spine's middle. Each new cell
now moves to the weighted centre of the cells it connects to (one over the
other pins of each net), and the taps became a few microns long. Overflow
fell to 91, but one new net that the router led round the decoder read
80.0 ps against the repair's aim of 59.5 ps.

E5 and E6: padding spread the new cells among the decoder's registers, and
a margin of 30% took the repair's aim to 49 ps, which held the worst
signal edge at 60.7 ps. The last overflow was the double spacing on M2 and
M3, where the clock nets do not run (their layers are M4 to M7). With the
rule on M4 to M7 alone, the global route closed its first 18 tracks of
overflow by rerouting them with their neighbours and ended with none: the
incremental route of 339 nets left 18 tracks of overflow, rerouted them
with the nets around, and stored no congestion markers, keeping 17 from an
earlier global route (the router's lines are in the tools' log excerpts,
section "Configuration read-back as an ECO on the routed top").

The 17 markers are those of release 1.1's own routed repair, which the
database keeps. The 221 edges over capacity near slice 5's spill pins in
release 1.1's global route are in the start and untouched.

E7: sign-off's frozen check on E6 failed placement on four start cells
that the repair had moved off sagging rails before placement fixed them.
The start cells are now fixed before repair, and the frozen check then
found no moved cell. E8 rebuilt E7 byte for byte (final DEF sha256
da4db3bd...fafa04).

The clock nets that the router still moves in E7 are ``clk`` and three
leaf nets. The stage prints each one's slowest edge before and after, and
none rose by more than 0.5 ps.

The final ECO
-------------

.. image:: tsc_top_readback_eco.png
   :width: 720
   :alt: the ECO's cells and wires over the middle of the spine

The picture (``make readback-picture``) shows x 210 to 390 um and y 80 to
160 um of the ECO top, with every cell in grey and the wires of the new
cells' nets in their layers' colours: the byte select beside the decoder's
registers on the left, the lanes' data select on the right, and the byte
and select nets between them.

.. list-table::
   :header-rows: 1

   * - Cells added (E7)
     - Count
     - Where
   * - byte select and done bit: OA222, OA332, OA211, OR, AND, AO32
     - 35
     - beside the decoder's registers, x 244 to 274 um
   * - lanes' data select of answer bits 10:3: OA222, OA332, OA22, OA21
     - 47
     - beside the lanes' port buffers, x 331 to 340 um
   * - repair buffers (BUFx2, BUFx3, BUFx5)
     - 82
     - 61 at x 220 to 280 um, on the decoder's register taps, and 21 at
       x 280 to 345 um, on the byte nets and at the lanes

One added cell is SLVT.

Sign-off of the ECO top
-----------------------

The closing run of release 1.2 (the record "Release 1.2") rebuilt release
1.1's top byte for byte, ran the ECO (its log equals E7's line for line in
the figures above) and signed off the ECO top whole:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 216 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tsc_top_readback: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check's figures: 164 cells added, 48 removed (the 48 of the
frozen table's exceptions), 0 resized, 0 moved, 504 nets routed again.
Ports, pins, pin order, outline and clock tree are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - Release 1.1's top
     - ECO top
   * - setup, SS, TT, FF (ps)
     - +87.5, +216.1, +275.8
     - +87.8, +216.1, +276.0
   * - hold, FF and SS (ps)
     - +6.8, +19.0
     - +6.8, +18.9
   * - worst signal edge, SS (ps)
     - 58.8 at load_slew99666/A
     - 58.8 at load_slew99666/A
   * - worst clock-tree pin, SS (ps, the project's check)
     - 39.35 at clkbuf_2_0_0__12372_/A
     - 39.35 at clkbuf_2_0_0__12372_/A
   * - ``clk`` insertion and skew through the hierarchy, SS (ps, flat
       timing)
     - 463.9, 65.6
     - 464.1, 65.7
   * - port register skew, ``clk``, SS (ps)
     - 19.5
     - 19.5
   * - static IR drop, worst rail
     - 1.80%
     - 1.80%
   * - cell area (um2), placed cells
     - 11,473.0, 81,681
     - 11,484.9, 81,797
   * - wire (um), vias
     - 1,264,671, 830,927
     - 1,267,768, 834,719
   * - DRC, LVS, router violations
     - clean
     - clean

The project's checks on the ECO layout all pass: clock slew at every tree
pin (11,036 pins, worst 39.35 ps), flat timing (setup +36.3 ps, hold +4.8
ps), SLVT 5.86%, hold buffers 3.16%, channels 8.05 um, trunks on M6 and
M7, the grid on M8 and M9, all 90 scan chains, the four-state reset run
and the crossing plan (nearest neighbours unchanged, 0.768 um south and
0.640 um north).

Not checked
-----------

The clock nets that the router moved keep their cells and sinks, which is
what the frozen check compares, but not their exact wires. No other
attempt to hold their wires (as special nets) was made, since their edges
moved by at most 0.5 ps. The ECO's repair buffered 61 taps of start nets
whose placement estimate was over its 49 ps aim; their routed edges are
within the limit, and the buffers are counted in the cells added.
