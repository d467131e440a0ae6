First placement of the top
==========================

The top was placed around a placeholder of the slice, an outline with the
slice's pins and M6 supply straps and no timing, which
``flow/tsc_top/slice_abstract.tcl`` writes from the outline that the slice's
own floorplan sets. ``flow/tsc_top/outline.tcl`` derives the die from it: four
slice columns with 6 um west and east channels and 8 um gaps, a 2:1 die, the
south row in R0 and the north row in MX with 6.2 um channels to the north and
south edges, and the spine as the height that is left. The first runs used
the planned 109.08 x 72.09 um slice, which gave a die of 472.5 x 236.25 um and
a 79.65 um spine.

The first synthesis gave 33,867 cells and 8,915 registers for the top's own
logic, against the 15,000 cells of the estimate. Its first placement (T1)
missed the clock by 57.5 ps and overflowed 322 gcell edges:

.. code-block:: text

   placed setup clk: WNS -57.5 ps, TNS -1147.7 ps, 71 failing endpoints
   M4   1289395   496851   38.53%   2 / 0 /  72
   M6    882762   362428   41.06%   1 / 0 /  43
   M7   2022458   260173   12.86%   0 / 1 / 188

Two things in the power grid closed routing tracks. Over the slices M7 is
the only routing layer, and the stacks from the slices' M6 straps to the M9
straps used bar vias as wide as the strap, which closed about 25 M7 tracks at
every crossing. In the spine, the stacks from the M2 rails to the M5 straps
closed M4 tracks at every rail of every strap column, and the congestion
report put the overflow exactly on those columns. The grid now takes the
rails up on wide M3 straps (a single V2 bar each) to M8 pairs, which run in
each edge channel and three times along the spine, and joins the slices to
M9 with one column of single cuts. Pins were moved as well: the handshakes,
opcodes and ray IDs of the four op lanes and the L1 handshakes, tags and
address now stand in the middle of their edges, and the port rows are packed
to four M7 tracks a pin, so that port wires come down over the slices
straight onto the logic they feed. Soft 30% density bands along both spine
edges leave room where some 700 wires of each slice turn into the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk WNS (ps)
     - Overflow
   * - T1
     - first floorplan
     - -57.5
     - 322
   * - T2
     - handshake pins in the middle, supply stacks at most two cuts
     - -43.2
     - 165
   * - T9
     - second netlist, single-cut M6 to M9 stacks, M3 rail straps
     - -114.9
     - 39
   * - T12
     - soft density bands along the spine edges
     - -21.8
     - 30
   * - T14
     - placeholder in the slice's pin plan, packed port rows
     - -40.3
     - 18

From the second netlist on, the worst path of some runs (T9 among them) went
to a ``scan_out`` port from the last register of one of the top's chains:
the stitch ends every chain at the north side of its strip, while the top's
scan ports are on the south edge.

Four trials failed and were taken back. A lower placement density (0.40, T3)
spread the L1 arbiter's spill merge and lost 124 ps. Fences that held each
slice's request queue and answer buffer beside the slice (T5) lost 632 ps,
because the crossbar writes the queues in the cycle in which it dispatches,
so the queues must stay next to the dispatch logic. A fence that held the
refill reorder queue in the middle of the spine lost 292 ps, and a lower
routability target lost 224 ps on the L1 answer register.

The worst paths of these runs start at ports or cross the die in one cycle,
and each comes from the RTL:

- ``op*_data[79:77]`` to ``u_op_xbar.ready_q``: the lane ready counted the
  configs accepted in the same cycle with an adder before comparing the
  pending count with 0, after the 445 ps input budget.
- ``l1_req_ready`` to ``u_l1_arb.outstanding`` and ``stale``: the handshake
  input fed the 5-bit count of outstanding requests and its zero test.
- ``u_l1_arb.grant`` to ``merge_entry``: the spill merge was one 8-to-1
  AND-OR of 256-bit beats from slices up to 230 um away, in the cycle of the
  grant.
- ``merge_entry`` to ``port_head``: the 35-bit spill-base adder stands
  between the merge register and the port register.
- ``l1_rsp_valid`` to ``answer_data``: the answer register's enable, from an
  input with a 555 ps budget, fans out to 256 flops.

The spine carries more than planned. The plan counted about 1,400 wires
across the middle of the spine: bus 288, op broadcast 330, responses 170, L1
request chain 300, refill broadcast 270 and about 50 of configuration, status
and grants. In the first placement 2,126 nets crossed the middle, most of the
excess being the spill beats of four slices on each side on their way to the
central merge, where a chain along the spine carries one beat.

Not checked: routing, hold, clock tree and the paths into and out of the
slices, which the placeholder does not time.
