Slice timing abstract against flat timing
=========================================

The top reads each slice through the slice's Liberty view. ``make
slice-abstract-compare`` times the slice boundary twice at the slow and
the fast corner, one corner a session: once as the abstract (the top's
netlist, the slice's Liberty, the top's SPEF) and once flat (the top's and
the slice's netlists, with ``read_spef -path`` for each of the eight
copies). In both it takes, for every boundary pin, the worst path from a
top register into the slice's input registers (class in) or from the
slice's output registers into a top register (class out), and it reads the
clock arrival at the slices' registers. The report is
``build/reports/tsc_slice_abstract.txt``.

It ran on the views of ``make handoff`` (``make handoff SLICE_RUN=R6
TOP_RUN=R3``), from the slice of run R6 (layout of commit 61fa9bb) and the
top of run R3 (layout of commit 62c2a4b). Neither layout is final. The
slice's views there are the same files as those of its views step in
``build/tsc_slice/views``.

Results
-------

A difference is the abstract's figure less the flat one, so a positive
slack difference means that the abstract is optimistic. No worst path of
either class starts or ends at an SRAM macro, so none of these figures
rests on the macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - Class (ps)
     - SS abstract
     - SS flat
     - SS difference
     - FF abstract
     - FF flat
     - FF difference
   * - in, setup
     - 164.71
     - 164.41
     - +0.30
     - 578.94
     - 578.73
     - +0.21
   * - in, hold
     - 89.82
     - 90.25
     - -0.43
     - 42.60
     - 42.90
     - -0.30
   * - out, setup
     - 163.93
     - 165.41
     - -1.48
     - 570.57
     - 571.93
     - -1.36
   * - out, hold
     - 35.34
     - 35.11
     - +0.23
     - 11.86
     - 11.79
     - +0.07
   * - latest register clock arrival
     - 409.58
     - 424.12
     - -14.54
     - 254.69
     - 263.02
     - -8.33
   * - earliest register clock arrival
     - 336.41
     - 329.52
     - +6.89
     - 208.58
     - 204.49
     - +4.09

At single pins the abstract is at most 0.73 ps optimistic (hold out of
``g_slice[5].u_slice/spill_group[4]`` at SS). The boundary paths therefore
agree within the top's hold margin, which is 5 ps at commit 8cf6f48 and is
being raised to 10 ps. The clock arrival does not: the abstract puts the
slices' latest register 14.5 ps early at SS and 8.3 ps at FF, and the
earliest 6.9 and 4.1 ps late, so it reads the slice's insertion delay short
and its spread narrow.

.. code-block:: text

   compare: FAIL slow clock arrival: latest 409.58 ps in the abstract, 424.12 ps flat; earliest 336.41 ps, 329.52 ps flat, optimistic beyond 5 ps
   compare: FAIL fast clock arrival: latest 254.69 ps in the abstract, 263.02 ps flat; earliest 208.58 ps, 204.49 ps flat, optimistic beyond 5 ps

The margin follows the top's ``TOP_ECO_HOLD_MARGIN``. At 10 ps the FF
figure passes and the SS one still fails.

A second run, after the slice's final SPEF had been written again by a
change to the flow under way (the open tool's extraction with the
platform's cut resistances), gave the same picture. The paths stayed within
1.6 ps of flat timing and 0.57 ps of optimism at a pin, and the latest
register arrival read 14.4 ps early at SS (408.67 against 423.07 ps) and
8.2 ps at FF.

Cause
-----

The abstract's register arrival is the arrival at the slice's clock pin
plus the view's ``min_clock_tree_path`` or ``max_clock_tree_path`` at the
pin's slew. The model writer gives these two tables without the derates.
On the slice alone at SS, with the views' constraints, the registers'
earliest and latest arrivals are 127.74 and 150.88 ps with the derates
removed, which are exactly the tables' values at zero slew, and 121.35 and
165.51 ps with them. The other arcs are consistent: the clock-to-output arcs
are the same whether the view's constraints carry the derates or not, so
the top derates them once, and the setup and hold checks carry the
derates of the slice's own session. This is why the boundary paths match
flat timing. The note in the record "Placement on the slice's views", that the
boundary arcs count the derates twice, does not hold for these views.

The top's clock balance (``flow/tsc_top/clock_balance.tcl``) reads
``max_clock_tree_path`` as the slices' register arrival. Averaged over the
eight copies at SS, pin arrival plus that table gives 405.4 ps, against a
flat mean of 411.5 ps and a flat latest of 420.0 ps. The view's table is
thus neither the latest arrival nor the mean, and the parent of the block
reads a short insertion from it.

Proposed fix
------------

``flow/common/clock_tree_paths.tcl`` measures, in the view's own session
after the model is written, the earliest early and the latest late register
arrival at each input slew of the tables, with the session's derates, and
writes them into the view's tree path tables. Hardened blocks' clock pins
are left out, as the model writer leaves them. The exact change is one line
in ``flow/common/write_timing_views.tcl``, after ``write_timing_model``:

.. code-block:: tcl

   write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB_OUT)
   source [file join [file dirname [info script]] clock_tree_paths.tcl]

and ``$(COMMON)/clock_tree_paths.tcl`` added to the prerequisites of
``$(SLICE_VIEWS)/tsc_slice.lef`` and ``$(SLICE_EARLY_VIEWS)/tsc_slice.lef``
in ``flow/flow.mk``. The hand-off runs the views step itself, so it takes
the change with it.

Views written so into a scratch folder change in the four tree path tables
alone, and the comparison on them passes:

