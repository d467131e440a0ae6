Metal-only fixes
================

A fix of a released top in metal and vias alone starts from that release's
final database, rebuilt by make from the release's commit and checked
against its digests, and changes no cell, pin or clock wire. The procedure
was last run for release 1.4's slice-enable guard, which ``enable_guard/``
holds as it ran. Its make rules (``sources.mk``, ``eco.mk``) belong to that
release and run from its commit, 1fa32d7, where the rest of the project
matched them. The run record "Slice-enable guard as a metal-only fix" gives
the trials and the measured figures.

.. list-table::
   :header-rows: 1

   * - Step
     - Files
   * - the RTL and testbench changes, as patches applied to a copy of the
       sources
     - ``rtl.patch``, ``tb.patch``
   * - the netlist patch on spare cells, one pin move a line
     - ``patch.txt``, ``patch.tcl``
   * - the route of the patch's nets in a scratch session from the start's
       DEF, every other net held as special wire, and the splice of their
       wiring into the start's DEF
     - ``scratch_route.tcl``, ``splice.py``
   * - the final database from the start's and the spliced wires
     - ``final.tcl``
   * - the slews of the patch's legs against limits from the slow Liberty
     - ``report_legs.tcl``, ``leg_limits.py``

The checks of a fix stay in the flow: ``make eco-checks`` compares every
clock net's wiring with the start's, checks the spares with the list of
those that the patch uses and the clock slew with the margin that it used,
and ``make top-compare-masks`` lists the masks that changed. Each has a
``-test`` target with its bad cases. A release's digests, the start of its
next fix, are in ``signoff/release_VERSION.sha256``; ``make release-check``
compares a rebuild with them.
