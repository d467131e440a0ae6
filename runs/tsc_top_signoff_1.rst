First whole sign-off run of the top
===================================

The routed top of run R3 (layout of commit 62c2a4b, frozen RTL of commit
1630f83), with the eight slices of run R6 placed in it, was signed off
whole with ``signoff run signoff/tsc_top.toml -j 8``. The slices are read
by their own LEF and Liberty views, and the levels check reads the slice's
own passing run. These groups failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 54 s
           fail unread_input: 40 unread inputs not listed under [[allow]] what = "unread_input": op0_data[58], ...
   FAIL  crossings    2 of 3 items passed, 113 s
           fail reset/rst_n: rst_n reaches g_slice[0].u_slice.rst_n, which is no flip-flop, ...
   FAIL  electrical   9 of 13 items passed, 340 s
           fail slew/func/SS: 5 pins over; worst load_slew47463/A 0.07625 ns (at most 0.07), rebuffer35940/A 0.07184 ns (at most 0.07)
           fail slew/func/TT: 1 pins over; worst load_slew47463/A 0.0718 ns (at most 0.07)
   FAIL  ir           0 of 2 items passed, 999 s
           fail drop/VDD: 3.6344 % (at most 2), 25.4 mV at g_slice[3].u_slice (452.601, 45.987)
           fail drop/VSS: 3.411 % (at most 2), 23.9 mV at g_slice[3].u_slice (452.601, 45.603)
           note: static, with ideal supplies: VDD over its 26 pin shapes on M9; VSS over its 26 pin shapes on M9
   FAIL  drc          3 of 4 items passed, 2782 s
           fail rule/V6.S.1-2-3: 309 of 'Min. spacing between V6 : 45nm' at (308.34, 7.87) in tsc_top, ... and 306 more
           note: the deck ran on 271 of the die's 1352 windows; --seed draws others
           note: 72857 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_ops_per_cycle=3.772 synth_cells=33671 die_area_um2=1.3465e+05 core_area_um2=1.3381e+05
            cell_area_um2=11130 power_mw=246.43 setup_slack_ns=0.073634
   SIGNOFF FAIL tsc_top (not signed off): 24 passed; failed: structure, crossings, ir, drc, electrical, record

Lock, size, placement, design, grid, parasitics, equiv, slack (36 items,
both modes and all three corners), corners, bench, macros, rtl, coverage,
power, gatesim (24 runs), lvs, routing, clocks (16 items), exceptions,
constrained, sdc and mutants passed. Setup is +73.6 ps for ``clk`` and
+444.6 ps for ``bus_clk`` at the slow corner, and hold +0.4 ps at the fast
corner.

The run took about 47 minutes, most of it in clocks (about 26 minutes)
and drc (8 minutes on 271 of 1,352 windows). Power (246 mW with each slice
at its own run's 27.6 mW) and the drop rest on typical-only SRAM views and
are estimates.

The DRC markers lie in the via arrays that join the top's M6 and M7 grid
straps, where the cuts stand 34 nm apart against the 45 nm rule. The top's
grid script needs a wider cut pitch on that connection, as the slice's has.
The record fails only because the top's figures are not yet in
``runs/signoff.csv``, which needs a run with ``--record``.

Structure and crossings were configuration faults, and both pass on the
same layout after the fix (``--only structure,crossings``, 7 of 7 and 4 of
4). The op format's bits 67:58 are reserved and ignored, so they are now
allowed as unread inputs. The raw core reset reaches each slice's
``rst_n`` pin, behind which the slice's own two-flop synchronizer stands;
the top's crossing check cannot see inside the hardened slice, so that
crossing is now taken on its reason, and the slice's own crossings check
covers the chain.

The five slew misses are nets of about 85 um that run from port buffers in
the south channel over a slice, where no row can take a repeater. A wider
and a double-spaced M7 rule each made them worse at sign-off. Moving those
port buffers into the spine, or pins beside the channels, is the next fix.

The drop misses because the top is fed only at its 26 M9 pin shapes per
rail at the die's edge, and the M9 straps reach the slices' M6 straps
through single cuts. The plan feeds the top at bump points on M9, which
the configuration does not yet give (no ``power.sources``), and the joins
down to the slices need more cuts. Both are open.

The project's own checks passed on this layout (``make top-checks``):
clock slew at every clock-tree pin in both modes at the slow and fast
corners, flat timing across both levels (insertion at most 425.9 ps and
skew 27.2 ps on ``clk``, 245.0 ps and 9.6 ps on ``bus_clk``, flat setup
+50.5 ps and hold +3.0 ps), channels at most 8.05 um, SLVT 4.25%, hold
buffers 2.22% of cell area, clock trunks on M6 and M7, supply layers, a
scan shift through all 90 chains and the four-state reset run.
