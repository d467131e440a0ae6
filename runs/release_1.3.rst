Release 1.3
===========

Release 1.3 is commit d09258f, the next base-layer revision of the top: the
configuration read-back in the sources, spare cell groups over the spine,
the clock-slew margin, the placement fixes of the global-route margin, the
reorder queue's clock gates at their registers' centre and balanced one by
one, and the top's pins and outline as in release 1.2. This record is of
the closing run of ``make signoff`` on a clean checkout of that commit,
with build/ empty, of ``make signoff-release`` on that run's layouts, and
of ``make handoff`` and the view comparisons from a clean tree of the same
commit.

A first closing run, on commit 170504f (the layout of run C5 in
``tsc_top_margins.rst``), had given SIGNOFF PASS at both levels, but the
project's clock-trunk check failed on one net and the final global route
kept 119 edges over the adjusted capacity. Commit d09258f puts back the
placement fixes that had been taken out for a port-skew failure, and
mends that failure at its cause, the clock gates' trees (runs K2 to K8 in
``tsc_top_margins.rst``).

Closing run
-----------

``make -k signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran from 06:46 to
07:45 UTC, 60 minutes, and exited 0:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   digest: 9 of 9 equal to the release
   netlist-resets: 7 passed, 0 failed
   signoff: slice 0, top 0, own checks 0 (0 is a pass)

Its top is the layout of run K5, built again: the final DEF equals K5's
byte for byte. ``runs/signoff.csv`` holds the figures that this run
recorded.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (top)
     - Release 1.2 (ECO top)
     - First closing run (C5)
     - Release 1.3 (K5)
   * - setup at SS / hold at FF (ps)
     - +87.8 / +6.8
     - +73.4 / +9.1
     - +93.4 / +8.5
   * - worst signal slew at SS (ps)
     - 58.8
     - 58.0
     - 54.4
   * - clock latency / skew / port skew (ps)
     - not recorded
     - 369.4 / 60.3 / 20.8
     - 381.8 / 30.2 / 13.7
   * - IR drop VDD / VSS
     - 1.71% / 1.80%
     - 1.71% / 1.80%
     - 1.71% / 1.80%
   * - cell area (um2), power (mW)
     - 11,484.9, 262.3
     - 11,473.8, 262.3
     - 11,430.8, 262.6
   * - coverage lines / branches, mutants all / control
     - 100% / 99.8%, 90% / 90%
     - 100% / 99.8%, 90% / 90%
     - 100% / 99.8%, 90% / 90%

Project checks on the new top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew at every clock-tree pin, both modes, SS and FF
     - 11,348 pins, worst 36.6 ps at ``clock_trunk_spine_west_east_0/A``
       (SS), within the 38 ps margin
   * - flat timing through the hierarchy
     - ``clk`` insertion 436.6 ps and skew 36.9 ps, ``bus_clk`` 374.2 and
       15.1 ps at SS; setup +29.1 ps at SS (``rst_n`` to a slice's reset
       synchronizer), hold +4.8 ps at FF
   * - area
     - SLVT 6.39%, hold buffers 3.40%, widest channel 8.05 um
   * - clock trunks
     - every trunk piece on M6 and M7, 11,906 pin access pieces within
       2 um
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

The top's final global route leaves 3 gcell edges over the adjusted
capacity (4 after the first pass), against 119 (178) on C5: the margin of
none is not met and stays in ``signoff/pending``.

Release runs
------------

``make signoff-release`` on the closing run's layouts, in the same
checkout, ran from 07:47 to 08:34 UTC, 47 minutes, and exited 0:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks compared 17 and 18 figures with ``runs/signoff.csv`` as
the closing run recorded them, and passed.

Views and comparisons
---------------------

``make handoff SLICE_RUN=R6 TOP_RUN="closing run of release 1.3"`` wrote
both levels' views from a clean tree of d09258f (manifest: ``commit
d09258f..., tree clean``; top layout sha256 ``e84d585d...``).

``make top-views-compare`` passed at SS and FF: the top's Liberty views,
read with the sign-off derates, were optimistic by at most 1.26 ps (setup
of ``scan_in[36]`` at SS), 0.28 ps on hold and 0.31 ps on the earliest
clock to output, and gave the register arrivals exactly. Without the
derates the views read the clock to output up to 80.6 ps early. The
must-fail view, with its hold checks 20 ps low, failed at +20.28 ps.

``make slice-abstract-compare`` passed: every class within 1.6 ps of flat
timing, at most 0.68 ps optimistic at a pin, and the latest clock arrival
421.54 against 421.05 ps flat at SS, 264.03 against 263.66 ps at FF. The
must-fail view failed at +19.64 ps.

CI
--

``.ci/run`` on a clean clone of 75a4912, the records commit after
d09258f, with ``CI=true`` and an empty HOME, passed in 1,020 s, under the
20 minutes that CI may take. The commits after d09258f change only
records, documents and ``signoff/pending``.

Not run
-------

Netlist simulation with delays; the reset runs from a random start on
netlists. The global-route margin is met on no layout that also passes the
trunk check (``tsc_top_margins.rst``).
