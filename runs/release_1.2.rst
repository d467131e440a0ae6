Release 1.2
===========

Release 1.2 is commit 1fb03b6, the commit of the closing run of ``make
signoff``. It adds the read of the configuration registers to the top of
release 1.1 as a functional ECO on its routed database
(the record "Configuration read-back as an ECO on the routed top"). On a
clean checkout of that commit, with
``build/`` linked to an empty folder, these ran in turn on the same build,
each at 8 threads:

1. ``make -k signoff SIGNOFF_FLAGS=--record``, which rewrote
   ``runs/signoff.csv`` with the ECO top's first figures;
2. ``make handoff SLICE_RUN=R6 TOP_RUN=...``, with the recorded
   ``runs/signoff.csv`` set aside and the checked-out one restored, so that
   the views were written from a clean tree of the release commit; the
   recorded file was then put back;
3. ``make signoff-release``, whose record checks compare with the
   recorded ``runs/signoff.csv``;
4. ``make slice-abstract-compare``.

Later commits change only records and documents. Release 1.2 is signed
off: the whole run gives SIGNOFF PASS at the slice and at the ECO top,
every project check passes on the ECO layout, release 1.1's top rebuilds
byte for byte, and ``signoff/pending`` is empty.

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
   * - tsc_top_readback, the ECO top
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed (the record check included)

The closing run took 62 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   readback: release 1.1's top against its recorded final DEF
   final/tsc_top.def: OK
   SIGNOFF PASS tsc_top_readback: 30 passed; not applicable: antenna, rebuilt, faults, record
   readback-reset-netlist: 7 passed, 0 failed
   signoff: slice 0, release 1.1 top rebuilt 0, ECO top 0, own checks 0 (0 is a pass)

The release runs took 49.5 minutes together, and their record checks
compared the figures with ``runs/signoff.csv`` as the closing run wrote it,
17 at the slice and 18 at the ECO top, and passed:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsc_top_readback: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Stage of the closing run
     - Minutes
   * - slice flow, synthesis to GDS, and its views
     - 1.2
   * - slice sign-off
     - 5.4
   * - release 1.1's top, synthesis to GDS, and the check of its final DEF
     - 5.0
   * - patched synthesis, scan chains, the ECO and the ECO top's final views
     - 2.7
   * - ECO top sign-off
     - 40.9
   * - project checks, must-fail tests, the patched testbench in both
       simulators and the reset runs on the ECO netlists
     - 7.2

``make signoff`` no longer signs off release 1.1's top: that top was signed
off as release 1.1, and it is now checked by the sha256 of its final DEF
(``a0c784ff...``), the one that release 1.1's closing run wrote.

The ECO top
-----------

The figures of the ECO top and of release 1.1's top side by side are in
the record "Configuration read-back as an ECO on the routed top", section
"Sign-off of the ECO top". Every timing, slew, skew, IR and area figure
moved by under 0.5 ps or 0.2%. The frozen check found ports, pins, pin
order, outline, clock tree and placement unchanged, with 164 cells added,
48 removed (those listed), 0 moved and 504 nets routed again, within the
configuration's goals of 170, 48, 0 and 530. The ECO's own global route
left no gcell edge over capacity.

Project checks on the ECO layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew at every clock-tree pin, both modes, SS and FF
     - 11,036 pins, worst 39.35 ps at ``clkbuf_2_0_0__12372_/A`` (SS)
   * - flat timing through the hierarchy, both modes, three corners
     - ``clk`` insertion 464.1 ps and skew 65.7 ps, ``bus_clk`` 283.0 and
       11.4 ps at SS; setup +36.3 ps at SS, hold +4.8 ps at FF
   * - area
     - SLVT 5.86%, hold buffers 3.16%, widest channel 8.05 um
   * - clock trunks, supply layers
     - every trunk piece on M6 and M7; VDD and VSS on M8 and M9
   * - scan shift
     - all 90 chains of the ECO netlist: 88 on ``clk`` of 384 to 385
       flops, 2 on ``bus_clk`` of 288
   * - four-state reset run
     - RESET CHECK PASS
   * - wires over the slices against the crossing plan
     - passes; nearest neighbours 0.768 um south and 0.640 um north
   * - the patched testbench
     - 17 of 17 runs in each simulator; ops a cycle 3.772 and 3.732, pop
       latency 9
   * - reset runs on the final netlists of the slice and the ECO top, in
       the simulator
     - 7 of 7: ``reset_core``, ``reset_bus``, ``reset_both``,
       ``reset_bus_edges``, ``reset_pair_core``, ``reset_pair_bus`` and
       ``reset_skew`` (with probes on the netlists' register names)

The slice's checks passed as in release 1.1, on the same layout (R6).

Views
-----

``make handoff`` wrote ``build/handoff/tsc_slice`` and
``build/handoff/tsc_top`` from a clean tree of the release commit. The
top's views come from the ECO top (manifest: ``commit 1fb03b6..., tree
clean``, run E7, layout sha256 ``5ffe2bd0...``); the slice's are those of
release 1.1's slice, rebuilt from the same sources: its final DEF has
release 1.1's sha256 (``62b59265...``). The GDS checksums are
``f35d7f90...`` for the slice and ``c9798bfb...`` for the top.

Slice abstract against flat timing
----------------------------------

``make slice-abstract-compare`` on the ECO top passed: every class of
boundary path agrees within 1.6 ps at SS and FF, and the latest register
clock arrival within 0.5 ps (421.00 ps in the abstract against 420.50 ps
flat at SS, 263.26 against 262.89 ps at FF).

Still open
----------

Nothing stands in ``signoff/pending``. Not run: the reset runs from a
random start and with other seeds on the netlists, any netlist simulation
with delays, the top's Liberty views against flat timing, and a mutant
inside the read-back itself. The draw of sign-off's mutants is release
1.1's, so the same five survive (three in the slices, one in a response
lane's read pointer, one in a slice's idle flag), and none falls in the
read-back logic.
