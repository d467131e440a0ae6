Clock trunks and clock slew of the slice
========================================

Run R6 rebuilds the slice of R5 from its placed database with two changes
to the clock flow: every clock trunk is held to M5 and M6 for routing, and
tree buffers whose nets come near the clock slew limit are sized up after
the tree is built. Placement is unchanged, and the flow gives the same DEF
on a second run.

Trunks on the signal layers
---------------------------

On R5 the project's trunk check failed on six pieces of trunk wire, 2.0 to
12.6 um long, on M4 and M3:

.. code-block:: text

   check:      off the trunk layers: clknet_leaf_1_clk M4 12.603 12.615
   check:      off the trunk layers: clknet_leaf_3_clk M4 6.174 6.105
   check:      off the trunk layers: clknet_leaf_5_clk M3 2.024 2.041
   check: FAIL 6 trunk segments off M5 M6 beyond a pin drop of 2 um

The nets ``clknet_leaf_0_clk`` to ``clknet_leaf_5_clk`` feed the clock gates
(``tsc_clock_gate``) and the buffers of the ungated tree below them, so
they lie above the last-level buffers and are trunks. The router's clock
layer range binds only nets that reach no register or macro clock pin, and
it counts a clock gate's clock pin as a register's, so these nets were
routed as signals.

The global-route hook ``flow/common/route_prepare.tcl`` now finds the
trunks by query, as the check does: clock nets that feed a buffer or an
inverter and no register or macro clock pin, with clock gates counted as
neither. It holds each of them to ``CLOCK_TRUNK_LAYERS`` on its own. The
router keeps that range in the database, so detailed routing and the hold
repair on the routed slice keep to it as well.

.. code-block:: text

   route: 53 clock trunk nets held to M5-M6
   check:      53 trunk nets, 167 leaf nets, 2221 segments, 1438.0 um of trunk wire
   check: ok   every trunk segment on M5 M6, 1251 short drops to pins within 2 um

Clock slew behind the clock gates
---------------------------------

The project's clock-slew check passed on R5 but left little margin. Its
worst pins at the slow corner were the inputs of the six leaf buffers
behind the read stage's hold gate, with the macro clock buffers next:

.. code-block:: text

   clkbuf_leaf_4__03404_/A   buffer          38.23
   clkbuf_leaf_3__03404_/A   buffer          37.51
   clock_macro_1/Y           buffer output   35.43

A single ``BUFx12f`` behind the gate (``clkbuf_0__03404_``) drove six
``BUFx12f`` over 73 um of wire, and its own output already read 34.4 ps.
The gate itself is an ``ICGx1``, whose output slew rises with every fF that
it drives. A larger buffer behind it is therefore useful only if its input
is no larger. ``BUFx16f`` and ``BUFx24`` have the input capacitance of
``BUFx12f`` (2.26 fF).

After the macro clock buffers are placed, ``flow/common/clock_finish.tcl``
now estimates the tree's wires and sizes up every tree buffer whose net
reads over ``CLOCK_SLEW_TARGET`` (33 ps) by one step of
``CLOCK_BUFFER_LADDER``, and repeats this until no net is over. The estimate
read 37.0 ps where the routed net read 38.2 ps. One round sized ten
buffers:

.. code-block:: text

   clock: clkbuf_0__03404_ resized to BUFx16f_ASAP7_75t_L, clknet_0__03404_ read 37.0 ps
   clock: clkbuf_0__03403_ resized to BUFx10_ASAP7_75t_L, clknet_0__03403_ read 35.8 ps
   clock: clock_macro_2 resized to BUFx16f_ASAP7_75t_L, clock_macro_net_2 read 35.3 ps

The other seven were ``clkbuf_0__03401_`` and ``clkbuf_0__03402_``, behind
two more gates, and the other five macro clock buffers. The worst pin of the
routed slice is now 34.3 ps at the slow corner, at the same leaf buffer
input and at the gate's output:

.. code-block:: text

   check:      buffer             204 pins, worst  34.3 ps at clkbuf_leaf_4__03404_/A
   check:      gate output         15 pins, worst  34.3 ps at u_read_stage.u_hold_gate.u_icg/GCLK
   check:      macro                6 pins, worst  23.9 ps at u_context.u_context.u_macro/rclk

Results
-------

Sign-off (``--only slack,electrical,clocks,routing,placement,ir``) passed
every item on R6:

.. code-block:: text

   setup/func/SS pass 0.01501 ns (at least 0), spill_ready to u_spill.write_sent$_SDFF_PP0_/D
   hold/func/FF pass 0.00479 ns (at least 0), u_spill.g_quarter[0].stored[50]$_DFF_P_/QN to u_spill.g_quarter[1].stored[13]$_DFF_P_/SI
   drop/VDD pass 0.44814 % (at most 1), 3.14 mV at u_line_banks.g_bank[0].u_bank.u_macro (9.44, 37.92)

The insertion and skew rows come from the project's flat-timing check at
the slow corner, on the slice alone, with derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - setup SS, TT, FF (ps)
     - +14.9, +69.1, +97.1
     - +15.0, +69.1, +96.9
   * - hold SS, TT, FF (ps)
     - +18.5, +9.3, +4.9
     - +16.0, +8.9, +4.8
   * - worst clock-tree pin, SS and FF (ps)
     - 38.2, 27.2
     - 34.3, 25.6
   * - trunk pieces off M5 and M6 beyond a 2 um drop
     - 6
     - 0
   * - trunk wire on M2 to M4
     - 89.3 um, 6.3%
     - 16.5 um, 1.1%
   * - insertion at most, skew, SS (ps)
     - 179.1, 10.7
     - 181.6, 12.9
   * - mean clock arrival, port skew, SS (ps)
     - not run
     - 155.8, 4.8
   * - utilization placed, routed
     - 52.34%, 53.64%
     - 52.34%, 53.67%
   * - hold buffers
     - 1,129
     - 1,154
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

The routed slice gains 2.5 um2 of cells, from the larger buffers and 25 more
hold buffers. ``make slice-checks`` passes, as do the must-fail tests
(``make signoff-checks-tests``). The final netlist is equivalent to the RTL,
and the floorplan check passes. The views in ``build/tsc_slice/views`` were
written again from R6, so the top must read them again.

Not run on R6: the rest of the whole sign-off (bench, gate simulation,
equivalence by sign-off, DRC, LVS and the rest). The new route step also
applies at the top, where it was not run.
