Mutants of the slice from its own bench
=======================================

A release run counts mutants from the design's bench alone, not from an
extra bench. The slice's configuration took the top's bench, which reaches
the slice only through the crossbars (``dut.g_slice[0].u_slice``), and
listed the slice's own bench, driven at its ports, as an extra bench.
Together they caught 26 of 30 mutants, but the top's bench alone caught 24,
under the bar of 26 that a release applies.

The slice's own bench is now the bench of ``designs/tsc_slice.json``, and
the extra entry is gone (commit 3ff7327, where the change landed together
with the integration notes). The top's bench no longer reaches into the
slice, because an extra bench must hold the slice itself as ``dut``, and the
top's own run tests the slice's RTL through the crossbars. A new run,
``test=workload``, drives 20,000 cycles of traversal traffic on all 64 rays
and gives the slice's power activity.

The first mutants run from the slice's own bench caught 25 of 30. Besides
the five known survivors, it missed mutant 4, a bit of the constant inverted
in the width compare that forms the keep mask of the B encoder, which only
the top's codec run had caught. The slice's codec run had exercised too few
width tables. It now pushes the edge deltas of every code under 51 width
tables, which give each code every width it can take (commit 3b7916d), and
mutant 4 is caught by ``test=codec``.

.. code-block:: text

   $ signoff run signoff/tsc_slice.toml --only bench,coverage,mutants --out build/h_mut/so-slice -j 4
   PASS  bench        14 of 14 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 150 s
   figures: bench_ops_per_cycle=0.838 bench_cycles=20000
   lines 100 % (at least 90), 605 of 605 covered
   branches 100 % (at least 90), 269 of 269 covered
   all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The three checks took 150 s on four threads, and each of the eleven runs
takes well under a second in Verilator.

.. list-table::
   :header-rows: 1

   * - Bench that counts
     - Mutants caught, of 30
     - In control, of 20
   * - the top's bench and the slice's as an extra bench
     - 26
     - 19
   * - the top's bench alone, as at a release
     - 24
     - 17
   * - the slice's own bench, before the codec change
     - 25
     - 19
   * - the slice's own bench
     - 26
     - 19

The survivors before and after, by their numbers in sign-off's draw, and
the answer to each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 4 (before only)
     - ``tsc_slice_encoder.sv:24``, bit 1 of a constant inverted in the
       width compare of ``u_read_stage.u_encode_b``
     - caught by the edge deltas of ``test=codec``
   * - 8
     - ``tsc_slice_leading_one.sv:17``, the select of bit 15 or 13 held at
       0 in byte 1 of ``u_line_banks.u_live_offset``
     - written case: a window line has its sentinel at bit 33 or higher
   * - 12
     - ``tsc_bank_ram.sv:11``, enable of bank 0 held at 1
     - written case, listed miss: shows only in ``rsp_data`` while
       ``rsp_valid`` is 0
   * - 28
     - ``tsc_slice_working.sv:417``, every op that is not dropped writes its
       context
     - written case: the extra writes store unchanged words, or words that
       the refill writes again before any read
   * - 29
     - ``tsc_slice_context.sv:99``, no reset of ``c_first``
     - written case: reloaded with 0 from the second cycle of reset
   * - 99
     - ``tsc_slice_working.sv:331``, the group-start term of
       ``needs_spill`` left out
     - written case: a ray never holds three resident groups

The written cases stand in the test section of the specification. Each of
the five changes was also put into a renamed copy of the slice, which ran
beside the unchanged slice on the same inputs through all eleven runs while
every output was compared in every cycle (a scratch build, not kept). Four
changed no output in any cycle. The bank enable changed ``rsp_data`` while
``rsp_valid`` was 0 in ten of the eleven runs, and nothing else. The same
fault in byte 6 of the detector, in place of byte 1, changed answers in nine
of the eleven runs, so the comparison does see that detector. In the
detector as Yosys reads it, ``byte_high[19]`` depends on line bits 10 to 15,
so the mutant lies in byte 1.

Gate simulation of the bench, which sign-off runs only on the design's own
bench, failed at first on every run: from all ones on both netlists, and
on the final netlist also from two of the three random starts:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 85 s
           fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR cycle 1: answer CONFIG ray 511 offset 0x1fffffff on lane 3 with none expected

The bench drove ``rsp_ready`` and ``spill_ready`` in the first cycle, before
the power-up reset reaches the synchronizer output, and took the transfers
that a netlist started from random values offered. It now holds both
readies at 0 in that cycle, and gate simulation passes 22 of 22. The
workload's power on the final netlist is 29.48 mW with every one of the
92,252 pins annotated (27.61 mW was recorded from the top's workload), and
the static drop is 0.449% on VDD and 0.445% on VSS against the slice's 1%.

Each new check was seen to fail once on a bad input, in scratch builds:

- The edge deltas of ``test=codec``, on a copy whose B encoder has bit 1 of
  the constant inverted in the compare for bit 9 of code 1, a mutant of the
  kind of mutant 4: ``ERROR cycle 23947: spill data of ray 293 group 0 is
  06ff6ff5542a83fd..., expected 06ff6ff5542a8bfd...``. The bench before
  the change passed on the same copy.
- The workload's floor of 3.0 / ``NUM_SLICES`` ops a cycle, with the
  compare changed to 0.9: ``ERROR cycle 20554: workload throughput 0.838 ops
  a cycle is under 0.375`` (the message still names the real bound).

Commands:

.. code-block:: text

   signoff run signoff/tsc_slice.toml --only bench,coverage,mutants --out build/h_mut/so-slice -j 4
   signoff run signoff/tsc_slice.toml --only gatesim --out build/h_mut/so-slice-gatesim -j 4
   signoff run signoff/tsc_slice.toml --only power,ir --out build/h_mut/so-slice-power -j 4
   signoff run signoff/tsc_top.toml --only mutants --out build/h_mut/so-top -j 4
   make slice-bench slice-bench-sim

The top's own mutants check, run once for its count on its bench as it
stands, catches 27 of 30 and 18 of 20 in control (``--only mutants``, 646
s). Four of its five survivors lie in the slice's RTL, reached through the
crossbars.

Not run or still open:

- ``--release`` cannot be combined with ``--only`` (``SIGNOFF ERROR: a
  release runs every check: drop --only``), so no release run was made. The
  count above comes from the design's bench alone, which is what a release
  counts.
- ``runs/signoff.csv`` still holds the slice's figures from the top's
  bench: ``bench_ops_per_cycle`` 3.772 (now 0.838, the slice alone),
  ``bench_pop_latency_cycles`` 9 (no longer printed by the slice's bench)
  and ``power_mw`` 27.61 (now 29.48). The next whole run of the slice must
  record them again, and the slice's SIGNOFF PASS of *Whole sign-off of the
  routed slice* was made with the old bench.
- The bank enable (mutant 12) stays a miss that no test can reach.
