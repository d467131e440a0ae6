Release 1.4
===========

Release 1.4 is commit 1fa32d7, the first fix of release 1.3's top in metal
and vias alone: a slice-enable write whose value bits 7:0 are all 0 is
refused. The fix and its trials are in the record "Slice-enable guard as a
metal-only fix". This record is of the closing run of ``make signoff`` on a
clean checkout of that commit, with build/ empty, of ``make
signoff-release`` on that run's layouts, and of ``make handoff`` and the
view comparisons from a clean tree of the same commit.

Closing run
-----------

``make -k signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran from 14:57 to
16:08 UTC, 71 minutes, and exited 0:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   digest: 9 of 9 equal to the release
   digest: ok tsc_top/final/tsc_top.def begins with the released prefix 21bf9e8fa06affe7
   digest: 3 of 3 equal to the release
   SIGNOFF PASS tsc_top_enable_guard: 31 passed; not applicable: antenna, rebuilt, record
   signoff: slice 0, release 1.3 top 0, fixed top 0, own checks 0 (0 is a pass)

The slice equals release 1.2's, and release 1.3's top as make rebuilt it
equals the recorded rebuild in its DEF, GDS and database; the GDS is tied
to the release through the DEF, whose sha256 prefix release 1.3's record
holds. The fixed top's final DEF (sha256 ``136e7d70e6c27d40...``) equals
the one of run G6 byte for byte. ``runs/signoff.csv`` holds the figures
that this run recorded for the fixed top.

Sign-off's frozen check on the fixed top against the rebuilt release 1.3
top:

.. code-block:: text

   base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
   layer/M6, M7, M8, M9, V5, V6, V7, V8: 0 changes
   goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 27 (at most 27)
   faults: enable_guard_rule_removed caught by bench:run/test=config: ERROR cycle 1993: lane 0 answer CONFIG ray 0 offset 0x00000005, expected CONFIG ray 0 offset 0x00000004 for config target 2 value 0x000000000

.. list-table::
   :header-rows: 1

   * - Sign-off figure (top)
     - Release 1.3
     - Release 1.4 (fixed top)
   * - setup at SS / hold at FF (ps)
     - +71.8 / +8.2
     - +71.9 / +8.0
   * - worst signal slew at SS (ps)
     - 58.7
     - 64.8, at ``spare_c17_aoi_0/A2``, the end of the leg from c05
   * - clock latency / skew / port skew (ps)
     - 404.4 / 42.7 / 15.4
     - 404.4 / 42.7 / 15.4
   * - IR drop VDD / VSS
     - 1.71% / 1.80%
     - 1.71% / 1.80%
   * - cell area (um2), power (mW)
     - 11,762.8, 263.2
     - 11,762.8, 263.2
   * - router violations, DRC
     - 0, clean
     - 0, clean
   * - coverage lines / branches, mutants all / control
     - 100% / 99.8%, 90% / 90%
     - 100% / 99.8%, 90% / 90%
   * - throughput, pop latency
     - 3.772 ops a cycle, 9 cycles
     - 3.772 ops a cycle, 9 cycles

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - start against release 1.3
     - DEF prefix and 3 of 3 digests, before the patch and again in the
       ECO's route stage
   * - clock wiring of the fixed top
     - each of 857 clock nets equals the start, 33,471 wire segments and
       34,874 vias
   * - clock slew, both modes, SS and FF, against 40 ps
     - 11,572 pins, worst 37.83 ps at ``clkbuf_leaf_233_clock_net_top/A``
       (SS) as in the start: 0.00 ps of the 2.00 ps margin used
   * - changed masks
     - M1, V1, M2, V2, M3, V3, M4, V4, M5; every other layer and every cell
       as in the start
   * - spares
     - 14 used as the patch table lists them, groups c05 (10 cells) and c17
       (4 cells); 26 groups whole; every other input tied and output open
   * - abstract and pin record
     - the fixed top's abstract equals release 1.3's; 1,824 pins, their
       order, the die and the core as recorded
   * - legs of the patch
     - 0 of 27 nets over 70 ps; worst 64.8 ps
   * - equivalence
     - the final netlist proved equal to the patched RTL (two clocks, scan
       held off)
   * - patched bench
     - 18 of 18 runs in Verilator and 18 of 18 in the simulator; its 10
       must-fail runs fail; ``test=enable_guard`` fails on release 1.3's
       RTL (``ERROR cycle 57``, a zero write answered as done)
   * - flat timing, area, clock trunks, supply layers, scan shift,
       four-state reset run, crossings on the fixed top
     - pass, with release 1.3's figures: ``clk`` 472.9 / 46.0 ps, setup
       +19.0 ps, hold +4.8 ps flat; SLVT 10.75%, hold buffers 3.23%; every
       trunk piece on M6 and M7; 90 chains shifted
   * - global-route margin of release 1.3's top
     - no gcell edge over the adjusted capacity in its final global route
   * - reset runs on the final netlists, patched bench
     - 7 of 7 pass; the 10 must-fail runs fail

