Hogback-TSC integration notes
=============================

Hogback-TSC sits between the traversal unit of a shader core, which sends it
stack ops and takes the popped offsets, and the core's L1, which holds the
bottom of deep stacks. The L2 return bus passes straight through it. You
place it as one hard block, ``tsc_top``, of 518.94 x 259.47 um, which holds
eight hardened slices (``tsc_slice``, 120.69 x 80.46 um each) in two rows
facing a central spine. The rules at the ports (formats, handshakes,
ordering, resets and the L1 protocol) are in the Hogback-TSC interface
document.

Instantiating the block
-----------------------

The block has no parameters. The layout is built for eight slices, the
default of ``TSC_NUM_SLICES`` in ``rtl/tsc_pkg.sv``, and you must not
change that define in the parent's build.

.. code-block:: systemverilog

   tsc_top u_stack_cache (
     .clk       (core_clk),
     .rst_n     (core_rst_n),
     .bus_clk   (l2_bus_clk),
     .bus_rst_n (l2_bus_rst_n),
     .op0_valid (trav_op0_valid),
     .op0_ready (trav_op0_ready),
     .op0_data  (trav_op0_data),
     // op1 to op3, rsp0 to rsp3, l1_req_*, l1_rsp_*, bus_in, bus_out
     .scan_en   (dft_scan_en),
     .test_mode (dft_test_mode),
     .scan_in   (dft_scan_in),
     .scan_out  (dft_scan_out)
   );

For RTL simulation, compile the files of ``designs/tsc_top.json`` with the
SRAM models in ``macros/``. From release 1.5 they hold the slice-enable
guard of release 1.4 (see `Release 1.4: the slice-enable guard`_) and the
macros' clock gates. For gate-level simulation and timing, use the
hand-off netlists, ``tsc_top.v`` with ``tsc_slice.v``, which ``make handoff``
writes from the final layouts into ``build/handoff`` (see `Views`_).

Ports and budgets
-----------------

Every time below is in ps and counts from the mean clock arrival at the
block's registers, as the constraints' ``at_mean_arrival`` sets it. For an
input, the maximum is the latest arrival at the pin that your path from
your register may give after the clock edge, and the minimum the earliest.
For an output, the maximum is the time that your path from the pin to your
register may take, its setup included, and the minimum the least delay that
path must have, its hold included.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, span
     - Layer
     - Clock
     - ``func`` max, min
     - ``shift`` max, min
   * - op lanes
     - ``op<n>_valid``, ``op<n>_ready``, ``op<n>_data[79:0]``
     - south, x 7 to 468 um
     - M7
     - ``clk``
     - 445, 0
     - 2,500, 0
   * - response lanes
     - ``rsp<n>_valid``, ``rsp<n>_ready``, ``rsp<n>_data[39:0]``
     - south, x 83 to 512 um
     - M7
     - ``clk``
     - 445, 0
     - 2,500, 0
   * - L1 request
     - ``l1_req_*``
     - north, x 7 to 404 um
     - M7
     - ``clk``
     - 555, 0
     - 2,500, 0
   * - L1 answer
     - ``l1_rsp_*``
     - north, x 116 to 512 um
     - M7
     - ``clk``
     - 555, 0
     - 2,500, 0
   * - L2 return bus in
     - ``bus_in[287:0]``
     - west, y 95 to 164 um
     - M4
     - ``bus_clk``
     - 500, 0
     - 2,500, 0
   * - L2 return bus out
     - ``bus_out[287:0]``
     - east, y 95 to 164 um
     - M4
     - ``bus_clk``
     - 500, 0
     - 2,500, 0
   * - core clock and reset
     - ``clk``, ``rst_n``
     - ``clk`` south, x 259.5 um, on M7; ``rst_n`` west, y 136 um, on M6
     - M7, M6
     - ``clk``
     - ``rst_n`` asynchronous; the block bounds its wire to the
       synchronizers at 555
     - the same
   * - bus clock and reset
     - ``bus_clk``, ``bus_rst_n``
     - west, y 130 um
     - M4
     - ``bus_clk``
     - ``bus_rst_n`` asynchronous, at most 555
     - the same
   * - test controls
     - ``scan_en``, ``test_mode``
     - west, y 136 to 137 um
     - M6
     - ``clk``
     - held at 0
     - held at 1
   * - scan chains
     - ``scan_in[87:0]``, ``scan_out[87:0]``
     - west and east, y 106 to 153 um
     - M6
     - ``clk``
     - 555, 0
     - 2,500, 0
   * - scan chains
     - ``scan_in[89:88]``, ``scan_out[89:88]``
     - west (88) and east (89), y 135 to 136 um
     - M6
     - ``bus_clk``
     - 555, 0
     - 2,500, 0

