Placement on the slice's views
==============================

Once the placed slice had written its LEF and its slow and fast Liberty,
``flow/top.mk`` took them in place of the placeholder, synthesis saw the
slice's arcs instead of a black box, and the outline followed the slice's
120.69 x 80.46 um. The die is now 518.94 x 259.47 um (2:1), with channels of
6.05 um west, 5.99 um east, 6.21 um north and south and 8.05 um between
slices, and a spine of 86.13 um.

.. list-table::
   :header-rows: 1

   * - Slice
     - Origin (um)
     - Orientation
   * - 0, 1, 2, 3
     - x 6.048, 134.784, 263.520, 392.256; y 6.210
     - R0, pins north
   * - 7, 6, 5, 4
     - x 6.048, 134.784, 263.520, 392.256; y 172.800
     - MX, pins south

The bus stages are fenced in 12 um columns of the spine at a quarter of the
width from each end, x 123.7 to 135.7 um and 383.2 to 395.2 um.

On the fourth netlist (34,695 cells, 9,878 registers), run P3 placed with
11 ps of setup to find at the slow corner, and met on the global routes'
parasitics:

.. code-block:: text

   placed setup clk: WNS -11.0 ps, TNS -81.3 ps, 8 failing endpoints
   placed setup bus_clk: WNS 339.2 ps, TNS 0.0 ps, 0 failing endpoints
   placed hold at the fast corner, ideal clocks: WNS 15.0 ps
   routed estimate setup clk: WNS 5.0 ps, TNS 0.0 ps, 0 failing endpoints

Its global route left 4 gcell edges over the adjusted capacity by 4 tracks
(the router's line is in the tools' log excerpts, section "Placement on the
slice's views").

The draw of the global placement moves these figures more than any setting
tried. On the fourth netlist, draws 3, 4, 6, 7, 8 and 9 ended at -7.5,
-119.5, -43.8, -14.4, -103.3 and -11.0 ps, with 27, 5, 8, 10, 28 and 4
overflowing edges, all inside the router's 25% reserve. On the third
netlist, draws 1 to 5 ended at -37.6, -91.5, +14.4, -32.4 and -160.0 ps.
The flow keeps draw 9, which had the least overflow and total negative
slack.

The remaining misses come from the RTL:

- ``l1_req_ready`` to ``u_l1_arb.port_head`` and ``port_skid`` (-11.0 ps
  at 7 endpoints in P3) and to ``outstanding`` (-3.8 ps in P2): the port's
  ready input, after its 555 ps budget, decides the load of both 298-bit
  registers through some ten levels of logic and a 600-flop select tree. Computing both next states
  from registers and letting ready pick between them at the last level
  leaves one mux and the tree.
- ``l1_rsp_valid`` to ``u_l1_arb.answer_data`` (-19 ps on the third
  netlist): the answer register's enable fans out to 256 flops. Taking the
  data every cycle, since only a registered valid reads it, removes the
  enable.
- ``g_slice[7].u_slice/rsp_valid`` to ``u_rsp_xbar.g_lane[*].u_lane.pointer_mask``
  and ``credit`` (-11 ps in P1): each lane arbiter reads every slice's answer
  valid in the cycle in which it arrives, 230 um away at the far slices.
- ``op*_data[68]`` to ``u_op_xbar.blocks`` (-7 ps in P1): the ordering matrix is
  built from the ray IDs at the pins in the cycle of acceptance.
- ``rsp0_data[30]`` (-7.2 ps in P3): the response lane's output register
  is placed with the lane's arbiter in the spine, and the wire to its
  south-edge pin crosses a slice inside the 445 ps budget.
- ``scan_out`` of the top's chains (-32 to -47 ps in some draws): the stitch
  ends each chain at the north side of its strip, 170 um from the south-edge
  port.

About 2,579 nets cross the middle of the spine in P3, against the planned
1,400: 247 of the op crossbar's lane words, 257 of the refill data, 235 of
the L1 arbiter's half requests, 151 of the L1 port register, the bus, and
some 1,200 driven by gates, mostly the bus behind its reset gates and the
spill merge. The spine's 86.13 um give 1,794 M4 and 1,345 M6 tracks and 319
rows. Power takes no horizontal signal track there beyond one M2 rail a row:
three M8 pairs run along the spine, and the rails rise on vertical M3 pairs
every 10.8 um.

Placement more than doubled the cell area. Of 83,085 placed cells in P3,
43,072 are buffers that placement and repair added for the 70 ps slew limit
on about 970 mm of wire, 1,049 are port buffers and 4,296 taps, and the
area went from 5,326 um2 synthesized to 10,968 um2.

``signoff run signoff/tsc_top.toml --early build/tsc_top/placed.def`` ends
SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained and sdc
passing. The clock groups of the first constraints failed the exceptions
check there, because no path joins ``clk`` and ``bus_clk``, and were taken
out.

Not checked: routing, the clock tree, hold after the tree, and flat timing
through the slices. The slice's Liberty is written with the aging and OCV
derates of its own constraints, and the top derates it again, so its
boundary arcs count about 10% twice.
