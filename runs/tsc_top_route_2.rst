Global route, hold margin and the scan swap of the rebuilt top
==============================================================

These notes go with the rebuilt top of run R9. The records "Power grid of
the top: static drop and V6 spacing" and "Signal slew of the top's port
wires over the slices" give its grid and its port wires.

Global route
------------

Every top run ends global routing with gcell edges over the adjusted
capacity (the platform's 25% reserve) in the north half of the spine. On
R9 the router's first pass reported 113 edges over by 115 tracks, with
usage of 22.8% on M2, 37.1% on M4, 38.6% on M6 and 13.0% on M7 and 36, 29,
47 and 3 congested edges on them, and the last incremental pass of the
repair at global route 80 edges by 80 tracks (the router's lines are in
the tools' log excerpts, section "Global route, hold margin and the scan
swap of the rebuilt top").

The congestion report names the nets that cross each such edge. Most edges
lie along the spine's north edge at x 140 to 200 um and 320 to 370 um,
which are the pin groups of slices 6 and 5 (the second slice from each end
of the north row). Of the nets through the edges at slice 6, 129 are its
``spill_data`` outputs and 74 its ``refill_data`` inputs, with the reorder
queue's entry registers that drive the refill data. There, the 256 spill
data wires of the slice leave its pins within about 30 um and turn east
along the spine's north band toward the L1 arbiter's merge chain at the
centre, beside the spill data of the outer slice (slice 7), which passes
along the same band, and the refill data fans out to the slice from the
reorder queue above it. The same holds at slice 5 in the east half. The
reorder queue sits in the north half of the spine because it feeds the L1
answers (north edge) to every slice, so it shares that band.

In the congestion report of the repair, 61 edges are over the adjusted
capacity by one track and 12 by two, and every one has free tracks of the
layer's full capacity. Detailed routing
closed with no violation after the flow's completion round (``route: 0
violations left``). The edges are left as they are: moving the merge chain
toward the slices' pins would lengthen the chain's own paths, and the
first pass's overflow moved between 43 and 199 edges from layout to layout
with no change near these pins.

Hold margin
-----------

The routed repair pads hold to 10 ps at the fast corner on the extracted
wires, where it padded to 5 ps before. In R3 the flow read +3.0 ps and
sign-off +0.4 ps. Since the flow now extracts as sign-off does, the two
agree closely: on R9 the routed repair ended at +8.8 ps in the flow's
two-corner session and sign-off read +10.0 ps at FF in its one-corner run.

Scan swap
---------

The top's floorplan hook lifted the slices' ``rst_n`` pins off the reset
net while the scan flops were swapped in, because an earlier swap script
took every sequential load of a reset port for a synchronizer flop. The
swap script's flop test leaves hardened blocks out, so the hook now runs
the swap directly. The layouts of R5 to R9 were built without the lift,
and the closing run of ``make signoff`` judges the crossings and the
project's scan shift through every chain on it.
