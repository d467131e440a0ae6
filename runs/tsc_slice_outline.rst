Outline of the slice
====================

The plan sizes the slice for 53% of the routed slice, held between 52 and
54%, and the floorplan check holds the placed slice to the same window. A
trial clock tree on run 10, with the constraints read again after it and
setup and hold repaired, showed how much the slice still grows:

The tree read 167.3 to 173.8 ps of latency, 6.5 ps of skew and at most
30.8 ps of slew at a register, and the repair inserted 1,214 hold buffers
(the tools' lines are in the tools' log excerpts, section "Outline of the
slice"); the floorplan check then read:

.. code-block:: text

   check: ok   utilization 53.73% (cells 3238.7 um2, macros 1678.7 um2, core 9152.9 um2)

The tree and hold repair add about 1.5% of the core, so the outline places
the slice low in the window, at 52.3%, and leaves the routed slice near 54%.
Run 8 at 52.5% reached 54.2% after the tree, which is why the outline grew
by one row and a few sites. Hold repair first used buffers in place of the
HB delay cells, which the thin-cell rule bars, and added 2.8% of cell area.
Freed for that repair alone, the delay cells took 1.7%.

Placement by wire length (run 8A) gave 1.4% less cell area and 3 ps more
slack than timing-driven placement (run 8), whose buffers the repair after
placement mostly replaced, so the flow places by wire length.

The outline is 120.69 x 80.46 um, 2,235 sites by 298 rows, with a core of
118.53 x 77.22 um. The plan's estimate of 109 x 72 um held the synthesized
cells, but the placed cells are 1.4 times as large: scan flops add 224 um2,
taps 37 um2, port buffers 54 um2, and buffers and sizing for the 70 ps slew
limit at the slow corner some 600 um2.

Not checked here: routing, and the utilization of the routed slice.