Every check's must-fail cases failed as they must, those of the fix's
checks included: a clock wire moved by one track, a used spare left tied
and an unused one untied, a leaf clock net loaded fifty times, a shape on
M6 or on a base layer and a moved cell in the GDS, a changed digest and a
drifted DEF of the start, and an abstract with one pin moved.

Release runs
------------

``make signoff-release`` on the closing run's layouts, in the same
checkout, ran from 16:09 to 17:02 UTC, 53 minutes, and exited 0:

.. code-block:: text

   SIGNOFF PASS tsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsc_top_enable_guard: 32 passed; not applicable: antenna, rebuilt

The record checks compared 17 and 18 figures with ``runs/signoff.csv`` as
the closing run recorded them, and passed; the fixed top's frozen check
passed again, 14 of 14.

Views and comparisons
---------------------

``make handoff SLICE_RUN=R6 TOP_RUN="closing run of release 1.4"`` wrote
both levels' views from a clean tree of 1fa32d7 (manifest: ``commit
1fa32d7f9a54..., tree clean``; top layout sha256 ``46abe13fa98f...``). The
top's manifest lists the changed masks:

.. code-block:: text

   changed     M1 V1 M2 V2 M3 V3 M4 V4 M5
   may change  M1 M2 M3 M4 M5 V1 V2 V3 V4
   compared    build/enable_guard/final/tsc_top.gds against build/tsc_top/final/tsc_top.gds

The top's LEF in the hand-off (sha256 ``9c0a1325821a...``) is written from
the fixed top's database and equals release 1.3's, as the project's
abstract check found.

``make top-views-compare`` passed at SS and FF: the top's Liberty views,
read with the sign-off derates, were optimistic by at most 1.23 ps (setup
of ``scan_in[20]`` at SS), 0.19 ps on hold and 0.30 ps on the earliest
clock to output, and gave the register arrivals exactly. The must-fail
view, with its hold checks 20 ps low, failed at +20.19 ps.

``make slice-abstract-compare`` passed: every class within 1.63 ps of flat
timing, at most 0.73 ps at a pin, and the latest clock arrival 452.83
against 452.34 ps flat at SS, 280.66 against 280.29 ps at FF. The
must-fail view failed at +19.64 ps.

CI
--

``.ci/run`` on a clean clone of 8009fc7, the records commit after 1fa32d7,
with ``CI=true`` and an empty HOME, passed in 1,030 s, under its 20-minute
aim, with the fixed top's lock, design and bench checks as a third
sign-off job beside the two levels', and again on 252a3ad in 1,034 s. The commits after 1fa32d7 change
records and documents, and the must-fail cases of the spare check, whose
messages make had cut at their first comma: with the whole messages,
``make check-spares-test`` passed again on the release 1.3 top that the
closing run rebuilt (the same layout, 3 of 3 digests).

Not run
-------

Netlist simulation with delays; the reset runs from a random start on
netlists. The fixed top's equivalence leaves glitches to none and crossings
to sign-off's crossings check (control rule off).
