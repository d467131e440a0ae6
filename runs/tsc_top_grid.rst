Power grid of the top: static drop and V6 spacing
=================================================

The first whole sign-off run of the top (the record "First whole sign-off
run of the top") failed
on the static drop and on V6 spacing:

.. code-block:: text

   fail drop/VDD: 3.6344 % (at most 2), 25.4 mV at g_slice[3].u_slice (452.601, 45.987)
   fail drop/VSS: 3.411 % (at most 2), 23.9 mV at g_slice[3].u_slice (452.601, 45.603)
   fail rule/V6.S.1-2-3: 309 of 'Min. spacing between V6 : 45nm' at (308.34, 7.87) in tsc_top, ... and 306 more

V6 spacing
----------

The markers did not lie in the grid's M3 to M8 stacks, whose generated via
arrays already stood at a cut pitch of 0.078 um (46 nm apart). They lay in
the joins from the M9 straps down to the slices' M6 pin straps, which used
the fixed vias ``VIA67`` and ``VIA78`` in columns of four. The grid
generator spaced those cuts at the LEF's default of 34 nm
(``VIA67_4_1_66_66``: cuts at 66 nm pitch), and the 1,410 such columns over
the eight slices account for the markers in the sampled windows. The joins
are now generated vias at a cut pitch of 0.078 um in both directions, and
the wide-cut via rules, whose bar cuts stand 34 nm apart, are left out
(``-dont_use_vias {.*wide.*}``). Every via definition with V6 cuts in the
new layout has a cut spacing of 46 nm.

Static drop
-----------

The drop was solved on the routed top of R3 with its grid rebuilt, the way
sign-off solves it: the same cell powers, the kit's sheet and cut
resistances (V6 and V7 8.2 ohms a cut, V8 6.3, M6 0.38 ohms a square), and
the M9 pin shapes as sources. The baseline reproduced sign-off's 3.63% at
the same point.

The solver takes a hardened slice's current at the middle of each of its
M6 pin straps, so that current runs along the strap (0.288 um wide, 1.32
ohms a micron) to the nearest joins on either side. With an M9 strap of
each net every 21.6 um and a single column of cuts at each crossing, slice
3's pin centres lay 12 um and 9.5 um from their joins, which with the
stack of the join gave about 26 mV for the 2.6 mA of each strap. A second
drop of the same size lay in the spine's middle, where the cells' current
ran up to 12.7 um along 0.234 um M3 straps to the M8 pairs, 25.3 um apart,
and a third in the south channel's middle, where the rails of the port
buffers reached an M3 strap only every 10.8 um.

.. list-table::
   :header-rows: 1

   * - Grid (VDD, solved on R3's routed cells)
     - worst drop
     - slices
     - spine
     - south channel
   * - R3: M9 every 21.6 um, one column of fixed vias
     - 3.63%
     - 3.63%
     - 3.48%
     - 2.23%
   * - four columns of cuts at each join
     - 3.48%
     - 3.48%
     - not read
     - not read
   * - M9 every 10.8 um, four columns
     - 3.41%
     - 1.44%
     - 3.41%
     - 2.09%
   * - and M8 every 12.7 um, two cuts tall
     - 2.09%
     - 1.37%
     - 1.47%
     - 2.09%
   * - and M3 to M8 stacks three cuts tall
     - 2.01%
     - 1.37%
     - 1.36%
     - 2.01%
   * - and M3 every 5.4 um
     - 1.37%
     - 1.37%
     - 0.68%
     - 0.65%
   * - the same with V6 at 46 nm (generated cuts, no wide rules)
     - 1.53% (VSS 1.60%)
     - 1.53%
     - 0.68%
     - 0.65%
   * - three columns at each join (the flow)
     - 1.60%
     - 1.60%
     - 0.68%
     - 0.65%

Fewer columns at each join close fewer M7 tracks over the slices, where M7
is the top's only routing layer. Four columns (five tracks closed) left 126
M7 edges over the adjusted capacity at global route where the port wires
cross the slices; three columns (four tracks) left 5 and two columns (three
tracks) 49, with the drop at 1.60% and 1.75%. M8 straps over the slices
would add no path: M8 runs parallel to the slices' M6 pins, whose VDD and
VSS straps stand 0.096 um apart, so M8 could reach them only through M7
stubs, which would close more M7 tracks than the denser M9 does.

The M3 straps every 5.4 um take 13% of the spine's M3 tracks, against 7%
before; the M3 to M8 stacks at every twelfth micron close three to four M4
and M6 tracks each along the M8 straps.

Sign-off
--------

On the closing run (the record "Closing run of make signoff", commit
87f0c47), sign-off's own
solution with each slice at its run's 29.48 mW:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 835 s
           note: static, with ideal supplies: VDD over its 52 pin shapes on M9; VSS over its 58 pin shapes on M9
   PASS  drc          3 of 3 items passed, 2966 s
           note: the deck ran on 271 of the die's 1352 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - first whole run (R3)
     - closing run
   * - drop, VDD (worst point)
     - 3.63% (slice 3)
     - 1.71% (slice 0's pin straps)
   * - drop, VSS
     - 3.41%
     - 1.80% (slice 1's pin straps)
   * - drop of the top and the slice added, worst rail
     - 4.08%
     - 2.24%
   * - V6.S.1-2-3 markers in the sampled windows
     - 309
     - 0, and 0 again on a second draw of 271 windows

The worst points are again at the middle of a slice's M6 pin straps, where
the solver takes the slice's current. The solved figures above the table
were 1.60% for the same grid with R3's cell powers; the closing run counts
each slice at 29.48 mW instead of 27.61 mW.

The second draw of windows ran on the same layout with ``signoff run
signoff/tsc_top.toml --only drc --seed 2 --out
build/signoff-drc-seed2/tsc_top``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2908 s
           note: the deck ran on 271 of the die's 1352 windows; --seed draws others
           note: 92271 markers lie in 19 rules that stock blocks break too, and are not judged

The two draws together cover at most 542 of the 1,352 windows, so the rest
of the die was not checked by the deck.
