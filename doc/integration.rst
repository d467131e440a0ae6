Hogback-TSC integration notes
=============================

Hogback-TSC sits between the traversal unit of a shader core, which sends it
stack ops and takes the popped offsets, and the core's L1, which holds the
bottom of deep stacks. The L2 return bus passes straight through it. This
page tells you how to connect and bring up the block. The port-level rules
are in the Hogback-TSC interface document.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Connect to
     - Edge
   * - ``op0`` to ``op3``
     - the traversal unit's four op lanes
     - south
   * - ``rsp0`` to ``rsp3``
     - the traversal unit's four response lanes; lane n answers the pops
       and config ops of op lane n
     - south
   * - ``l1_req_*``, ``l1_rsp_*``
     - one L1 port that takes 256-bit reads and writes of 32-byte groups
     - north
   * - ``bus_in``, ``bus_out``
     - the texture unit's L2 return bus, from the west neighbour to the east
       one
     - west, east
   * - ``clk``, ``rst_n``, ``bus_clk``, ``bus_rst_n``
     - the core clock and reset, the bus clock and reset
     - south, west
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - the chip's scan controller
     - south

Drive every input from a register or a buffer no weaker than
``BUFx4_ASAP7_75t_L``, and keep every output's load near 5 fF, since the
port budgets were closed with those. The outside world gets 445 ps of the
``clk`` period on the op and response ports, 555 ps on the L1 port, and
500 ps of the ``bus_clk`` period at each end of the bus, counted from the
mean clock arrival at the block's registers.

Bring-up
--------

1. Start ``clk`` and ``bus_clk``.
2. Hold ``rst_n`` low for at least 32 ``clk`` cycles (a cold reset) and
   ``bus_rst_n`` low for at least 4 ``bus_clk`` cycles.
3. Release both. The op lanes raise ready a few cycles later.
4. Optionally write the width table and the spill base while every ray is
   still idle. The spill base must point at ``512 * 8 KiB`` = 4 MiB of L1
   space that nothing else uses.

Reset rules
-----------

A warm core reset (``rst_n`` low for 4 to 31 cycles) clears the rays and
the pipelines but keeps track of L1 requests that are still outstanding. The
L1 must keep running through it and answer those requests afterwards. Use a
cold reset instead whenever the L1 is reset too, and at power-up. If you
give a warm reset while the L1 is itself in reset, the block will wait
forever for the lost answers before it sends another L1 request.

The reset pins are synchronized inside the block, so they can come from any
clock domain, but the clock of each domain must run during its reset.

L1 requirements
---------------

The L1 must answer every request exactly once, with the request's tag. It
may answer in any order and need not order writes and reads to one
address. Up to 24 requests can be outstanding, with distinct tags.

Timing views
------------

The slice is delivered as a hardened block with its LEF, one Liberty view
for each corner, a netlist and its GDS. Each view is written in a session
with one corner loaded, from constraints without a driving cell on the
clock. The top is delivered as a netlist, a DEF and a GDS with the slices
placed in it, and with the SDC of each mode.
