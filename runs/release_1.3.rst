Release 1.3
===========

Release 1.3 is commit 170504f, the next base-layer revision of the top: the
configuration read-back in the sources, spare cell groups over the spine,
the clock-slew margin and the top's pins and outline as in release 1.2.
This record is of the closing run of ``make signoff`` on a clean checkout
of that commit, with build/ empty, and of ``make handoff`` and the view
comparisons from a clean tree of the same commit. ``make
signoff-release`` was not run.

Closing run
-----------

``make -k signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran from 03:42 to
04:40 UTC, 58 minutes, and exited 2:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: FAIL in clock_trunks.log
   digest: 9 of 9 equal to the release
   netlist-resets: 7 passed, 0 failed
   signoff: slice 0, top 0, own checks 2 (0 is a pass)

Its top is the layout of run C5 (``tsc_top_margins.rst``), built again: the
final DEF equals C5's byte for byte. ``runs/signoff.csv`` holds the figures
that this run recorded.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (top)
     - Release 1.2 (ECO top)
     - Release 1.3
   * - setup at SS / hold at FF (ps)
     - +87.8 / +6.8
     - +73.4 / +9.1
   * - worst signal slew at SS (ps)
     - 58.8
     - 58.0
   * - clock latency / skew / port skew (ps)
     - not recorded
     - 369.4 / 60.3 / 20.8
   * - IR drop VDD / VSS
     - 1.71% / 1.80%
     - 1.71% / 1.80%
   * - cell area (um2), power (mW)
     - 11,484.9, 262.3
     - 11,473.8, 262.3
   * - coverage lines / branches, mutants all / control
     - 100% / 99.8%, 90% / 90%
     - 100% / 99.8%, 90% / 90%

Project checks on the new top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew at every clock-tree pin, both modes, SS and FF
     - 11,434 pins, worst 34.94 ps at ``clkbuf_4_2_0__12367_/A`` (SS),
       within the 38 ps margin
   * - flat timing through the hierarchy
     - ``clk`` insertion 447.2 ps and skew 65.9 ps, ``bus_clk`` 354.6 and
       9.6 ps at SS; setup +41.1 ps at SS, hold +4.8 ps at FF
   * - area
     - SLVT 4.86%, hold buffers 3.25%, widest channel 8.05 um
   * - clock trunks
     - fails: ``clknet_1_0_0__12372_``, which the routed repair split
       with two repeaters, has M4 and M5 pieces 3.4 to 4.4 um from the
       repeaters' pins, beyond the 2 um that the check takes as pin access
   * - supply layers, scan shift, four-state reset run, crossings
     - pass
   * - spare groups
     - 28 groups, 812 inputs tied, 420 outputs open, 56 flops on their
       clocks, none in a chain, regions as planned, worst reach 45.0 um;
       the must-fail layouts fail
   * - pin record
     - 1,824 pins, their order on every edge, the die and the core as
       recorded from release 1.2; the must-fail abstracts fail
   * - slice against release 1.2
     - 9 of 9 digests equal (final DEF, GDS, netlist, SPEF, database, LEF
       and three Liberty views)
   * - reset runs on the final netlists
     - 7 of 7 pass; the 10 must-fail runs fail

The trunk check's failure is a miss of release 1.3. The routed repair's
repeaters (``flow/tsc_top/eco.tcl``) hold their own new nets to M6 and M7
but not the net that feeds them, which the router then took down to M4 and
M5 beside the repeaters. Holding that net too is the fix; it was not run.

Views and comparisons
---------------------

``make handoff SLICE_RUN=R6 TOP_RUN="closing run of release 1.3"`` wrote
both levels' views from a clean tree of 170504f (manifest: ``commit
170504f..., tree clean``; top layout sha256 ``c08b5292...``).

``make top-views-compare`` passed at SS and FF: the top's Liberty views,
read with the sign-off derates, were optimistic by at most 1.05 ps (setup
of ``scan_in[30]`` at SS), 0.13 ps on hold and 0.33 ps on the earliest
clock to output, and gave the register arrivals exactly. Without the
derates the views read the clock to output up to 81.9 ps early. The
must-fail view, with its hold checks 20 ps low, failed at +20.13 ps.

``make slice-abstract-compare`` passed: every class within 1.5 ps of flat
timing, at most 0.62 ps optimistic at a pin, and the latest clock arrival
417.08 against 416.59 ps flat at SS, 260.94 against 260.57 ps at FF.

CI
--

``.ci/run`` on a clean clone of 170504f, with ``CI=true`` and an empty
HOME, passed in 1,035 s, under the 20 minutes that CI may take; on 6079d6e
it passed in 922 s while the closing run shared the machine. The commits
after 170504f change only records, documents and ``signoff/pending``.

Not run
-------

``make signoff-release``; netlist simulation with
delays; the reset runs from a random start on netlists.
