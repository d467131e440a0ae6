Release 1.5
===========

Release 1.5 is commit 158a07d, a full spin of both levels for power on the
traversal workload, on release 1.4's interface. The breakdown that chose
the changes is the record "Power breakdown" and the trials are in the
record "Power recovery". This record is of the closing run of ``make
signoff`` on a clean checkout of that commit, with build/ empty, of ``make
signoff-release`` on that run's layouts, and of ``make handoff`` and the
view comparisons from a clean tree of the same commit.

Two closing runs before this one did not count. The first, on commit
d26349b, failed sign-off's port skew at the top and the project's flat
skew, on the reorder queue's copied gates, which the next commit mended
(record "Power recovery", trial C1). The second, on 158a07d, stopped when
the build disk filled, while the top was signed off; the run below started
again from an empty build/.

Closing run
-----------

``make -k signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran from 22:05 to
23:06 UTC, 61 minutes, and exited 0:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   digest: 1 of 1 equal to the release
   digest: 6 of 6 equal to the release
   netlist-resets: 7 passed, 0 failed
   power: ok, the table and sign-off's additions give power_mw within 0.0005 mW
   signoff: slice 0, top 0, own checks 0 (0 is a pass)

The first digest line is the slice's abstract against the released one,
the second both levels' final DEF, GDS and database against
``signoff/release_1.5.sha256``, which was written from the build of the
same sources in the working tree before this run: the clean rebuild
equals it byte for byte (GDS dates zeroed). ``runs/signoff.csv`` holds the
figures that this run recorded. The top's configuration fault, the
slice-enable guard taken out of the decoder, was caught by the bench:

.. code-block:: text

   faults: caught by bench:run/test=config: ERROR cycle 1993: lane 0 answer CONFIG ray 0 offset 0x00000005, expected CONFIG ray 0 offset 0x00000004 for config target 2 value 0x000000000
   goals: 3.772 (at least 3), 9 (at most 10), 222.26 (at most 236.8), 11553 (at most 11763)

The slice's own goals read 24.394 mW (at most 26.5) and 3,183.6 um2 (at
most 3,196.3).

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.4
     - Release 1.5
   * - slice power (mW): total, macros, clock, sequential, combinational
     - 29.48, 21.73, 1.26, 2.86, 3.64
     - 24.39, 16.66, 1.18, 2.85, 3.70
   * - top power (mW): total, the eight slices, own logic
     - 263.19, 235.85, 27.34
     - 222.26, 195.15, 27.11
   * - cell area (um2), slice and top
     - 3,196.3 and 11,762.8
     - 3,183.6 and 11,552.7
   * - slice setup at SS / hold at FF (ps)
     - +15.0 / +4.8
     - +19.0 / +5.2
   * - top setup at SS / hold at FF (ps)
     - +71.9 / +8.0
     - +51.7 / +9.1
   * - top clock latency / skew / port skew (ps)
     - 404.4 / 42.7 / 15.4
     - 405.3 / 40.4 / 9.4
   * - slice clock latency / skew / port skew (ps)
     - 155.8 / 11.1 / 5.3
     - 155.2 / 16.1 / 8.9
   * - IR drop VDD / VSS, top and slice
     - 1.71% / 1.80%, 0.45% / 0.44%
     - 1.42% / 1.49%, 0.45% / 0.37%
   * - slice utilization
     - 53.67%
     - 53.53%
   * - coverage lines / branches, mutants all / control
     - slice 100% / 100%, 86.7% / 95%; top 100% / 99.8%, 90% / 90%
     - slice 100% / 100%, 86.7% / 95%; top 100% / 99.8%, 90% / 90%
   * - throughput, pop latency
     - 3.772 ops a cycle, 9 cycles
     - 3.772 ops a cycle, 9 cycles

