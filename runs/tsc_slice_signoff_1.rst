First whole sign-off run of the slice
=====================================

The slice was signed off whole for the first time on its routed database of
run R4 (commit 33f18a7 for the layout, RTL of commit 8394321), with
``signoff run signoff/tsc_slice.toml -j 4``. It took about 15 minutes. Every
group passed but three:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 593 s
           fail drop/VDD: 1.0004 % (at most 1), 7 mV at u_context.u_context.u_macro (115.42, 58.656)
   FAIL  mutants      1 of 2 items passed, 889 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tsc_slice: run once with --record, and commit it
   figures: bench_ops_per_cycle=3.766 bench_pop_latency_cycles=9 synth_cells=16529 core_area_um2=9152.9
            cell_area_um2=3197.2 power_mw=27.564 setup_slack_ns=0.019361 hold_slack_ns=0.004609

Slack (36 items, both modes and all three corners), electrical, clocks,
placement, routing, grid, drc, lvs, equiv, rtl, crossings, gatesim (24
runs), coverage and size passed. The DRC deck ran on 36 of the die's 117
windows, and 15,256 markers in 11 rules that stock blocks also break were
not judged. LVS traced metal and vias to the cells' pins only, since ASAP7
has no LVS deck. Power (27.6 mW) and the drop rest on typical-only SRAM
views and are estimates.

The drop misses by 0.0004% of the supply at the context macro on the east
edge, the slice's densest corner, fed over 15 M6 pin shapes. The grid is
being strengthened there. The mutant survivors sit in logic that the top's
bench reaches only indirectly: the slice's own reset of its ready path and
of a stage-C flag, one bit of the leading-one detector, a bank enable held
at 1, and a context-change flag. Better bench cases are being written for
them.
