Insertion delay and skew at every clock sink
============================================

The requirements limit the insertion delay through the hierarchy to 595 ps
and the skew to 100 ps per domain, at SS with the sign-off derates. Until
commit 5d2ea3c the project's flat-timing check read these at the register
clock pins only and left out the SRAM macros' clock pins, which are sinks
of ``clk`` too: each slice's four bank clocks and the context macro's read
and write clocks, behind the macro clock gates of release 1.5. The check's
log gave the count that it left out, 5 in the slice and 40 at the top,
since the context macro's write clock has timing checks but no
clock-to-output arc and so was not among the pins that it read at all. No
figure for these pins was recorded.

Check
-----

The check now takes every sink of each clock: every register clock pin,
and every clock pin of a macro, found by its Liberty clock flag. Clock gate
inputs belong to the tree and are counted apart. Any other clock pin fails
the check, and so does a macro pin count other than 6 in the slice and 48
at the top. The verdict names the latest sink and the earliest one, and
the log gives the arrival range of each level and of the macro pins.

A new must-fail case loads bank 0's clock net (``clock_macro_net_2``, from the
bank's own ``BUFx16f`` clock buffer to its clock pin) fifty times over in the slice's
parasitics. The check fails on it, with the bank's pin as the latest sink:

.. code-block:: text

   check: FAIL clk func slow: 3081 sinks (6 macro clock pins), insertion at most 408.8 ps at u_line_banks.g_bank[0].u_bank.u_macro/clk (limit 595), skew 246.1 ps from u_spill.g_quarter[0].stored[45]$_DFF_P_/CLK (limit 100)

The former check, run on the same input, passed its clock verdict
(``3075 flops, insertion at most 180.4 ps, skew 17.8 ps``, five macro clock
pins left out) and failed only on a hold path from the spill beat register
into the bank (-151.8 ps).

Figures
-------

Release 1.5's layouts, rebuilt equal to its digests, read as follows with
every sink (late arrivals in ps, ``func`` mode; ``shift`` gives the same
clock figures). The flops' range is what the former check judged.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Flops
     - Macro clock pins
     - Insertion, skew over every sink
   * - slice, SS
     - 162.7 to 180.4
     - 170.1 to 180.0 (6)
     - 180.4, 17.8
   * - slice, TT
     - 118.2 to 133.2
     - 124.1 to 131.9
     - 133.2, 15.1
   * - slice, FF
     - 92.0 to 106.9
     - 98.0 to 103.9
     - 106.9, 14.9
   * - top, ``clk``, SS
     - 426.6 to 474.3
     - 434.0 to 454.4 (48)
     - 474.3, 47.7
   * - top, ``clk``, TT
     - 319.1 to 354.2
     - 327.3 to 343.0
     - 354.2, 35.0
   * - top, ``clk``, FF
     - 254.8 to 285.4
     - 266.6 to 279.2
     - 285.4, 30.5
   * - top, ``bus_clk``, SS
     - 324.8 to 329.9
     - none
     - 329.9, 5.2

Every macro clock pin arrives inside the flops' spread at every corner, so
the limits hold with the macros included and the clock figures are
unchanged: 474.3 ps of insertion (120.7 ps under the limit) and 47.7 ps of
skew on ``clk`` at SS. The macro gates take the place of the feed buffer
above each macro's clock buffer, which keeps the macros at the registers'
depth, and the slice's tree balances them with its leaves. No tree change
was needed, so the layouts were not rebuilt for this.

Closing run
-----------

``make -k signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran on a clean
checkout of commit 5d2ea3c, with build/ empty, from 06:14 to 07:17 UTC,
63 minutes, and exited 0. The decoder's comment change of commit 461b283
redid the top's synthesis, which wrote the same netlist, and both levels'
final layouts equal release 1.5's digests:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   check: ok   clk func slow: 3081 sinks (6 macro clock pins), insertion at most 180.4 ps at u_line_banks.buffer_line[0][5]$_DFFE_PP_/CLK (limit 595), skew 17.8 ps from u_spill.g_quarter[0].stored[45]$_DFF_P_/CLK (limit 100)
   check: ok   clk func slow: 33914 sinks (48 macro clock pins), insertion at most 474.3 ps at u_refill_rob.g_entry[7].data[68]$_DFF_P_/CLK (limit 595), skew 47.7 ps from g_slice[4].u_slice/u_spill.g_quarter[0].stored[45]$_DFF_P_/CLK (limit 100)
   check: ok   bus_clk func slow: 586 sinks (0 macro clock pins), insertion at most 329.9 ps at u_bus_pipe.west_stage[27]$_DFF_P_/CLK (limit 595), skew 5.2 ps from u_bus_reset.stage1_n$_DFF_P_/CLK (limit 100)
   checks: flat_timing_macro must fail
   check: FAIL clk func slow: 3081 sinks (6 macro clock pins), insertion at most 408.8 ps at u_line_banks.g_bank[0].u_bank.u_macro/clk (limit 595), skew 246.1 ps from u_spill.g_quarter[0].stored[45]$_DFF_P_/CLK (limit 100)
   digest: 1 of 1 equal to the release
   digest: 6 of 6 equal to the release
   netlist-resets: 7 passed, 0 failed
   signoff: slice 0, top 0, own checks 0 (0 is a pass)

Every flat-timing run, both modes at SS, TT and FF, gave the figures of
the table above. Sign-off recorded the same figures as release 1.5's
closing run, so ``runs/signoff.csv`` did not change: the slice 24.394 mW,
3,183.6 um2, setup +19.0 ps, hold +5.2 ps; the top 222.26 mW, 11,553 um2,
setup +51.7 ps, hold +9.1 ps, 3.772 ops a cycle, pop latency 9.

``make signoff-release`` on the same layouts ran from 07:19 to 08:17 UTC
and exited 0, with the record check comparing every figure with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tsc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Not run for this record: ``make handoff`` and the comparisons of the views
with the top's own timing, since the layouts are those of release 1.5's
hand-off.
