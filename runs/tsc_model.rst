Run of the protocol and pipeline models
=======================================

``make model`` ran whole once on commit 20737e1, with its build folder
outside the checkout (``make model MODEL_BUILD=DIR``). Rumur was the Debian
package 2025.02.02-1, and each verifier was compiled with GCC 12.4.0 at
``-O2 -mcx16``. Every verifier ran with 8 threads (``MODEL_THREADS`` in
``model/model.mk``) on the machine's 15 cores. The whole target took 318 s
and exited 0:

.. code-block:: text

   model: l1_protocol pass, 37502 states, 395296 rules fired in 4 s
   model: slice_collide pass, 6251600 states, 60249792 rules fired in 127 s
   model: slice_spill pass, 6129005 states, 75720825 rules fired in 142 s
   model: slice_plan_stall_1 fails as it must (write buffer overwritten before it drained), 1 s
   model: every model gives its expected result

Results
-------

The time is the verifier's own run, as the target prints it. Generating and
compiling took a further 3 to 8 s for each model. A failing run stops at
its first error, and with several threads the number of states that it
explores first varies from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Result
     - States
     - Time
   * - ``l1_protocol``
     - pass
     - No error found
     - 37,502
     - 4 s
   * - ``l1_original_scheme``
     - fails
     - acknowledgement matches no open write
     - 302
     - under 1 s
   * - ``l1_refill_before_ack``
     - fails
     - refill data is not the last written
     - 551
     - under 1 s
   * - ``l1_warm_reset_31``
     - fails
     - outstanding count matches the L1
     - 53
     - under 1 s
   * - ``l1_cold_reset_32``
     - fails
     - outstanding count matches the L1
     - 53
     - under 1 s
   * - ``l1_takes_withdrawn``
     - fails
     - outstanding count matches the L1
     - 18
     - under 1 s
   * - ``slice_collide``
     - pass
     - No error found
     - 6,251,600
     - 127 s
   * - ``slice_spill``
     - pass
     - No error found
     - 6,129,005
     - 142 s
   * - ``slice_plan_stall_1``
     - fails
     - write buffer overwritten before it drained
     - 381,104
     - 1 s

Every run gave its expected result, and none came near the 300-s limit of
the target. The passing runs explored the same number of states as the
runs in the Results section of "Protocol and pipeline models", and their
times are within a few seconds of those there (125 and 146 s for the two
slice runs).
