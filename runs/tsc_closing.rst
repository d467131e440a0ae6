Closing run of make signoff
===========================

``make -k signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran once on a
clean checkout of commit 87f0c47 with ``build/`` linked to an empty
folder. It rebuilt both levels from the RTL to GDS, ran each level's whole
sign-off, slice first, and every project check after its must-fail test.
It started at 09:22 and ended at 10:27 UTC (64 minutes) with exit 0.

.. code-block:: text

   SIGNOFF PASS tsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tsc_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: slice 0, top 0, own checks 0 (0 is a pass)

The top's only open item is the slew miss of ``signoff/pending``, exactly
as listed there:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst rebuffer41399/A 0.07571 ns (at most 0.07), landing_op1_data_46_46221/A 0.07441 ns (at most 0.07)
   fail slew/func/TT: 1 pins over; worst rebuffer41399/A 0.07173 ns (at most 0.07)

So the slice is signed off and the top is not. With ``--record`` both
levels' figures went into ``runs/signoff.csv``, so the record check was
not judged on this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tsc_slice
     - tsc_top
   * - setup slack, SS (func)
     - +15.0 ps
     - +48.2 ps
   * - hold slack, FF (func)
     - +4.8 ps
     - +10.0 ps
   * - static IR drop, VDD / VSS
     - 0.45% / 0.44%
     - 1.71% / 1.80%
   * - DRC markers in judged rules
     - 0 (36 of the die's 117 windows)
     - 0 (271 of the die's 1,352 windows)
   * - router violations
     - 0
     - 0
   * - utilization
     - 53.67%
     - 66.95% (slices included)
   * - cell area (logic cells)
     - 3,196.3 um2 (3,233.3 with taps)
     - 11,777.1 um2 (11,902.4 with taps)
   * - power, workload
     - 29.48 mW
     - 263.0 mW (each slice at 29.48 mW)
   * - bench
     - 0.838 ops a cycle (the slice's share of 3.0 is 0.375)
     - 3.772 ops a cycle, pop latency 9 cycles
   * - mutants caught (own bench)
     - 86.7% of 30, 95% of 20 in control
     - 90% of 30, 90% of 20 in control
   * - lines, branches covered
     - 100%, 100%
     - 100%, 99.4%
   * - wire length
     - 147,553 um
     - 1,212,485 um

The drop of both levels adds to 2.16% on VDD and 2.24% on VSS, within the
specification's 3% per rail. Power and drop rest on the SRAMs' typical-only
views and are estimates.

The project's own checks all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - tsc_slice
     - tsc_top
   * - clock slew, every tree pin, both modes, SS and FF
     - worst 34.2 ps (limit 40)
     - worst 38.1 ps (limit 40)
   * - flat timing, insertion and skew at SS (``clk``)
     - 180.3 ps, 12.4 ps
     - 430.4 ps, 35.5 ps (limits 595, 100); ``bus_clk`` 243.0 ps, 8.7 ps
   * - flat setup and hold, func
     - +9.3 ps SS, +3.4 ps FF
     - +30.2 ps SS, +4.8 ps FF
   * - SLVT share, hold buffers, channels
     - 10.31%, within the slice's utilization band
     - 9.16%, 2.44% of the cell area, widest channel 8.05 um
   * - clock trunks on their layers
     - every trunk piece on M5 and M6
     - every trunk piece on M6 and M7, 8,296 pin access pieces
   * - supply layers, scan shift through every chain, four-state reset run
     - passed
     - passed

The flat setup and hold figures were read before the check was made to
read its constraints after the parasitics (the record "Flat timing of the
slice against sign-off").
On this run's layouts the fixed check reads +14.9 ps at SS and +4.8 ps at
FF for the slice, and +33.6 ps at SS for the top.

Stage times
-----------

The times come from the build products' dates.

.. list-table::
   :header-rows: 1

   * - Stage
     - tsc_slice
     - tsc_top
   * - synthesis
     - 6 s
     - 9 s
   * - floorplan, grid, scan swap
     - 12 s
     - 10 s
   * - placement
     - 15 s
     - 19 s
   * - clock tree
     - 13 s
     - 20 s
   * - global route
     - 5 s
     - 9 s
   * - detailed route
     - 9 s
     - 78 s
   * - routed repair
     - 3 s
     - 94 s
   * - final views, extraction, GDS
     - 22 s, views 6 s
     - 71 s
   * - whole sign-off run
     - 6.5 minutes
     - 49.5 minutes (its groups run side by side: clocks ended 32 minutes
       after the start, drc 49.4)
   * - own checks
     - 2 minutes for both levels
     -

Not run here: ``make model``, which stays outside CI and sign-off.
