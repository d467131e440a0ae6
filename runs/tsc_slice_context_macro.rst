Context macro and threshold flavours
====================================

With the context macro in the middle of the slice, under the request pins,
the global route estimate overflowed on 27 cells of its grid (S2), 21 of them
on M6 and all over or beside the macro:

.. code-block:: text

   M6              150618         48561           32.24%             1 /  0 / 21
   violation type: Horizontal congestion
       comment: capacity:18 usage:19 congestion:1
       bbox = (54.7200, 34.7700) - (55.2900, 35.3400) on Layer -

The macro blocks M1 to M4 over its 28 um height, so every horizontal wire
across the middle of the slice at that height climbs to M6, which also
carries the power straps. The refill and spill buses cross the slice from
pins at the west and east ends to all four banks, which made that traffic
heavy. Halving the M6 straps cut the overflow to 20 but did not clear it.

S4 moves the context macro to the east edge, above the east bank, which
stands lower now, and turns it to R0 so that its pins still face the
middle. The request pins and the input registers moved to the east end of
the north edge, over the macro, and the two 256-bit buses to the west half,
over the banks. Nothing crosses the macro then, and the estimate shows no
overflow with the straps back at 5.4 um.

Setup repair may also swap cells to SLVT. On the same RTL this gave 24 ps
more slack (S4 against S5) for 9.5% of the cells, well under the 25% limit.
The margin is kept for the clock tree and routing.

The record *Outline of the slice* sizes the outline around this
arrangement.

Not checked here: the same as in *First placement of the slice*.
