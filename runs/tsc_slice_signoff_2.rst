Whole sign-off of the routed slice
==================================

The slice of run R6 (layout of commit 61fa9bb, RTL of commit 8394321) was
signed off whole with ``signoff run signoff/tsc_slice.toml -j 5``, after
its figures were recorded in ``runs/signoff.csv``. It took about 15
minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  lvs          7 of 7 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  routing      6 of 6 items passed, 134 s
   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  rtl          6 of 6 items passed, 283 s
   PASS  crossings    3 of 3 items passed, 365 s
   PASS  clocks       10 of 10 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  power        3 of 3 items passed, 628 s
   PASS  ir           2 of 2 items passed, 707 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 891 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ops_per_cycle=3.772 synth_cells=16529 core_area_um2=9152.9 cell_area_um2=3196.3
            power_mw=27.613 setup_slack_ns=0.01501 hold_slack_ns=0.00479
   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Against the first whole run, the static drop went from 1.0004% to 0.448%
(the context macro's own grid) and the mutants check from 25 to 26 of 30
(the slice's own bench). The notes that bound the result:

- Paths through the SRAM macros, power and the drop rest on typical-only
  macro views and are estimates.
- ASAP7 has no LVS deck: metal and vias were traced to the cells' pins, and
  no device was extracted. The macros are black boxes taken as their LEF
  pins.
- The DRC deck ran on 36 of the die's 117 windows, and 15,577 markers in 11
  rules that stock blocks also break were not judged.
- By the design's own bench alone, mutants reach 80% of 30 and 85% of 20 in
  control, so a release run, where only that bench counts, still fails the
  85% bar on all modules. Five survivors remain: a bit of the leading-one
  detector that no reachable line shows, a bank enable held at 1, an extra
  context write of unchanged values, the reset of a stage-C flag that is
  reloaded before use, and a spill condition that needs three resident
  groups.
