Static IR drop of the slice
===========================

The first whole sign-off run of the routed slice (R4) failed only the IR
check, on VDD, by a hair:

.. code-block:: text

   drop/VDD fail 1.0004 % (at most 1), 7 mV at u_context.u_context.u_macro (115.42, 58.656)
   drop/VSS pass 0.95686 % (at most 1), 6.7 mV at u_context.u_context.u_macro (115.42, 58.656)

The context macro draws 5.4 mW in the workload, more than a bank (4.1 mW),
on a footprint half as wide (8.36 um). Its supply pins are M4 bars across
its width, and the core grid's M5 straps, 5.4 um apart, crossed it with a
single strap. The solver's current file shows that strap carrying the whole
macro: about 1.47 mA through each of its vias to the M6 straps above, the
largest currents in the grid. The M6 pins themselves are fed along their
whole length, so the drop lies almost entirely in that one M5 strap and
its vias.

R5 gives the context macro a macro grid of its own in
``flow/tsc_slice/pdn.tcl``: five M5 straps 0.12 um wide at a 1.62 um pitch,
joined to the M4 bars below and to the core M6 straps above. The banks keep
the core grid's straps. The M6 straps and pins, and so the slice's LEF, are
unchanged. Trials on the routed database (grid rebuilt, same power) gave:

.. list-table::
   :header-rows: 1

   * - Context grid
     - Context macro drop
     - Worst drop
   * - none (R4)
     - 7.00 mV
     - 7.00 mV, 1.00%
   * - M5 every 2.7 um (3 straps)
     - 3.00 mV
     - 3.14 mV, 0.45%, at the west bank
   * - M5 every 1.62 um (5 straps)
     - 2.26 mV
     - 3.14 mV, 0.45%, at the west bank

Each grid changes the routing-driven placement and so the clock tree. With
three straps (2.7 um, and also 2.16 and 1.89 um, which all gave the same
placement) the context macro's two clock buffers joined the east bank's on
one feed net, and the slew at ``clock_macro_0/A`` rose to 44.3 ps at the
slow corner, over the 40 ps clock limit. Five straps kept it at 38.2 ps.
A grid with M5 straps over the banks as well stopped the grid generator (its message is in the tools' log excerpts,
section "Static IR drop of the slice").
The flow is deterministic and independent of the thread count: R4's grid
rebuilt with 4 threads gave R4's DEF again.

The scan swap and stitch changes of the same round (hardened blocks are no
longer taken for synchronizer flops, and ``SCAN_PORT_EDGE`` selects the edge
where chains start and end, north for the slice) leave the slice as it was.
A rerun from the floorplan gave the same DEF and netlist as R5 without them,
and the chain file is identical to R4's.

Results
-------

Sign-off (``--only ir,grid,routing,slack,electrical,placement``) on R5:

.. code-block:: text

   drop/VDD pass 0.44814 % (at most 1), 3.14 mV at u_line_banks.g_bank[0].u_bank.u_macro (9.44, 37.92)
   drop/VSS pass 0.44286 % (at most 1), 3.1 mV at u_line_banks.g_bank[3].u_bank.u_macro (111.23, 29.52)
   setup/func/SS pass 0.014856 ns (at least 0), spill_ready to u_spill.write_sent$_SDFF_PP0_/D
   hold/func/FF pass 0.004897 ns (at least 0), u_input_queue.g_entry[6].stored[67]$_DFF_P_/QN to u_input_queue.g_entry[0].stored[74]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - IR drop VDD, VSS
     - 1.0004%, 0.957%
     - 0.448%, 0.443%
   * - setup SS, TT, FF (ps)
     - +19.4, +68.8, +96.5
     - +14.9, +69.1, +97.1
   * - hold SS, TT, FF (ps)
     - +17.5, +9.8, +4.6
     - +18.5, +9.3, +4.9
   * - shift setup SS (ps)
     - +288.8
     - +292.4
   * - largest clock slew, SS and FF (ps)
     - 35.9, 23.5
     - 38.2, 27.2
   * - utilization placed, routed
     - 52.41%, 53.68%
     - 52.34%, 53.64%
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - scan chains
     - 7 x 384 + 385
     - 7 x 384 + 385, same order

The floorplan check passes (and still fails on the south-edge clock pin),
and the equivalence check proves the placed and the final netlists equal to the RTL.

Not run on R5: the rest of the whole sign-off (bench, gate simulation,
clocks, DRC, LVS and the rest), so the power that the IR check used is the
workload's as before, not re-read. The slice's own clock-slew check was not
run. Setup at the slow corner lost 4.5 ps to the new placement. The
``tsc_slice:ir`` row in ``signoff/pending`` now fails as stale and must go.
