Clock trunks on their named layers
==================================

The specification holds every clock trunk above the last-level buffers to
M5 and M6 in a slice and to M6 and M7 at the top. The project's trunk check
now writes a report of each level's trunks, piece by piece, into
``build/reports/tsc_slice_clock_trunks.txt`` and
``build/reports/tsc_top_clock_trunks.txt`` (``make slice-check-clock-trunks
top-check-clock-trunks``, also run by ``make signoff``). It read the slice
of run R6 (layout of commit 61fa9bb) and the top of run R3 (layout of
commit 62c2a4b), the final databases of 25 December 03:35 and 04:36 UTC.

How the report classes a piece
------------------------------

A trunk is a clock net that feeds buffers, inverters or the clock pin of a
hardened slice, and no register or memory clock pin. Every wire segment and
every via of such a net is listed with its layer and length. A segment on a
trunk layer is trunk, and so is a via whose two metal layers are both trunk
layers. A piece off the trunk layers is pin access when it lies wholly
within 2 um of a pin of its own net, and fails the check otherwise. Vias
were not judged before this change, so a via down to M4 now needs the same
pin access as a wire on M4.

Results
-------

.. code-block:: text

   tsc_slice, trunk layers M5 M6
   layer      trunk um    access um       off um
   M2              0.0          3.1          0.0
   M3              0.0          2.6          0.0
   M4              0.0         10.8          0.0
   M5            746.0          0.0          0.0
   M6            675.5          0.0          0.0
   53 trunk nets, 167 leaf nets, 2221 wire segments, 1457 vias
   Verdict: PASS, every trunk piece on M5 M6 but 2314 pin access pieces

   tsc_top, trunk layers M6 M7
   layer      trunk um    access um       off um
   M2              0.0         16.7          0.0
   M3              0.0         13.1          0.0
   M4              0.0         29.9          0.0
   M5              0.0         40.9          0.0
   M6           5394.8          0.0          0.0
   M7           3200.5          0.0          0.0
   162 trunk nets, 586 leaf nets, 8563 wire segments, 6189 vias
   Verdict: PASS, every trunk piece on M6 M7 but 10441 pin access pieces

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (R6)
     - Top (R3)
   * - trunk wire on the trunk layers
     - 1,421.5 um (98.9%)
     - 8,595.3 um (98.8%)
   * - pin access wire off them
     - 16.5 um
     - 100.6 um
   * - pin access pieces (wires, vias)
     - 2,314 (1,251, 1,063)
     - 10,441 (5,991, 4,450)
   * - farthest pin access piece from its pin
     - 0.29 um, a VIA45 at ``clkbuf_leaf_24_clk/A``
     - 1.63 um, an M5 wire at ``g_slice[0].u_slice/clk``
   * - pieces off the trunk layers beyond pin access
     - 0
     - 0

The largest share of the top's pin access wire, 40.9 um, lies on M5, where
each slice's clock leg reaches the slice's clock pin, which the slice puts
on M5 at its edge. The rest of both levels' pin access is the drop from the
trunk through the signal layers to a buffer's pin on M1.

The must-fail test (``make check-clock-trunks-test``) moves the slice's
clock root net one layer up, onto M6 and M7 with its vias, and the check
fails on it as before:

.. code-block:: text

   check:      off the trunk layers: clknet_0_clk M7 5.856 5.222
   checks: ok, the check failed on the bad input

Not checked here: the leaf nets below the last-level buffers, which route on
the signal layers, and whether the 2 um bound should be tighter at the top,
where the slice pins sit 1.63 um from the trunk. Both layouts will be
rebuilt, so the figures above hold for R6 and R3 only.

Closing run
-----------

On the layouts of the closing run (commit 87f0c47, the record "Closing run
of make signoff") the slice's report is unchanged, since its layout is the
same as R6's.
The top's, on run R9:

.. code-block:: text

   tsc_top, trunk layers M6 M7
   layer      trunk um    access um       off um
   M2              0.0         16.0          0.0
   M3              0.0         10.4          0.0
   M4              0.0         24.4          0.0
   M5              0.0         35.6          0.0
   M6           5514.8          0.0          0.0
   M7           2749.3          0.0          0.0
   184 trunk nets, 358 leaf nets, 6720 wire segments, 4901 vias
   Verdict: PASS, every trunk piece on M6 M7 but 8296 pin access pieces

Of the top's 8,350.5 um of trunk wire, 8,264.1 um (99.0%) lies on M6 and
M7, and the 86.4 um off them are pin access pieces within 2 um of a pin.
