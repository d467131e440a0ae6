Spare groups of the top
=======================

The spare stage (``flow/tsc_top/spares.tcl``, ``make top-spares``) runs
between placement and the clock tree. It reads the placed top, puts 28
groups of 16 cells over the spine, legalizes them with every placed cell
held where legalization leaves it, and writes ``build/tsc_top/spares.odb``,
from which the clock tree starts. The specification's section "Spare
cells" gives the groups, and this record the runs that set them.

Placement
---------

The core groups stand in two rows, at a quarter and three quarters of the
spine's height (y 108.2 and 151.3 um), in 12 columns 43.2 um apart, the
count that keeps every point of the spine within 50 um once a group's own
spread of up to 5 um is allowed for. Two columns fall beside a bus stage
column and are moved clear of it. Two bus groups stand in each bus column
at the same heights, as members of that column's fence, so that the
legalizer keeps them inside it. The stage's query of the placed top found
no cell out of reach, so it added no group:

.. code-block:: text

   spares: spare_c00 at 22.1 108.2, 16 cells
   ...
   spares: spare_b03 at 389.2 151.3, 16 cells
   spares: 28 groups, 448 cells, every cell of the spine within 44.9 um of a whole group

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - P1
     - first stage: groups named by a count that stepped by two, bus groups
       placed at their column's centre
     - 28 groups, but named ``c00``, ``c02`` and so on; the spare check
       failed its regions: 64 cells of the bus groups stood up to 6 um
       west of their column, where the legalizer found free sites
   * - P2
     - groups numbered one by one; bus groups join their column's fence
     - every spare check item passes; worst reach 45.0 um
   * - closing run
     - as P2, on the top with the margin fixes
     - see the release record

The groups take 448 of the top's 81,000 cells (0.55%) and 53 um2 of cell
area. The plan's estimate of 22 groups assumed a reach measured to a
group's centre; measured to its farthest cell, 50 um needs 12 columns.

The check
---------

``make top-check-spares`` judges the routed top, and ``make
check-spares-test`` first shows it failing on bad layouts made from the
routed DEF: a group removed (777 spine cells out of reach), no spares at
all, one input untied (``spare_c03_nand_0/B``), a core flop on the bus
clock (``spare_c02_flop_0``), a bus group cell moved out of its column, and
a spare flop added to the scan chain list. On the layout of P2:

.. code-block:: text

   check: ok   groups: each of 28 groups holds the 16 cells of a group
   check: ok   ties: each of 812 spare inputs on its group's tie-low net
   check: ok   outputs: each of 420 spare outputs open, the tie-high's included
   check: ok   clock: each of 56 spare flops traced to its group's clock port, c groups to clk and b groups to bus_clk, through at most 14 cells
   check: ok   scan: no spare flop among the 9792 flops of 26 chains in scan_chains.txt
   check: ok   regions: every spare cell in the spine, b groups in the bus columns and c groups clear of them
   check: ok   reach: each of 79347 spine cells (2065 in the bus columns) has a whole group of its kind within 50 um, worst 45.0 um at _50351_ (216.54, 130.00) from c17

Sign-off on P2's layout (``--only`` structure, equiv, rtl, crossings and
placement) passed: the spare flops, with their data tied and outputs open,
are proved in equivalence and add no crossing. Not checked by the project:
that the gates and ties keep their dont_touch, which a DEF does not carry;
the spare check compares the cells' masters with the kind list instead, so
a resized or removed spare fails it.

The picture ``tsc_top_spares.png``, drawn from the top of release 1.3's
closing run (layout K5 of the record "Margins of the top's base layers"),
shows the groups on the
floorplan: core
groups in orange, bus groups in cyan inside the green bus columns, the
top's other cells in grey and the slices in blue. Each spare cell is drawn
1.5 um larger on every side, so that it can be seen at the scale of the die.

.. image:: tsc_top_spares.png
   :width: 800
   :alt: the spare groups of the top
