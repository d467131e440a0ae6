Release 1.0
===========

Release 1.0 is commit 87f0c47, the commit of the closing run of ``make
signoff`` (the record "Closing run of make signoff"). On a clean checkout
of that commit, with
``build/`` linked to an empty folder, ``make -k signoff
SIGNOFF_FLAGS=--record``, ``make handoff``, ``make signoff-release`` and
``make slice-abstract-compare`` ran in turn on the same build. Later
commits change only records and documents.

The slice is signed off. The top is not: one target stays open, the slew
of ten signal pins at the slow corner, and the slice's timing abstract
misses its comparison with flat timing on the clock arrival at its
registers.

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
     - SIGNOFF OPEN, 28 passed, open: electrical
     - SIGNOFF FAIL, 29 passed, failed: electrical (a release allows
       nothing open)

The release runs took 7 and 52 minutes. Their record checks compared the
figures with ``runs/signoff.csv`` as the closing run wrote it, and passed
at both levels. A second draw of the top's DRC windows (``--only drc
--seed 2``) passed on another 271 of the 1,352 windows.

Every project check passed in ``make signoff``: clock slew at every tree
pin, flat timing through the hierarchy, area, SLVT and hold buffers, the
channels, the clock trunks on their layers, the supply layers, the scan
shift through every chain and the four-state reset run, each after its
must-fail test.

Targets against the measured figures
------------------------------------

The README's table of targets holds the figures of the closing run, with
the run that made each. The main ones:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - tsc_slice
     - tsc_top
   * - setup at SS, hold at FF (func)
     - 0 ps or better
     - +15.0 ps, +4.8 ps
     - +48.2 ps, +10.0 ps
   * - signal slew
     - at most 70 ps
     - met
     - 75.7 ps, 10 pins at SS (open)
   * - clock slew, insertion, skew
     - 40 ps, 595 ps, 100 ps
     - 34.2 ps, 180.3 ps, 12.4 ps
     - 38.1 ps, 430.4 ps, 35.5 ps through the hierarchy
   * - static IR drop per rail
     - 1% slice, 2% top, 3% both
     - 0.45%
     - 1.80% (2.24% with the slice's)
   * - throughput, pop latency
     - 3.0 ops a cycle, 10 cycles
     - 0.838 ops a cycle for one slice
     - 3.772 ops a cycle, 9 cycles
   * - mutants, own bench
     - 85% of 30, 70% of 20
     - 86.7%, 95%
     - 90%, 90%
   * - outline
     - 9,711 um2, 134,650 um2
     - 9,710.7 um2
     - 134,649.4 um2

Clock trunks
------------

Every clock trunk segment above the last-level buffers lies on M5 and M6 in
the slice and on M6 and M7 at the top (the record "Clock trunks on their
named layers"). The
slice has 1,421.5 um of trunk wire on M5 and M6 and 16.5 um of pin access
pieces below them; the top has 8,264.1 um on M6 and M7 and 86.4 um of pin
access pieces.

Slice abstract against flat timing
----------------------------------

On the release's layouts the abstract's boundary paths agree with flat
timing within 1.5 ps at SS and FF, into and out of the slices, for setup
and hold. The latest register clock arrival reads 14.4 ps early at SS and
8.2 ps at FF, because the model writer writes the clock tree paths without
the derates (the record "Slice timing abstract against flat timing"). None
of the worst boundary paths
touches an SRAM macro.

Views
-----

``make handoff`` wrote into ``build/handoff/tsc_slice`` and
``build/handoff/tsc_top``, with a manifest at each level that gives each
file's step, the commit, the run and a sha256 checksum:

.. list-table::
   :header-rows: 1

   * - File
     - tsc_slice
     - tsc_top
   * - GDS that sign-off checked
     - ``tsc_slice.gds``
     - ``tsc_top.gds``, the slices merged in
   * - abstract with pins, obstructions and supply pins
     - ``tsc_slice.lef`` (M6 supply pins)
     - ``tsc_top.lef`` (M9 supply pins)
   * - Liberty at SS, TT and FF, one session a corner
     - ``tsc_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``tsc_top_slow.lib``, ``_typical.lib``, ``_fast.lib``, the slices
       as hard blocks
   * - netlist, without and with supply and physical cells
     - ``tsc_slice.v``, ``tsc_slice_physical.v``
     - ``tsc_top.v``, ``tsc_top_physical.v``
   * - parasitics (the kit has one rule set)
     - ``tsc_slice.spef``
     - ``tsc_top.spef``
   * - constraints by mode, port budgets
     - ``tsc_slice_func.sdc``, ``_shift.sdc``, ``tsc_slice_budgets.txt``
     - ``tsc_top_func.sdc``, ``_shift.sdc``, ``tsc_top_budgets.txt``
   * - manifest
     - ``tsc_slice_manifest.txt``
     - ``tsc_top_manifest.txt``

The manifests record the tree as not clean, because ``--record`` had
rewritten ``runs/signoff.csv`` in the checkout. The GDS checksums are
``3a9322b8...`` for the slice and ``4cd73bd1...`` for the top.

Still open
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - top signal slew (``tsc_top:electrical``)
     - 10 pins over 70 ps at SS, worst 75.7 ps; 1 pin at TT
     - wires over the south row of slices beside another long wire, where
       no row can take a repeater (the record "Signal slew of the top's port
       wires over the slices")
   * - slice abstract clock arrival (``slice-abstract-compare``)
     - latest register 14.4 ps early at SS
     - tree paths written without the derates; the fix, written, moves the
       top's balance and needs a new top layout

Power and IR drop rest on the SRAMs' typical-only views and are
estimates.
