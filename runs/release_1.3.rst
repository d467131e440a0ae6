Release 1.3
===========

Release 1.3 is commit e74a882, the next base-layer revision of the top: the
configuration read-back in the sources, spare cell groups over the spine,
the clock-slew margin, the placement fixes of the global-route margin, the
reorder queue's clock gates fixed at their registers' centre before
placement and balanced one by one, the hand-built trunk's repeaters at
most 45 um apart, the routed repair's mend of trunks that the router took
off their layers, and the top's pins and outline as in release 1.2. This
record is of the closing run of ``make signoff`` on a clean checkout of
that commit, with build/ empty, of ``make signoff-release`` on that run's
layouts, and of ``make handoff`` and the view comparisons from a clean tree
of the same commit.

Two closing runs came before. The first, on commit 170504f (run C5 of the
record "Margins of the top's base layers"), gave SIGNOFF PASS at both
levels, but the project's clock-trunk check failed on one net and the
final global route kept 119 edges over the adjusted capacity. The second,
on commit d09258f (run K5), gave SIGNOFF PASS at both levels, whole and
with ``--release``, with every project check passing, but its final global
route kept 3 edges over the adjusted capacity, which stood in
``signoff/pending``. Commit e74a882 removes them at their cause, the clock
gates' late move into the reorder queue's read multiplexer (runs K9 to
K16 of that record), and adds the project's global-route margin check to
``make signoff``.

Closing run
-----------

``make -k signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran from 10:44 to
11:45 UTC, 61 minutes, and exited 0:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   digest: 9 of 9 equal to the release
   netlist-resets: 7 passed, 0 failed
   signoff: slice 0, top 0, own checks 0 (0 is a pass)

Its top is the layout of run K16, built again: the final DEF equals K16's
byte for byte (sha256 ``21bf9e8fa06affe7...``). ``runs/signoff.csv`` holds
the figures that this run recorded.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (top)
     - Release 1.2 (ECO top)
     - Second closing run (K5)
     - Release 1.3 (K16)
   * - setup at SS / hold at FF (ps)
     - +87.8 / +6.8
     - +93.4 / +8.5
     - +71.8 / +8.2
   * - worst signal slew at SS (ps)
     - 58.8
     - 54.4
     - 58.7
   * - clock latency / skew / port skew (ps)
     - not recorded
     - 381.8 / 30.2 / 13.7
     - 404.4 / 42.7 / 15.4
   * - IR drop VDD / VSS
     - 1.71% / 1.80%
     - 1.71% / 1.80%
     - 1.71% / 1.80%
   * - cell area (um2), power (mW)
     - 11,484.9, 262.3
     - 11,430.8, 262.6
     - 11,762.8, 263.2
   * - wire (um)
     - not recorded
     - 1,258,980
     - 1,277,574
   * - coverage lines / branches, mutants all / control
     - 100% / 99.8%, 90% / 90%
     - 100% / 99.8%, 90% / 90%
     - 100% / 99.8%, 90% / 90%

The routability aim of 80% spreads the spine's logic: 1.5% more wire and
2.9% more cell area, with SLVT up from 6.39% to 10.75% of the top's logic
cells, and setup 21.6 ps lower than K5's. The trunk's extra repeaters add
about 23 ps of latency at SS.

Project checks on the new top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew at every clock-tree pin, both modes, SS and FF
     - 11,572 pins, worst 37.8 ps at ``clkbuf_leaf_233_clock_net_top/A``
       (SS), within the 38 ps margin
   * - flat timing through the hierarchy
     - ``clk`` insertion 472.9 ps and skew 46.0 ps, ``bus_clk`` 320.8 and
       9.1 ps at SS; setup +19.0 ps at SS (``rst_n`` to a slice's reset
       synchronizer), hold +4.8 ps at FF
   * - area
     - SLVT 10.75%, hold buffers 3.23%, widest channel 8.05 um
   * - clock trunks
     - every trunk piece on M6 and M7, 13,304 pin access pieces within
       2 um; the routed repair routed one trunk again (9 stray pieces, 124
       nets) before its repair, and none after
   * - global-route margin
     - 1 gcell edge over the adjusted capacity after the first pass, none
       after the repair, in the final global route; the must-fail log fails
   * - supply layers, scan shift, four-state reset run, crossings
     - pass
   * - spare groups
     - 28 groups, 812 inputs tied, 420 outputs open, 56 flops on their
       clocks, none in a chain, regions as planned, worst reach 45.3 um;
       the must-fail layouts fail
   * - pin record
     - 1,824 pins, their order on every edge, the die and the core as
       recorded from release 1.2; the must-fail abstracts fail
   * - slice against release 1.2
     - 9 of 9 digests equal (final DEF, GDS, netlist, SPEF, database, LEF
       and three Liberty views)
   * - reset runs on the final netlists
     - 7 of 7 pass; the 10 must-fail runs fail

Each check's must-fail cases failed as they must (29 of them in the run, besides
the 10 netlist reset runs).

Release runs
------------

``make signoff-release`` on the closing run's layouts, in the same
checkout, ran from 11:46 to 12:39 UTC, 53 minutes, and exited 0:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks compared 17 and 18 figures with ``runs/signoff.csv`` as
the closing run recorded them, and passed.

Views and comparisons
---------------------

``make handoff SLICE_RUN=R6 TOP_RUN="closing run of release 1.3"`` wrote
both levels' views from a clean tree of e74a882 (manifest: ``commit
e74a88215edb..., tree clean``; top layout sha256 ``83c3d8dc9653...``).

``make top-views-compare`` passed at SS and FF: the top's Liberty views,
read with the sign-off derates, were optimistic by at most 1.23 ps (setup
of ``scan_in[20]`` at SS), 0.19 ps on hold and 0.31 ps on the earliest
clock to output, and gave the register arrivals exactly. Without the
derates the views read the clock to output up to 84.8 ps early. The
must-fail view, with its hold checks 20 ps low, failed at +20.19 ps.

``make slice-abstract-compare`` passed: every class within 1.7 ps of flat
timing, at most 0.73 ps at a pin, and the latest clock arrival 452.83
against 452.34 ps flat at SS, 280.66 against 280.29 ps at FF. The
must-fail view failed at +19.64 ps.

CI
--

``.ci/run`` on a clean clone of 25b1a5c, the records commit after
e74a882, with ``CI=true`` and an empty HOME, passed in 1,081 s, under the
20 minutes that CI may take. The commits after e74a882 change only
records, documents, ``tools/log_excerpts.rst`` and ``signoff/pending``.

Not run
-------

Netlist simulation with delays; the reset runs from a random start on
netlists.

Weakness: the global-route margin holds on the flow's placement draw. The
same sources on draws 3, 5 and 11 leave 2, 3 and 2 edges over the adjusted
capacity, each over by one track (record "Margins of the top's base
layers", section "Closing the global-route margin"); a rebuild that changes
the placement is judged again by the margin check.