The power breakdown of both levels, by kind and cell class, is in the
record "Power breakdown", section "After the recovery".

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew at every tree pin, SS
     - slice worst 34.6 ps (``clkbuf_0__03412_/A``), top worst 36.5 ps
       (``clkbuf_leaf_0__12367_/A``), under 40 ps, and the top 1.5 ps under
       the 38 ps that a later metal-only fix needs
   * - flat timing through the hierarchy, SS
     - ``clk`` insertion at most 474.3 ps and skew 47.7 ps, ``bus_clk``
       329.9 ps and 5.2 ps; setup +41.5 ps, hold +17.2 ps
   * - clock trunks
     - every trunk piece on M5 and M6 in the slice, on M6 and M7 at the top
   * - scan shift
     - 8 chains of the slice and 90 of the top, every output the input
       delayed and inverted once a flop
   * - SLVT, hold buffers, channels
     - slice 9.42% and 2.49%, top 6.61% and 3.03%, widest channel 8.05 um
   * - utilization of the slice
     - 53.53% of the 9,152.9 um2 core
   * - spares
     - 28 whole groups, worst reach 45.1 um, 812 inputs tied, 56 flops on
       their group's clock and none in a chain
   * - global-route margin
     - no gcell edge over the adjusted capacity after the final route
   * - pin record
     - 1,824 pins, pin order and outline as recorded
   * - wires over the slices
     - no unplanned net on M7 over the slices, no planned run off its x
   * - netlist reset runs
     - 7 of 7 on the gated netlists, and 10 must-fail runs failed
   * - digests
     - the slice's abstract as released; both levels' layouts as recorded
   * - power breakdown
     - both levels within 0.0005 mW of sign-off's total

Every check's must-fail cases failed first, as ``make signoff`` runs them.

Release runs
------------

``make signoff-release`` ran on the closing run's layouts, in the same
checkout, from 23:12 to 00:13 UTC, 61 minutes, and exited 0:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tsc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Hand-off
--------

``make handoff`` ran from a clean tree of 158a07d (the manifest reads
"tree clean") on the closing run's layouts, and exited 0. The view
comparisons then ran from the same tree and passed:

.. code-block:: text

   compare: ok   slow setup: largest difference +1.13 ps at scan_in[61] rise, slew 20 ps, view -131.72 ps, top -130.59 ps
   compare: ok   slow output_max: largest difference -2.91 ps at bus_out[187] rise, slew 0 ps, view 561.25 ps, top 558.34 ps (+82.98 ps without the timer's derates)
   compare: ok   slow tree_max: largest difference +0.00 ps at clk rise, slew 0 ps, view 465.07 ps, top 465.07 ps
   compare: ok   fast setup: largest difference +1.06 ps at scan_in[61] rise, slew 20 ps, view -98.52 ps, top -97.46 ps
   compare: FAIL fast hold: largest difference +20.01 ps at l1_rsp_data[123] rise, slew 0 ps, view 160.20 ps, top 180.21 ps, optimistic beyond 2 ps
   compare: ok, the comparison failed on the lowered hold checks
   compare: ok   slow out setup: abstract 169.01 ps, flat 170.49 ps, difference -1.48 ps, largest at a pin -0.88 ps
   compare: ok   slow clock arrival: latest 455.44 ps in the abstract, 454.85 ps flat; earliest 349.65 ps, 349.22 ps flat
   compare: ok   fast out setup: abstract 551.20 ps, flat 552.48 ps, difference -1.28 ps, largest at a pin -0.45 ps
   compare: ok   fast clock arrival: latest 282.64 ps in the abstract, 282.15 ps flat; earliest 217.59 ps, 217.26 ps flat
   compare: all passed

The top's views are optimistic by at most 1.13 ps (a scan input's setup
at SS) and give the register arrivals exactly; the slice's abstract lies
within 1.5 ps of flat timing at every class of path and within 0.6 ps at
its clock arrivals. The FAIL line is the comparison's must-fail case, a
view with its hold checks lowered by 20 ps.

Not run
-------

Netlist simulation with delays and reset runs from a random start on
netlists were not run. Continuous integration ran ``.ci/run`` on a clean
clone of 158a07d with an empty HOME and passed in 1,083 s, beside the
second closing run; the commits after 158a07d change only records and
documents.