.. list-table::
   :header-rows: 1

   * - Clock arrival difference (ps)
     - SS latest
     - SS earliest
     - FF latest
     - FF earliest
   * - views as written now
     - -14.54
     - +6.89
     - -8.33
     - +4.09
   * - with the tree paths derated
     - +0.45
     - +0.33
     - +0.33
     - +0.23

The hand-off writes the top's views with its own script,
``flow/common/handoff_top_views.tcl``, which sources the fix already. Their
tables cover the top's own registers, not the slices', with the derates
(``clk`` 261.8 ps latest at FF, against 239.2 ps without). With the fix the balance would aim at the slices' latest register
(420.4 ps at SS) instead of a point 6 ps under their mean, so the top's
registers would come about 9 ps later than the slices' mean. The balance
step should then take the slices' mean from the slice's own timing instead
of the view; that change and a rebuild of the top are left to the top's
flow.

Checks
------

The comparison fails when the abstract is optimistic beyond the margin on
any class. Its must-fail test (``make slice-abstract-compare-test``) lowers
every hold check of the FF view by 20 ps, and it fails as it should:

.. code-block:: text

   compare: FAIL fast in hold: abstract 62.60 ps, flat 42.90 ps, difference +19.70 ps, largest at a pin +19.99 ps, optimistic beyond 5 ps

Not compared: the shift mode, the typical corner, and paths between a
slice's ports and the top's own ports, such as the scan chains and the
raw reset.

Closing run
-----------

On the layouts of the closing run (commit 87f0c47, the record "Closing run
of make signoff", ``make slice-abstract-compare`` in the same checkout,
margin 10 ps), the
boundary paths agree within 1.5 ps and the clock arrival still fails at
SS, because the views are written as before:

.. code-block:: text

   compare: ok   slow in setup: abstract 185.74 ps, flat 185.40 ps, difference +0.34 ps, largest at a pin +0.36 ps
   compare: ok   slow in hold: abstract 69.03 ps, flat 69.49 ps, difference -0.46 ps, largest at a pin -0.19 ps
   compare: ok   slow out setup: abstract 149.99 ps, flat 151.40 ps, difference -1.41 ps, largest at a pin -0.77 ps
   compare: ok   slow out hold: abstract 37.18 ps, flat 36.84 ps, difference +0.34 ps, largest at a pin +0.62 ps
   compare: FAIL slow clock arrival: latest 416.04 ps in the abstract, 430.44 ps flat; earliest 341.19 ps, 334.30 ps flat, optimistic beyond 10 ps
   compare: ok   fast in setup: abstract 590.01 ps, flat 589.79 ps, difference +0.22 ps, largest at a pin +0.27 ps
   compare: ok   fast in hold: abstract 29.60 ps, flat 29.94 ps, difference -0.34 ps, largest at a pin -0.06 ps
   compare: ok   fast out setup: abstract 558.78 ps, flat 559.90 ps, difference -1.12 ps, largest at a pin +0.17 ps
   compare: ok   fast out hold: abstract 12.52 ps, flat 12.27 ps, difference +0.25 ps, largest at a pin +0.38 ps
   compare: ok   fast clock arrival: latest 261.95 ps in the abstract, 270.11 ps flat; earliest 214.24 ps, 210.13 ps flat

The fix above was not applied before the closing run: with derated tree
paths in the flow's views, the top's balance would move its registers by
some 15 ps and the top would need a new layout and sign-off run. The miss
stands in ``signoff/pending``. None of the worst paths starts or ends at an
SRAM macro, so none of these figures rests on the macros' typical-only
views.

Release 1.1
-----------

The flow's slice views are now written with the derated clock tree paths
(``flow/common/clock_tree_paths.tcl``, sourced by the views step after the
model writer), one corner a session, and the top's clock balance targets
the slices' latest register arrival that they give. On the layouts of the
closing run of release 1.1 (commit c883acb, the record "Release 1.1",
``make slice-abstract-compare`` in the same checkout after ``make handoff``,
margin 10 ps) every class and the clock arrival agree:

.. code-block:: text

   compare: ok   slow in setup: abstract 108.93 ps, flat 108.60 ps, difference +0.33 ps, largest at a pin +0.35 ps
   compare: ok   slow in hold: abstract 70.78 ps, flat 71.26 ps, difference -0.48 ps, largest at a pin -0.21 ps
   compare: ok   slow out setup: abstract 166.86 ps, flat 168.40 ps, difference -1.54 ps, largest at a pin -0.96 ps
   compare: ok   slow out hold: abstract 19.07 ps, flat 18.84 ps, difference +0.23 ps, largest at a pin +0.70 ps
   compare: ok   slow clock arrival: latest 420.73 ps in the abstract, 420.23 ps flat; earliest 326.53 ps, 326.18 ps flat
   compare: ok   fast in setup: abstract 556.03 ps, flat 555.80 ps, difference +0.23 ps, largest at a pin +0.26 ps
   compare: ok   fast in hold: abstract 22.23 ps, flat 22.45 ps, difference -0.22 ps, largest at a pin -0.07 ps
   compare: ok   fast out setup: abstract 570.40 ps, flat 571.83 ps, difference -1.43 ps, largest at a pin -0.31 ps
   compare: ok   fast out hold: abstract 12.12 ps, flat 12.04 ps, difference +0.08 ps, largest at a pin +0.37 ps
   compare: ok   fast clock arrival: latest 263.13 ps in the abstract, 262.76 ps flat; earliest 204.11 ps, 203.86 ps flat

The latest arrival differs by 0.50 ps at SS and 0.37 ps at FF, against
14.4 and 8.2 ps before. The row left ``signoff/pending``.
