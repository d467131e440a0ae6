Read-back seeds under Verilator
===============================

``test=readback`` of the top's testbench fails in Verilator for seeds 33,
44, 47 and 49 on a test-setup check, with no wrong answer. The runs below
are on the sources of commit 3be1cf1, whose ``tb/`` is release 1.4's
patched bench as locked for release 1.5. The bench was built as ``make
bench-build`` builds it, with ``BENCH_DIR`` set to a folder of its own
(``DIR`` below), and each seed was run as ``make bench-seeds`` runs it:

.. code-block:: text

   make -f tools/tools.mk -f tb/bench.mk BENCH_DIR=DIR DIR/verilator/Vtsc_tb
   DIR/verilator/Vtsc_tb +test=readback +seed=N +period_ns=1.111

The four failing runs end the same way, here seed 33:

.. code-block:: text

   readback: 39 reads in traffic, 39 of them with work in flight, 51 spills, 5 refills while pushing and 0 while popping
   ERROR cycle 11635: test setup: no spill or no refill among the reads
   summary: 12678 cycles, 6663 ops, 3271 answers, 186 L1 requests (99 writes, 87 reads, 1 old answers, at most 8 outstanding), 99 spills, 62 refills, 644 drops, 7 core resets
   bus: 11262 cycles checked
   1 errors
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Reads in traffic
     - Spills
     - Refills while pushing
     - Refills while popping
   * - 33
     - FAIL, cycle 11635
     - 39
     - 51
     - 5
     - 0
   * - 44
     - FAIL, cycle 11568
     - 50
     - 36
     - 3
     - 0
   * - 47
     - FAIL, cycle 11656
     - 48
     - 49
     - 4
     - 0
   * - 49
     - FAIL, cycle 11779
     - 49
     - 43
     - 7
     - 0
   * - 1 (the run list's seed)
     - BENCH PASS
     - 46
     - 41
     - 4
     - 8
   * - 2
     - BENCH PASS
     - 46
     - 36
     - 3
     - 1

Of seeds 1 to 50, these four fail and the other 46 pass. Seven of the 46
saw a single refill while popping.

Cause
-----

The last part of the test sends reads among generated traffic, first with
pushes that spill and then with pops only, and it fails unless the model
counts at least one refill in the pop-only part. That part lasts only as
long as 12 reads at gaps of 20 to 60 cycles (410 to 500 cycles in these
runs), and its pops go to rays drawn from the generator's pool of 64 (two
local rays on each lane in every slice). A pop refills only once its ray has
popped every resident line above its spilled groups. A copy of the bench
that printed the model's stacks at the start and the end of that part (not
committed, the locked bench unchanged) showed 25 to 32 rays holding spilled
groups in each failing seed. Each of them lost 0 to 12 entries over the part,
and none reached its spilled groups. In seed 1, 8 of 24 such rays did.

The stimulus therefore does not make the refill that the check asks for,
and whether one happens depends on the seed's draws. The design is not at
fault: no answer, read or L1 request differed from the reference model in
any of these runs. Reads beside refills are still covered in the failing
seeds, by 3 to 7 refills among the reads while pushing and by the part of
the test that reads right behind refilling pops, which checks its own
refills and passed.

The four-state simulator draws other values from the same seeds. There,
seed 33 fails too (0 refills while pushing and 0 while popping), and seeds
44, 47 and 49 pass.

Fix
---

The bench is locked for release 1.5, so the stimulus is mended in the next
release that opens it: the pop-only part goes on until the model counts a
refill, within a bound, or its pops go to the rays that hold spilled groups.
The sign-off list runs seed 1 and ``make bench-seeds`` seeds 2 to 5, which
all pass. The miss is listed in the specification, section "Read-back runs".

Not run: seeds above 50, the netlists, and six or seven slices.
