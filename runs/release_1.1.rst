Release 1.1
===========

Release 1.1 is commit c883acb, the commit of the closing run of ``make
signoff``. On a clean checkout of that commit, with ``build/`` linked to
an empty folder, these ran in turn on the same build, each at 8 threads:

1. ``make -k signoff SIGNOFF_FLAGS=--record``, which rewrote
   ``runs/signoff.csv``;
2. ``make handoff SLICE_RUN=... TOP_RUN=...``, with the recorded
   ``runs/signoff.csv`` set aside and the checked-out one restored, so
   that the views were written from a clean tree of the release commit;
   the recorded file was then put back;
3. ``make signoff-release``, whose record checks compare with the
   recorded ``runs/signoff.csv``;
4. ``make slice-abstract-compare``.

Later commits change only records and documents. Both levels are signed
off: the whole run gives SIGNOFF PASS at both, every project check
passes, and ``signoff/pending`` is empty.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - whole run (``make signoff``)
     - ``--release``
   * - tsc_slice
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (the record check included)
   * - tsc_top
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (the record check included)

The closing run took 60 minutes and exited 0 (``signoff: slice 0, top 0,
own checks 0``). The release runs took 6 and 45 minutes, and their record
checks compared the figures with ``runs/signoff.csv`` as the closing run
wrote it, 17 at the slice and 18 at the top, and passed:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: slice 0, top 0, own checks 0 (0 is a pass)
   SIGNOFF PASS tsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Stage of the closing run
     - Minutes
   * - slice flow, synthesis to GDS, and its views
     - 1.3
   * - slice sign-off
     - 6.4
   * - top flow, synthesis to GDS
     - 5.8
   * - top sign-off
     - 44.9
   * - project checks and their must-fail tests
     - 1.7

Every project check passed after its must-fail test: clock slew at every
tree pin, flat timing through the hierarchy, area, SLVT and hold buffers,
the channels, the clock trunks on their layers, the supply layers, the
scan shift through all 90 chains of the top, the four-state reset run,
and the crossing check of the top's wires over the slices.

Targets against the measured figures
------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - tsc_slice
     - tsc_top
   * - setup at SS, hold at FF (func, sign-off)
     - 0 ps or better
     - +15.0 ps, +4.8 ps
     - +87.5 ps, +6.8 ps
   * - setup at SS, hold at FF (func, flat through the hierarchy)
     - 0 ps or better
     - +14.9 ps, +4.8 ps
     - +36.2 ps, +4.8 ps
   * - signal slew
     - at most 70 ps
     - met
     - met, worst 58.8 ps at SS
   * - clock slew at every tree pin, SS
     - at most 40 ps
     - 34.2 ps
     - 39.4 ps
   * - insertion and skew through the hierarchy, SS
     - at most 595 ps and 100 ps
     - 180.3 ps, 12.4 ps
     - ``clk`` 463.9 ps and 65.6 ps, ``bus_clk`` 283.0 ps and 11.3 ps
   * - static IR drop per rail
     - 1% slice, 2% top, 3% both
     - 0.45% and 0.44%
     - 1.71% (VDD) and 1.80% (VSS); 2.25% with the slice's
   * - SLVT, hold buffers
     - 25%, 8%
     - 10.31%, 2.62%
     - 5.87%, 3.16%
   * - slice utilization, top channels
     - 52 to 54%, at most 12 um
     - 53.67%
     - 8.05 um
   * - throughput, pop latency
     - 3.0 ops a cycle, 10 cycles
     - 0.838 ops a cycle for one slice
     - 3.772 ops a cycle, 9 cycles
   * - coverage of lines and branches
     - at least 90%
     - 100%, 100%
     - 100%, 99.4%
   * - mutants, each level's own bench
     - 85% of 30, 70% of 20
     - 86.7%, 95%
     - 90%, 90%
   * - outline
     - 9,711 um2, 134,650 um2
     - 9,710.7 um2
     - 134,649.4 um2
   * - DRC, LVS, router violations
     - clean
     - clean (36 of 117 windows)
     - clean (271 of 1,352 windows)

The top's layout is R14 (the records "Signal slew of the top's port wires
over the slices" and "Top runs"), rebuilt
byte for byte: its final DEF has the same sha256 as R14's. The slice's is
R6, unchanged since release 1.0. Power and IR drop rest on the SRAMs'
typical-only views and are estimates.

Compared with release 1.0, the top's ``clk`` skew rose from 35.5 to 65.6
ps and its insertion from 430.4 to 463.9 ps. The balance now targets the
slices' latest register arrival, about 8 ps after their mean, and the
routed repair splits two tree nets and puts repeaters on three. How much
of the rise each change gives was not measured. Both stay under their
limits.

Clock trunks
------------

Every clock trunk segment above the last-level buffers lies on M5 and M6
in the slice and on M6 and M7 at the top. The slice has 1,421.5 um of
trunk wire on M5 and M6 and 16.5 um of pin access pieces below them; the
top has 9,907.5 um on M6 and M7 and 103.2 um of pin access pieces.

Slice abstract against flat timing
----------------------------------

Every class of boundary path agrees within 1.6 ps at SS and FF, and the
latest register clock arrival within 0.5 ps (420.73 ps in the abstract
against 420.23 ps flat at SS, 263.13 against 262.76 ps at FF), against
the margin of 10 ps (the record "Slice timing abstract against flat
timing", section "Release 1.1").

Views
-----

``make handoff`` wrote ``build/handoff/tsc_slice`` and
``build/handoff/tsc_top`` with the same files as in release 1.0, and the
manifests now record ``commit c883acb..., tree clean`` with the runs
named (R6 and R14, the closing run of release 1.1). The slice's views
carry the derated clock tree paths. The GDS checksums are ``e67d8345...``
for the slice and ``3d7ad721...`` for the top.

What release 1.0 left untested
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bus reset at its minimum length with its edges slipped at the
       synchronizer
     - ``test=reset_bus_edges``, 16 resets of 4 cycles, each edge 5 ps
       before or after a ``bus_clk`` edge: passes in both simulators
   * - core and bus resets together, ending one cycle apart each way, from
       a random start, at every alignment of the clocks
     - ``test=reset_pair_core`` and ``test=reset_pair_bus``, 1,250 releases
       each over all 1,250 alignments, and both from random register
       values (seeds 1 to 3): pass
   * - slices and top leaving reset one cycle apart, simulated
     - ``test=reset_skew``, 18 rounds with each slice and the top late and
       early: passes
   * - ``make model`` whole
     - 318 s, every model gives its expected result (the record "Run of the
       protocol and pipeline models")
   * - the slice's flat-timing check against sign-off
     - the check read its constraints before the parasitics, so its port
       budgets counted from another register; fixed, it reads +14.9 ps
       against sign-off's +15.0 ps, and sign-off's figure is right
       (the record "Flat timing of the slice against sign-off")
   * - the manifests' clean tree
     - the views were written from a clean tree of the release commit
       (step 2 above)

Still open
----------

Nothing stands in ``signoff/pending``. Not run: the reset runs on
netlists and at six or seven slices, synchronizers entering reset one
cycle apart, and the top's Liberty views against flat timing.