The budgets were closed with every input driven by ``BUFx4_ASAP7_75t_L``
and every output loaded with 5 fF. Drive each input from a register or a
buffer no weaker than that, and keep each output's load near 5 fF. The
hand-off writes the same table, bit group by bit group and with the
sign-off bars, into ``tsc_top_budgets.txt``, read from the constraints and
the sign-off configuration.

To place your registers against these budgets you need the block's own
insertion delay. On release 1.5's layouts the late clock arrival at the
sinks of ``clk``, slices included, was 426.6 to 474.3 ps after the pin at
SS and 254.8 to 285.4 ps at FF, with the 48 macro clock pins inside that
spread (434.0 to 454.4 ps and 266.6 to 279.2 ps), and at the registers of
``bus_clk`` 324.8 to 329.9 ps and 205.5 to 212.1 ps. These figures come
from the project's flat-timing check, with the sign-off derates and a
``BUFx4_ASAP7_75t_L`` driving each clock pin (run record "Insertion delay
and skew at every clock sink"). The slice's Liberty views give its clock
tree paths with the sign-off derates, within 0.6 ps of flat timing. The
top's cover its own registers only (see `What the views estimate`_).

Clocks, resets and modes
------------------------

``clk`` runs at 900 MHz in function and 100 MHz in scan shift, and
``bus_clk`` at 800 MHz, asynchronous to ``clk``, and 100 MHz in shift. No
signal crosses between the two, so you need no relation between their
sources. Each clock must run while its domain is in reset, because every
handshake output is a register that changes on a clock edge.

Each reset is active low and asynchronous at its pin. The block passes each
through a two-flop synchronizer in its own domain, and each slice has its
own synchronizer for ``rst_n``, so you may drive the resets from any
domain. The minimum and maximum lengths of the warm and cold core resets
and of the bus reset are those of the reset table in the section "Clocks
and resets" of the Hogback-TSC interface. Apply a cold core reset at
power-up and whenever the L1 is reset with the block. A warm core reset
keeps the count of outstanding L1 requests, so the L1 must go on running
through it and answer those requests afterwards, as the section "Core reset
and the L1" of the interface states.

The mode controls are static. Hold ``scan_en`` and ``test_mode`` at 0 in
function and at 1 in scan shift. Every clock gate opens when either is 1.

Bring-up runs as follows:

1. Start ``clk`` and ``bus_clk``.
2. Hold ``rst_n`` low for a cold reset and ``bus_rst_n`` low for a bus reset,
   each at least as long as the interface's reset table requires.
3. Release both. The op lanes raise ready a few cycles later.
4. While every ray is still idle, write the width table and the spill base
   if you need values other than their reset values. The spill base must
   point at 512 x 8 KiB = 4 MiB of L1 space that nothing else uses.
5. Read the registers back with config ops of target 3, one byte a read,
   to confirm each write. Seven reads (selects 0 to 6)
   return the whole register word, as the section "Configuration
   registers" of the interface lays it out.

A read is a config op like a write, so it holds the op lanes as the
interface's section "Ordering" gives. Read while traffic is low if lane
throughput matters. You can read at any time, also with rays active or
slices disabled, and a read changes nothing. To check the registers for
upsets in the field, read all seven bytes and compare them with the values
that software last wrote and saw done.

L1 requirements
---------------

The L1 must answer every request exactly once, with the request's tag. It
may answer in any order and need not order writes and reads to one
address. Up to 24 requests can be outstanding, with distinct tags. The
section "L1 interface" of the Hogback-TSC interface gives the tag format
and the behaviour of the request port at a core reset.

Scan chains
-----------

The block has 90 scan chains, each on one clock and each inverting, since
the scan flops have an inverted output only. Shift them at 100 MHz with
``scan_en`` and ``test_mode`` at 1.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in``, ``scan_out``
     - Chains
     - Clock
     - Flops a chain
   * - ``8s`` to ``8s + 7``
     - slice s (0 to 7)
     - ``clk``
     - 384, one chain of each slice 385
   * - 64 to 87
     - the top's own registers
     - ``clk``
     - 384
   * - 88 to 89
     - the top's bus registers
     - ``bus_clk``
     - 288

The project's scan shift check passed a pattern through all 90 chains of the
final netlist of the closing run.

Power
-----

The block takes ``VDD`` and ``VSS`` on M9, which are its supply pins. Each
rail has 48 vertical straps of 1.6 um over the full height of the block, at
a pitch of 10.8 um, from x 7.74 um (``VDD``) and x 5.14 um (``VSS``), and a
few shorter pieces near x 130 um where the grid generator split a strap.
Inside the block the straps join the top's M8 pairs in the channels and
along the spine, and, through stacks of three columns of four cuts, every
M6 supply strap of each slice that they cross.

Your grid must hold every M9 pin of the block at the supply along its
whole length, for example with V9 landings from straps of the layer above
that cross all of them. Sign-off counts the block's drop from its M9 pins,
taken as ideal supplies over their length, so the drop of your grid down to
those pins belongs to your own budget and not to the block's 3%.

The static IR limit of 3% per rail is shared between the levels: 2% for the
top's own grid, counted from its M9 pins down to the slices' M6 pins and the
top's cells, and 1% for each slice, counted from its M6 pins. The figures
of the signed-off layouts stand in the README's table of targets. They rest
on typical-only SRAM power and are estimates.

For your SoC's power model, take the block's power on the traversal
workload from the table below, which gives sign-off's figures of release
1.5's closing run (run record "Release 1.5") at the typical corner. The
macros' part rests on their typical-only views, with 1.5 mW for each bank
and 0.4 mW for each context macro added as the limits give, so every
figure that holds it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - One slice
     - The top, slices included
   * - total
     - 24.39
     - 222.26
   * - macros, or the eight slices at the top
     - 16.66
     - 195.15
   * - clock (the tree and gates)
     - 1.18
     - 5.28
   * - sequential
     - 2.85
     - 9.31
   * - combinational
     - 3.70
     - 12.52
   * - leakage, within the above
     - 0.69
     - 0.21 (the top's own cells)

The workload keeps each slice's banks enabled in about half of the
cycles. The macros' clocks stop while the macros are not enabled, so their
part follows the banks' and the context macro's activity; the 6.4 mW that
the limits add for each slice stands whatever the activity. The slice's
figure is that of its own bench, at 0.838 ops a cycle, which is busier than
a slice of the top's bench (3.772 ops a cycle over eight slices), so the
top's figure counts the slices high.

Keep-outs and routing layers
----------------------------

The top routes its signals on M1 to M7, and M8 and M9 carry its grid. The
slices route on M1 to M6, and the top runs over them on M7. The block's LEF
blocks every layer from M1 to M9 over the whole outline, so route nothing
across the block. Your wires reach the pins from outside the outline: the
op, response, L1, clock, reset and test control pins on M7, the bus pins on
M4 and the scan pins on M6.

Views
-----

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/tsc_top`` and ``build/handoff/tsc_slice``, from the
layouts that ``signoff/tsc_top.toml`` and ``signoff/tsc_slice.toml`` sign
off. The slice is the same as in releases 1.1 and 1.2. Each folder
holds a manifest (``tsc_top_manifest.txt``, ``tsc_slice_manifest.txt``)
with the step that wrote each file, its checksum, the commit and the run.
In the top's views the slices are hard blocks, timed through the slice's
own Liberty.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``tsc_top`` or ``tsc_slice``)
     - Content
   * - ``LEVEL.gds``
     - the merged stream that sign-off checked, at the top with the slices'
       own stream merged in
   * - ``LEVEL.lef``
     - the abstract: outline, pins, obstructions and the supply pins (M9 at
       the top, M6 on the slice)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing views in functional mode, one corner each, written from
       the ``func`` constraints without driving cells
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - the final netlist, without and with supplies, taps, fill and decap
   * - ``LEVEL.spef``
     - the final extraction; read the slice's once under each slice instance
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode
   * - ``LEVEL_budgets.txt``
     - the port budgets of both modes with their edges and layers

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Conditions
   * - ``slow``
     - SS
     - 0.63 V, 100 C
   * - ``typical``
     - TT
     - 0.70 V, 25 C
   * - ``fast``
     - FF
     - 0.77 V, 0 C

The ASAP7 platform has one extraction rules file, so each level has one
SPEF, and it serves every corner. The constraints source the sign-off
installation's ``sdc.tcl`` for ``at_mean_arrival``, so your timer needs that
file, or a procedure of the same name that returns the clock and a
reference pin, to read them.

Spare cells and metal-only fixes
--------------------------------

From release 1.3 the top's base layers carry 28 groups of spare cells, so
that a later logic fix can be made in metal and vias alone. The groups, their
cells, their ties and their reach are listed in the specification, section
"Spare cells". Each group holds two each of ``INVx1``, ``BUFx2``,
``NAND2x1`` and ``NOR2x1``, one each of ``XOR2x1``, ``AO21x1``, ``AOI21x1``
and ``OAI21x1``, two ``SDFHx1`` flops on the group's clock, and a tie-high
and a tie-low. Every cell of the top's own logic in the spine has a whole
group within 50 um.

The spares can carry:

* logic of a few gates, from the kinds above, within 50 um of the cells that
  it changes;
* up to a group's two flops, on the group's clock: ``clk`` for groups
  ``spare_cNN`` in the spine, ``bus_clk`` for ``spare_bNN`` in the two bus
  stage columns;
* a change to a port's logic, made at the port's landing buffer in the
  spine.

They cannot carry:

* a fix inside a slice, which changes every layer of the slice;
* a new port, or a port's pin or shape, since the LEF stays as released;
* a change to a clock, its tree or its gates, or a flop on the other clock
  of its region;
* logic at a port buffer under its pin in the edge channels, 86 um from the
  nearest group.

The base layers keep the worst clock-tree pin at 38.0 ps or less at SS
(limit 40 ps) and no global-route edge over capacity, so that the new
wires of a fix neither push a clock edge over its limit nor lack tracks.
Run sign-off and the project's checks again on the fixed layout.

Release 1.4: the slice-enable guard
-----------------------------------

Release 1.4 is release 1.3's top with one fix in metal and vias: a
slice-enable write whose value bits 7:0 are all 0 is refused. Release 1.3
does that write when every slice is idle and answers it as done, and from
then on your driver sees every op dropped and every pop answered ERROR, as
from a fault, until it writes the enables again. From release 1.4 the
write is refused like any other refused config op: the answer is CONFIG
with bit 0 at 0, the enables keep their value, and reads with selects 5 and
6 return them unchanged. A write that leaves at least one slice enabled,
and every other config op, behaves as before.

Only these masks changed, as the comparison of the fixed top's GDS with
release 1.3's lists them in the hand-off manifest: M1, V1, M2, V2, M3, V3,
M4, V4 and M5. Every base layer, V5 and M6 to M9 are as released, and so
are the ports, pins, LEF, clock tree and every cell's place. The fix used
14 spare cells: ten of ``spare_c05`` (both NAND2 and NOR2, the AOI21,
OAI21 and AO21, one inverter and both ``BUFx2``) and four of ``spare_c17``
(one inverter, one NOR2, the AOI21 and one ``BUFx2``). The other 26 groups
are whole, and every cell of the spine still has a whole group within
45.3 um, so a later fix has what this section lists above, less those
cells.

The equivalence of the metal-only procedure leaves two things out. It
proved the fixed top's final netlist equal to the patched RTL with the
control rule off, because the top has two clocks. Glitches on the fix's
logic were therefore not checked, and the crossings between ``clk`` and
``bus_clk`` were left to sign-off's crossings check. A later fix made by
the same procedure has the same gaps, so read the crossings item of its
sign-off run, and check its logic for glitches separately if that logic
reaches a port, a clock gate or a reset.

What the views estimate
-----------------------

The SRAM macros have a typical view only, which the constraints derate by
1.155 late and 0.90 early at every corner. Every figure of a path that
starts or ends at an SRAM, and the power and IR figures, are therefore
estimates. No path across the slice boundary starts or ends at an SRAM.

The slice's Liberty views time the boundary as flat timing does. On the
layouts of release 1.5 every class of path between a top register and a
slice register read within 1.5 ps of flat timing at SS and FF, and every
pin within 0.9 ps. Their clock tree paths carry the
sign-off derates and put the slices' latest register within 0.6 ps of
flat timing at SS and FF. The top's views carry the derates in their clock
tree paths too, but these cover the top's own registers only, not the
slices'.

The top's Liberty views give their delay arcs (clock to output) without
the derates, and their checks and clock tree paths with them. Time them
with the sign-off derates of the constraints (1.1025 late and 0.95 early on
cells), as ``make top-views-compare`` does: without the derates, a view
reads the clock to output up to 83.0 ps early at SS. Read so, the views of
release 1.5 were optimistic by at most 1.13 ps on any input's setup (a
scan input at SS) and 0.01 ps on its hold, by 0.37 ps on any output's
earliest clock to output and never on its latest, and gave the top's
register arrivals exactly, at SS and FF. The reset inputs, which the top
bounds as wires, are not compared.

Not checked: any view in the
shift mode (the Liberty views are functional only), and LVS or DRC against
the LEF views, which sign-off runs on the merged GDS instead.

Open items
----------

No item of the top or the slice is open. The global-route margin of the
base layers, which a later metal-only fix needs, holds on release 1.5's
layout: its final global route leaves no gcell edge over the adjusted
capacity. It holds on the flow's placement draw only; other draws of the
same sources leave one to six edges, each over by one track, so a rebuild
that moves the placement can lose it, and ``make signoff`` then fails on
the project's global-route margin check. The digests of both levels' final
layouts are in ``signoff/release_1.5.sha256``, and ``make release-check``
tells whether a rebuild is the released one.

The router keeps the clock trunks to M6 and M7 only as far as it can: on
most rebuilds it leaves one trunk net with a step of about 0.1 um on M5
and M4, where an M6 wire changes track. The routed repair routes such a
trunk again, first, with the nets beside the step, and the project's trunk
check then passes. A metal-only fix that reroutes a trunk net needs that
check again.

After each
rebuild, run ``make handoff`` again and take the views with their new
manifest.
