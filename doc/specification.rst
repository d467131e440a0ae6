Hogback-TSC specification
=========================

Hogback-TSC is the ray-traversal stack cache of a GPU shader core. It holds
the traversal stacks of up to 512 ray queries as a base node offset per ray
plus variable-length signed deltas, packed into 64-bit lines, and it moves
the bottom of deep stacks to the L1 and back without help from the
traversal unit. It is built on ASAP7 and closed at the SS corner (0.63 V,
100 C) at 900 MHz, with a 5% end-of-life slowdown on every cell delay on top
of 5% on-chip variation.

What you see at the ports (formats, op outcomes, ordering, resets and the
L1 protocol) is given in the Hogback-TSC interface document. This page
gives the design behind it: levels, units, pipelines, floorplan, clocking,
power and test, with the main sizes and margins derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Content
   * - top
     - ``tsc_top``
     - 1
     - crossbars, configuration decoder, L1 arbiter, refill reorder queue,
       bus pipeline
   * - slice
     - ``tsc_slice``
     - ``NUM_SLICES`` = 8
     - 64 rays: context macro, four line banks, working register and codec,
       spill controller

The slice is hardened once and placed eight times. It takes no parameter,
so every copy is the same layout.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - core
     - ``clk``
     - 1.111 ns
     - 10 ns
     - 33 ps / 8 ps
   * - L2 return bus
     - ``bus_clk``
     - 1.25 ns, asynchronous to ``clk``
     - 10 ns
     - 38 ps / 8 ps

In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both
are 1. No signal crosses between ``clk`` and ``bus_clk``, so the only
asynchronous inputs are the two reset pins.

Each reset pin passes a two-flop synchronizer in its own domain, on both
edges, and every other register has a synchronous reset or none. The
handshake outputs are gated by the synchronizer output, which is a
register, so they switch only on a clock edge and their path to the port is
timed. A slice has its own synchronizer for ``rst_n``. The top and a slice
can therefore leave reset one cycle apart. This is safe because each side's
valid and ready are 0 while that side is in reset, so no transfer crosses
the boundary until both are out of it; ``test=reset_skew`` simulates it
(section "Reset runs").

Operations
----------

A stack op names a ray by a 9-bit ID. Ray ``id`` lives in slice
``id mod NUM_SLICES`` as local ray ``id div NUM_SLICES``. The ops are
resume, push1, push2, pop and suspend. Config ops write the delta-width
table, the spill base and the slice enables. Their formats and outcomes are
in the interface document.

Each stack entry is a 2-bit width code at its low end and a delta from the
base. The width table gives ``w0 < w1 < w2`` and ``w3`` is 29, so every
delta fits and small negative deltas fit a narrow code. A line holds 63 bits
of entries below a sentinel 1, so it holds at least two entries. A push and a
pop each change the top line by one funnel shift, and a push2 changes at
most two lines.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - request crossbar
     - ``tsc_op_xbar``
     - a skid register on each op lane; a request queue of four ops for each
       slice, which takes up to two ops a cycle in acceptance order; marks
       invalid ray IDs; holds the lanes behind a config op
   * - response crossbar
     - ``tsc_rsp_xbar``
     - a two-entry receive buffer for each slice, and for each response lane
       a round-robin arbiter over the slices and a skid register
   * - config decoder
     - ``tsc_cfg_decode``
     - drains the slices, checks the refusal rules, writes the registers and
       answers
   * - L1 arbiter
     - ``tsc_l1_arb``
     - merges the slices' spill writes and refill reads along the spine as a
       pipelined chain, allocates tags, adds the spill base, keeps the count
       of outstanding requests through a warm reset
   * - refill reorder queue
     - ``tsc_refill_rob``
     - eight 256-bit entries allocated in request order, filled in any
       order, delivered in order
   * - bus pipeline
     - ``tsc_bus_pipe``
     - two flop stages on ``bus_clk``

The request crossbar keeps acceptance order per slice, which is stricter
than the order per ray that the interface promises. Each lane's two slots
carry registered relation bits against every slot of the other lanes
("older than me" and "older and for the same slice, or a config"), set when
an op is accepted and moved with it. A lane's head goes to its slice's queue
when no older op of the same slice waits in another lane, no older config
waits anywhere, and the queue has room. The same-slice check compares the
lane registers in the dispatch cycle, so no op input reaches a dispatch. A
blocked head blocks its own lane.

The response lane arbiters grant from the heads of the receive buffers,
which are registers placed beside them near the response pins, and the
answer moves into the lane's output queue at the same edge. A slice's
``rsp_valid`` reaches only its own receive buffer.

The L1 arbiter sits at the centre of the spine and works on a copy of the
slices' requests registered beside it, one cycle old, so it skips a slice
that it granted in either of the last two cycles. The write slot or
reorder-queue entry is reserved with the grant, and the spill base is added
in the same cycle in two parts, the carry of the low part selecting the
high one. The granted request then moves through a register for its half
of the spine (slices 0, 1, 6 and 7 west, 2 to 5 east), which is zero when
idle, so the centre ORs the two halves into a two-entry merge buffer. A
two-entry skid register at the north pins drives the port. No stage spans
more than about a quarter of the die. ``l1_rsp_ready`` is 1 whenever the
top is out of reset, and answers are captured at the pins and decoded in
the next cycle.

The synchronizer output of ``rst_n`` drives the handshakes and the L1
arbiter's count, epoch and drain directly. Every other register of the top
is cleared by one of eleven registered copies of it, one for the lanes, one
for the answer path, one for the L1 side and one for each slice's path,
placed among their loads. They clear the top's registers one cycle after the
synchronizer output falls, which no port can see, since every handshake is
already 0 from the synchronizer's edge.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
   * - op lane (head and skid)
     - 2
   * - request queue of a slice (head and body)
     - 4, written up to twice a cycle
   * - receive buffer of a slice
     - 2
   * - response lane output
     - 3
   * - L1 merge buffer, L1 port skid
     - 2, 2
   * - refill reorder queue
     - 8 groups

The SRAM macros, the clock gate cell and the reset synchronizer stand behind
the wrappers ``tsc_bank_ram`` (``fakeram7_128x64``), ``tsc_ctx_ram``
(``fakeregfile_64x64``), ``tsc_clock_gate`` (``ICGx1``) and
``tsc_reset_sync``.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Storage
   * - input buffer
     - eight ops; an op stays in it until it leaves E, so that stalls 3
       and 4 can flush younger ops and issue them again
   * - context
     - one ``fakeregfile_64x64`` (one read and one write port): base,
       top-line index, bit offset and spill count of each ray
   * - ray state
     - 64 x 2 flops: idle, active, suspended
   * - line banks
     - four ``fakeram7_128x64`` (single port), each with a one-entry write
       buffer
   * - working register and codec
     - the top line and the line below it, with a funnel-shift decoder and
       re-encoder
   * - spill controller
     - a one-group spill buffer, the refill in progress, and the count of
       unacknowledged spill writes (at most two)
   * - response path
     - an output register and a queue of two answers

The context word holds the base offset (29 bits), the top-line index (10
bits), the bit offset of the top line (6 bits) and the number of groups in
the L1 (8 bits).

Line ``i`` of local ray ``r`` is held in bank ``(i + r) mod 4`` at entry
``2r + (i div 4) mod 2``. A ray thus has eight resident lines in two groups
of four, one line of each group in each bank, and fresh stacks of
neighbouring rays start in different banks.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - the op leaves the input buffer; the context read address is the
       local ray
   * - C
     - context data arrives (218 ps access), replaced on a ray match by
       stage W or by the last context write (W+1); the addresses of the top
       line and the line below are formed
   * - R
     - both lines are read from their banks, unless a bypass will replace
       them; a write-buffer hit or a ray match in W replaces lines and
       context; the line below gets its fill position; the push entry, its
       code and its size are formed from the offsets and the base
   * - E
     - decode or encode in the working register, which replaces the R data
       when the op ahead is on the same ray; bit offset update and overflow
       check; the pop result
   * - W
     - up to two edited lines go to their banks' write buffers; the
       context is written and kept one more cycle as W+1; a pop that
       stepped down reads the next lower line (the window read)

The answer is registered at the end of E, so the slice's ``rsp_valid``
rises at the fourth rising edge after the edge at which the op crossed the
slice boundary, when no stall intervenes.

The same-ray loop runs from E to E: the working register, the bit offset
and the overflow check close in one cycle, and nothing else is in that
loop. Bypasses take only registered values, so no E output reaches a macro
pin in the same cycle. A write to the line that a write buffer already holds
overwrites it, and a buffer drains on the next cycle in which its bank is not
read. When a pop steps into the line below, the next lower line is read on
the following cycle, ahead of the op in C, so a run of pops on one ray keeps
one op a cycle.

These are the stalls:

1. The op in C needs a bank that stage W must drain a write buffer into
   in that cycle, that the window read uses for another word, or that a
   spill read or refill write uses: one cycle. A window read of the same
   word is shared.
2. A spill or refill beat reads or writes all four banks: one cycle.
3. A push that opens a third group while the spill buffer is still full:
   the push and every younger op are flushed, and issued again from the
   input buffer once the spill buffer is free (about five cycles after the
   L1 arbiter takes the old group).
4. A pop whose next line is in the L1: the pop completes and answers, the
   younger ops are flushed, and the slice issues nothing until the refill
   of up to two groups has been written. A refill read waits until every
   spill write of its slice is acknowledged, every write buffer has
   drained and stage W is empty. The refill rewrites the ray's context.
5. A full answer path: every stage holds.

A sixth, rare stall freezes every stage for one cycle when a spilling push
must itself drain a write buffer into a bank that its spill read uses.
This is a departure from the list above, kept because it arises only at a
spill and costs one cycle.

L1 protocol
-----------

A request is a 256-bit write (spill) or a read (refill) of one group, with a
6-bit tag whose top bit is a reset epoch. The L1 answers every request once,
in any order. The block never reads a group whose write is not
acknowledged, so the L1 need not order requests to one address.

A warm core reset alone must not forget the requests in flight. Had it
cleared the count of outstanding requests, an old spill write still queued
in the L1 could land on a group written again after release, and after two
resets the one-bit epoch would be back at its old value and accept an old
read answer for a reused tag. The count and the epoch therefore survive a
warm reset. After release the L1 arbiter takes and drops the old answers and
sends nothing until the count is 0. Only a cold reset clears them, and you
must apply one at power-up and with any reset of the L1. The lengths of the
warm and the cold reset, and the gap between them that covers the
synchronizer's slip of one cycle at each edge, stand in the interface's
reset table. A core reset withdraws a request that still waits for
``l1_req_ready``, and the count takes a request only at a handshake, so an
L1 must never take a request that it saw while its ready was 0. Ops are
accepted during the drain, and only a push that must spill or a pop that
must refill waits for it.

Configuration
-------------

A config op takes effect only after every op accepted before it has
completed, and the interface's section "Ordering" gives when the op lanes
close and open again. The decoder knows that the ops have completed from
each slice's ``quiet`` flag, which is 0 from the cycle after an op
reaches the slice until its answer has left, and during a spill or refill.
Because the flag is registered and the op crosses a registered boundary, the
decoder waits until every request queue and boundary register is empty and
then reads ``quiet`` no earlier than two cycles after the last transfer. In
the RTL a slice counts as drained when its queue and boundary register are
empty, no op has crossed for three cycles, and a registered copy of its
``quiet`` is 1, and every slice must show this for four cycles in a row.
Only then are the ``all_idle`` flags current, and the refusal rules are
applied to them. Without this wait, a resume still inside a slice is
missed: the slice would be disabled with an active ray in it.

A config op with target 3 reads the registers back, one byte a read, as the
interface's sections on the configuration registers and the response format
give it. A read waits for the slices to drain as a write does, so it
returns the registers as the next op will see them. The decoder already
holds the op's target and value, so the read needs no new register, only a
byte select in the decoder and a term in each response lane's data select.
The write check (``allowed``) is 0 for target 3, and for target 2 it holds
the slice-enable guard (section "Slice-enable guard"). Every register's
write enable comes from it, so a read writes nothing.

Latency and throughput
----------------------

A pop without refill passes the op skid register, the slice request queue,
stages I, C, R, E and W, the receive buffer and arbiter of the response
crossbar, and the response skid register. These nine registers give the
pop latency of the interface's section "Latency and throughput".

With four lanes and eight slices, an op meets another op for the same slice
in about a third of the cycles, and the request queue takes two ops a cycle
to absorb that. A slice takes one op a cycle and sends one answer a cycle:
the receive buffer in the response crossbar covers the round trip of the
registered ``rsp_ready``, so a run of pops on one ray is not halved. The
target is 3.0 ops a cycle on the testbench's traversal workload.

The traversal workload is the top testbench's run ``test=workload``. Each
op lane offers an op in every cycle and uses its own quarter of the 512
rays, one picked at random for each op (lane ``l`` takes local rays ``l``,
``l + 4`` and so on up to ``l + 60`` of every slice). An idle ray is
resumed with a budget of 30 to 300 ops and a target depth of 1 to 16
entries, or 40 to 120 for 3% of the rays. An active ray is then pushed in
65% of its ops while its stack is below the target depth and in 35% once
it is not, and popped otherwise, with two pushes in five a ``push2`` and the width codes 0 to 3
drawn 50:25:15:10. It is suspended in 2% of its ops and resumed by the next
op that picks it, and once its budget is spent it is popped until its stack
is empty. Each response lane is ready in 92% of the cycles. The L1 model
is ready for a request in 90% of the cycles and answers each one after
a random wait of 6 to 30 cycles, in any order, with an answer offered in
90% of the cycles that have one due. After 500 cycles the testbench counts
the ops accepted over 20,000 cycles and prints the rate as ``FIGURE
ops_per_cycle``. The README's figure comes from sign-off's run of this
test with eight slices.

Timing
------

The SDC derates cell delays late by 1.1025 (5% on-chip variation times the
5% aging slowdown) and early by 0.95, nets by 1.05 and 0.95, and the SRAM
macros, which have a typical view only, by 1.155 and 0.90. Maximum
transition is 70 ps on signal nets and 40 ps on clock paths. Every
timing exception has a written reason and, inside one clock, a proof or a
testbench assertion.

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay (``func``)
     - Clock
   * - ``op*``, ``rsp*``
     - 445 ps
     - ``clk``
   * - ``l1_*``
     - 555 ps
     - ``clk``
   * - ``bus_in``, ``bus_out``
     - 500 ps
     - ``bus_clk``
   * - every port in ``shift``
     - 2.5 ns
     - its shift clock

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF. LVT is the main threshold flavour (flops, clock tree and bulk logic),
RVT and SLVT are allowed, and SLVT stays at or under 25% of the cells.

Floorplan
---------

The slice is a 1.5:1 rectangle sized for 53% utilization of the routed
slice, counted as standard cells with taps (fill and decap left out) and
macros over the core, and held between 52 and 54%. It is sized from the
placed area, with scan flops, taps and the growth that the first trial
layout showed, not from the synthesized area.

.. list-table::
   :header-rows: 1

   * - Slice area
     - um2
   * - standard cells, synthesized
     - 2,193
   * - scan flops, taps, port buffers, and buffers and sizing for the 70 ps
       slew limit, at placement
     - 3,120 with taps
   * - clock tree and hold repair
     - 114
   * - macros (four banks and the context macro)
     - 1,679
   * - routed total
     - 4,913
   * - core, 118.53 x 77.22 um
     - 9,153

The routed slice fills 53.68% of its core. The die is 120.69 x 80.46 um
(2,235 sites by 298 rows), with the core inset 1.08 um and 2.16 um at the
north edge, where the pins are. The plan's estimate of 109 x 72 um held the
synthesized cells only. Only about 30 um2 of cells separate the routed slice
from 54%, so any growth of the slice's logic needs the next size up (about
121.5 x 81.0 um).

All pins lie on the north edge, in pairs on M5 and M3, grouped by
interface from west to east: refill, acknowledgement, spill, clock, reset
and scan, config and status, answers, ops. The banks stand along the south
edge and the short edges with their pin edges facing the middle: one on the
west edge mirrored (MY), two on the south edge (MY and R0), and one on the
east edge (R0). The context macro stands on the east edge above the east
bank, under the op pins. In the middle of the slice it blocked M2 to M4 and
overflowed M6 above it. Each macro has a 2 um halo, and no row piece beside
a macro is shorter than 14 um, so every row gets its taps. The grid has M1
and M2 rails and M5 and M6 straps every 5.4 um, and M6 pins for the top.
The slice routes on M1 to M6.

The top is a 2:1 rectangle of 518.94 x 259.47 um, derived from the slice's
outline by ``flow/tsc_top/outline.tcl``, which fails if a channel would
exceed 12 um. The slices stand in two rows of four: the south row in R0
with its pins on the north edge, the north row mirrored (MX) with its pins
on the south edge, so every slice faces the central spine.

.. list-table::
   :header-rows: 1

   * - Top floorplan
     - um
   * - die
     - 518.94 x 259.47
   * - core inset
     - 0.54
   * - slice x origins, both rows
     - 6.048, 134.784, 263.520, 392.256
   * - south row y, north row y
     - 6.210, 172.800
   * - spine
     - y 86.67 to 172.80, 86.13 high
   * - channels: west, east, north and south, between slices
     - 6.05, 5.99, 6.21, 8.05
   * - bus stages (fenced columns)
     - x 123.7 to 135.7 and 383.2 to 395.2

About 1,408 wires cross the middle of the spine in the plan's count: the
bus 288, the op lane words 280 and about 50 queue writes, the answers 168,
the L1 request chain 300, the refill data 272, and about 50 of config,
status and grants. The spine holds 1,794 M4 and 1,345 M6 tracks, so half
of them is 1,570, and 319 rows of M2 add to that. Power takes one M1 and
one M2 rail a row, and its straps run on M3 (vertical) and M8 and M9, off
the horizontal signal layers. In the placed top 2,579 nets cross the
middle, about 1,200 of them gate-driven nets of the bus behind its reset
gates and of the spill merge, so the spine is fuller than planned.

Placement therefore keeps the long buses off the spine's edges, where
every slice pin turns into the spine. No cell stands within 5.4 um of
either edge during global placement. Each spill merge gate and each refill
data register is fixed at a height of its own by bit: the merge gates 6 to
26 um from the spine's centre line on their row's side, the refill
registers over the middle third. Each bus stage's fence holds the gates in
front of its registers, and the grid's stacks from M3 to M8 are two cuts
tall, so that a clock trunk on M6 finds its tracks beside them. The
placer's routability pass aims at 85% of the routing capacity, and the
reorder queue's clock gates stand as section "Clocks, power and layers"
gives. Global routing then leaves no gcell edge over the adjusted capacity
on the flow's placement draw after the repair, and one or more on some
other draws (run record "Power recovery").

The op and response ports are on the south edge and the L1 port on the
north edge, all on M7, and the bus on M4 at the west and east ends of the
spine. The core clock stands alone in the middle of the south edge, in the
channel between the two middle slices, where its trunk runs to the spine.
The resets, ``scan_en``, ``test_mode`` and the scan ports enter the spine
from its west and east ends on M6, beside the bus, so none of their wires
crosses a row of slices. Each slice's chains enter on the side of its
column, and the top's own chains on the side of their strip of the spine.
This departs from the plan, which put the reset, test and scan ports on
the south edge with the clock.

The grid rises from the M1 and M2 rails on wide M3 pairs every 5.4 um to M8
pairs every 12.7 um in the edge channels and along the spine, and M9 pairs
every 10.8 um cross the die and join every M6 supply strap of the slices
that they cross through stacks of three columns of four cuts.

Wires over the slices
~~~~~~~~~~~~~~~~~~~~~

Over a slice the top has M7 alone, and no cell can stand there, so a wire
that crosses a row of slices runs about 82 um (about 1 kohm) without a
repeater. The edge at its far end follows its distance to the next M7 wire:
in the first routed top it was up to 76 ps with a long wire on the next
track on both sides, and at most 38.5 ps with nothing within 0.2 um. Every
wire that crosses a row is therefore planned here, and no other wire
crosses one.

.. list-table::
   :header-rows: 1

   * - Row
     - Planned runs
     - Free M7 tracks
     - One run in
     - Nearest neighbour, least and median (R14)
   * - south
     - 456: each lane's op bits but the ten reserved, its valid and ready,
       and its 40 response bits with valid and ready; lane 0 above the
       westmost slice, lane 3 above the eastmost
     - 5,808
     - 12.7 tracks
     - 0.768 and 0.832 um
   * - north
     - 564: the low halves of both L1 data buses above the west half, the
       handshakes, tags and address in the middle, the high halves to the
       east
     - 5,808
     - 10.3 tracks
     - 0.640 and 0.640 um

The free tracks are the M7 tracks over the slices, 0.5 um in from each
slice's side and 0.6 um clear of each M9 strap's centre, where the joins
to the slices' supply pins stand. The pin placement spreads each row's pins
evenly over them and writes the plan, one line a run: the port, its row,
its track and the distance to its nearest planned neighbour.

Each run goes from a driver under its pin to a load at the spine's edge
straight above it. For an input the driver is the port's own buffer, a
``BUFx12f``, and the load a ``BUFx4`` landing buffer; for an output a
``BUFx12f`` landing buffer drives the run and the port's ``BUFx4`` buffer
is its load. Both buffers are fixed with the run's pin over the planned
track, and the buffers and the run are kept from repair. The gathering
toward the crossbars and the L1 arbiter happens in the spine, where repair
can place buffers.

Routing obstructions on M7 cover each slice but a window 0.3 um wide
around each planned track. The detailed router keeps a wire 72 nm from an
obstruction, as from any wide M7 shape, so only the window's middle track
is legal, and the global router counts every free M7 track (the capacity
adjustment of the other layers is not applied to M7). During global
placement blockages keep every cell out of the south and north edge
channels, and the cells are placed a second time once the port and landing
buffers are fixed, so that the logic behind a port stands in the spine and
not under its pin.

The project's crossing check reads the plan against the global routes and
the routed layout and fails on an unplanned net with M7 over a slice, a
planned run off its track or closer to a neighbour than its plan's
spacing, or a planned port without its run. On the R14 layout it lists no
unplanned net and every run on its track. The channels between the slices
carry the clock trunk in the middle one and short wires at the spine's
edge only.

The longer gathering in the spine leaves these port paths at the slow
corner on R14, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Port paths
     - Worst setup slack (ps)
   * - op inputs (445 ps budget)
     - +97.5
   * - response outputs (445 ps)
     - +110.4
   * - ``op*_ready`` outputs
     - +162.2
   * - ``rsp*_ready`` inputs
     - +131.3
   * - L1 inputs (555 ps)
     - +108.8
   * - L1 outputs (555 ps)
     - +85.1

Clocks, power and layers
------------------------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's
power grid, and the slices take power on M6 pins. Clock trunks above the
last-level buffers run on M5 and M6 in a slice and on M6 and M7 at the top.
The router keeps a trunk to its layers only as far as it can: where it
takes a piece of a top trunk off M6 and M7 beyond the way into a pin, the
routed repair routes that trunk again, first, with the nets whose wires
pass within a micron of the piece. The top's hand-built trunk and H-tree
have repeaters at most 45 um apart, as the tree builder's cells are, which
keeps their edges under the 38 ps of the base layers' margin whatever
wires run beside them.

The insertion delay through the hierarchy must stay within 595 ps to every
sink of a clock, the flops and the macros' clock pins alike, and the skew
over those sinks within 100 ps per domain, both read with the sign-off
derates. The trees are built to about 320 ps at the top and 190 ps in a
slice, 510 ps in all, which reads about 562 ps with the 1.1025 cell derate
and leaves 33 ps. The skew is split as 40 ps inside a slice and 60 ps
between the slices and the top. The top balances its own flops against the
arrival at the slices' flops (slice pin arrival plus the slice's own
insertion), not against the slice pins. The slice's insertion is its
timing view's latest register arrival with the sign-off derates, which lies
about 8 ps after the slice's mean, so the top's flops stand that much after
the mean of the slices'. Each of the reorder queue's eight clock gates
clocks 256 registers spread over some 320 um of the spine, in two groups
with a gap between them, so the flow copies each gate for each window of
80 um of the spine that holds some of its registers, 36 gates in all, and
fixes every gate at the centre of its window's registers before the second
global placement, which places the other logic around them. The windows'
origin moves by 10 um from one entry's gate to the next, so that no two
gates stand together. The tree builder builds the gates' own
net and a tree under each gate, and these come out with different
insertion delays. The top delays the gates' common branch until its latest
gate's registers reach the target, and then each gate that is still early,
at the gate's clock input.

The static IR drop limit of 3% is split as 2% at the top, fed at its M9
pins, and 1% in a slice, fed at its M6 pins. The parent holds the top's M9
pins at the supply along their length (see the integration notes, section
"Power"), so its own drop down to them is not part of the 3%. Each bank counts 1.5 mW and
each context macro 0.4 mW. These figures rest on typical-only SRAM views,
so power and drop are estimates.

Power
-----

Power is judged on the traversal workload (``test=workload``), as sign-off
measures it: the final netlist at the typical corner, with the activity of
the workload's run in sign-off's window and the extracted parasitics. The
limits add 1.5 mW for each bank and 0.4 mW for each context macro to what
the macros' views give, and the top counts each slice at the slice's own
run's figure. Each level must stay at least 10% under release 1.4's
(29.48 mW a slice, 263.19 mW the top), in no more cell area.

Most of a slice's power is its macros'. Their views charge each clock pin
1.345 pJ on every edge, rising and falling, whether the macro is enabled or
not, which is 2.42 mW a pin at 900 MHz, and the slice has six such pins.
Each macro's clock therefore stops while the macro has nothing to do:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Gate enable
   * - ``clk`` of each bank
     - the bank's chip enable, the same net as its ``ce_in``
   * - ``wclk`` of the context macro
     - the context write enable, the same net as its ``wen_in``
   * - ``rclk`` of the context macro
     - stage I holds an op (``head_valid``)

A macro acts only on the edges on which its enable is high, so the gated
macro acts on exactly the edges on which the ungated one did, and nothing
in it is reset. The gates therefore take the enable alone, in reset too,
unlike a gate of registers that must take their reset values. The context
macro's read data is used only in the cycle after an issue, and an issue
comes only from a valid head, so the read clock may run in more cycles than
the reads need. Each gate is an ``ICGx1`` behind ``tsc_clock_gate`` in the
RTL, with its test enable driven by ``scan_en | test_mode`` as the other
gates'. In the clock tree it takes the place of the feed buffer above the
macro's own clock buffer, beside that buffer, and is sized to ``ICGx3``,
so the macro keeps the registers' depth. No gate drives a macro clock pin
itself: by the slow corner's tables, even an ``ICGx8DC`` gives a macro
clock pin (25 fF and its wire) over 40 ps, and the first trial's
``ICGx5`` gave 74.8 ps.

The slice's other register groups that share an enable of useful size
already have gates (the input queue's entries, the spill quarters and beat
register, the read stage's hold register and the response output
register). Every output port of the slice is driven by a ``BUFx3`` at
least, which later repair keeps, because the top sees the slice only
through its timing views, and weaker drivers cost the top's repair area.

At the top, the reorder queue's gates are copied for each window of their
registers (section "Clocks, power and layers"), and the placer's routability
aim is the one that section "Floorplan" gives. Release 1.5's figures, from
its closing run, stand in the README's table of targets and in the run
record "Release 1.5". They rest on typical-only SRAM views, so they are
estimates.

Test
----

Full scan replaces every flop but the reset synchronizers' with SDFH cells,
which have an inverted output only, so the chains invert. Chains never mix
clocks, each slice has its own eight chains, and no chain is longer than 500
flops. The top has 24 chains on ``clk`` and 2 on ``bus_clk``. Clock gates
are ``ICGx1`` cells behind ``tsc_clock_gate``, with the test enable driven
by ``scan_en | test_mode``.

Testbenches
~~~~~~~~~~~

The top's testbench drives the ports of ``tsc_top``. The slice's testbench
drives one slice at its own ports, with a model of the L1 arbiter and the
reorder queue on ``spill_*``, ``ack_*`` and ``refill_*``. It checks every
answer, every L1 request with its data, the handshake rules, ``quiet`` and
``all_idle`` against the reference model (``tb/tsc_ref_model.sv``). The
slice's testbench is the bench of the slice's sign-off configuration, so its
runs alone count for the slice's coverage and mutants, and its workload run
gives the slice's power activity. You run the list with ``make slice-bench``
in Verilator and ``make slice-bench-sim`` in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Slice run
     - Content
   * - ``test=workload``
     - 20,000 cycles of traversal traffic on all 64 rays, the L1 answering
       in 6 to 30 cycles and ``rsp_ready`` at 92%; prints
       ``FIGURE ops_per_cycle`` and fails under 3.0 / ``NUM_SLICES``
   * - ``test=reset``
     - resets of 4 to 37 cycles in mid-traffic, and a 4-cycle reset in
       every cycle of a spill and of a refill
   * - ``test=throughput``
     - one op and one answer a cycle on one ray, with the exact latency,
       and a push run through three spills
   * - ``test=codec``
     - pops into the line below at every sentinel position, push2 at every
       bit offset, and the edge deltas of every code under 51 width tables
       that give each code every width it can take
   * - ``test=spill``
     - deep stacks under backpressure, the limit of two unacknowledged
       writes, and refill reads behind another ray's spill
   * - ``test=limit``
     - a stack of 1,024 lines and the pushes beyond it
   * - ``test=config``
     - every op in every ray state, a disabled slice, invalid ray IDs,
       reserved opcodes and width tables changed while quiet
   * - ``test=backpressure``, ``test=random`` (seeds 1 to 3)
     - random traffic with held readies, resets, width changes and
       disables

Reset runs
~~~~~~~~~~

Four runs of the top's testbench test the resets at their shortest
lengths. You run them with ``make bench`` and ``make bench-sim`` among the
others, and the two paired runs from random register values with ``make
bench-random-start`` and ``make bench-random-start-sim`` (seeds 1 to 3).

``test=reset_bus_edges`` applies 16 bus resets of 4 ``bus_clk`` cycles in
mid-traffic. Each pin edge is placed 5 ps before or after a ``bus_clk``
edge, so the synchronizer takes it at that edge or the next one and the
reset lasts 3, 4 or 5 synchronized cycles. Word 0 of ``bus_in`` carries its
bus cycle number, and ``bus_out`` must match the two-stage reference in
every cycle: 0 from the second edge in reset to the first edge after
release, no word taken during reset ever forwarded, and the word taken at
the first edge after release out two cycles later. The core sees no reset.

``test=reset_pair_core`` and ``test=reset_pair_bus`` start with a cold
reset of 33 cycles and a bus reset of 4 cycles, and then apply 1,250 warm
resets of 4 ``clk`` cycles, each paired with a 4-cycle bus reset. The bus
reset ends one ``bus_clk`` cycle after the core reset (core first) or one
``clk`` cycle before it (bus first). The release edge steps by 61 of 1,250
one-picosecond alignments each time, so every alignment of ``clk`` to
``bus_clk`` over their common period is hit once, and the run fails if one
is missed. At each release a pop waits on every op lane and four spill
writes wait in the L1. Every lane must take its op in the first cycle after
release and answer it within 10 cycles, the waiting L1 answer must be taken
in that first cycle, and the first bus word after release must reach
``bus_out``. From random register values the cold reset must also clear the
L1 count and the epoch, or the first spill writes would not go out.

``test=reset_skew`` runs in a build of the testbench that binds in
``tb/tsc_tb_probes.sv``, which holds chosen synchronizer outputs low for one
more clock edge, as synchronizers that resolve one pin edge a cycle apart
would. Over 18 warm resets in mid-traffic it releases each slice one cycle
late, each slice one cycle early (the top and the other slices late), and
the top late and early. Pops for the skewed slice wait on every lane. The
run checks each skew, that neither side of a slice boundary offers a
handshake while it is in reset, and that the top sends no refill beat or
acknowledgement to a slice in reset. After each round every op, answer and
L1 request must match the reference model, and the block must be quiet
within 3,000 cycles. A slice released late takes its first op two cycles
after its release, the earliest that the top's request path can deliver
it.

Each of the four runs was seen to fail on a bad input (``make
bench-must-fail``): too few alignments, a start state that is not random,
the bus pipeline's reset held or released a cycle late, the top's
synchronizer held one cycle longer than the testbench expects, a slice's
ready forced high in reset, and synchronizers that are not skewed. All pass
in both simulators on the frozen RTL. Synchronizers entering reset one
cycle apart are not tested, and the runs were not repeated on netlists or
at six or seven slices.

Read-back runs
~~~~~~~~~~~~~~

``test=config`` of the top's testbench, which sign-off runs, reads every
byte after the power-up reset against the interface's reset values, after
writes of each register (spill base bits 4:0 set, and read as absent) and
after each refused write. It tries select 7 and the ignored value bits, and
every lane answers its own reads. ``test=readback``, which make runs with
the other runs, reads every byte after warm resets of the shortest and
longest length and a cold reset with stacks in flight, takes a read and a
write in the same cycle on pairs of lanes in both orders and four config ops
at once, reads right behind pops that refill, and reads among pushes that
spill and pops that refill. It checks every answer against the reference
model and against bytes worked out from the interface alone. The RTL of
release 1.1, which has no read, fails both runs.

The stimulus of ``test=readback`` has one known miss. Its last part must
see a refill while the traffic pops only, and the generated pops do not
always reach a ray's spilled groups in time. Of seeds 1 to 50, seeds 33,
44, 47 and 49 end in Verilator on "test setup: no spill or no refill among
the reads", and seed 33 does so in the four-state simulator, with no wrong
answer in any of them. The run list's seed 1 and the seeds of ``make
bench-seeds`` pass. The testbench is locked for release 1.5, so the
stimulus is mended in the next release that opens it (the run record
"Read-back seeds under Verilator").

Mutants that no test reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the mutants that sign-off draws in the slice, the slice's testbench
catches 26 of 30 over all modules and 19 of 20 in control logic. The five
survivors are listed below with the reason that no test at the slice's
ports catches them. Four change nothing that any input sequence within the
interface can reach. The bank enable is reachable only in ``rsp_data``
while ``rsp_valid`` is 0, which the interface leaves undefined, so it stays
a listed miss.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Reached
   * - leading-one detector of the window line
       (``u_line_banks.u_live_offset``)
     - the low bit of byte 1's position takes line bit 13 where it should
       take bit 15
     - never
   * - bank 0 (``u_line_banks.g_bank[0]``)
     - macro enable held at 1
     - in ``rsp_data`` while ``rsp_valid`` is 0
   * - context write of stage W (``u_working.next_context_change``)
     - every op that is not dropped writes its context
     - never
   * - stage C flag ``u_context.c_first``
     - no reset
     - never, with a reset of the interface's length
   * - spill decision (``u_working.needs_spill``)
     - the check that the new line starts a group left out
     - never

The window line is the line read below the new top line after a pop steps
down, and a line below the top is always full. A line stops being the top
only when an entry does not fit in it, so its bit offset plus that entry's
size, at most 31 bits, exceeds 63 and its sentinel stands at bit 33 or
higher. A push2 that leaves its first entry in the old line and its second
in a new one leaves the old line at a fill that the second entry overflows,
so again at 33 or higher. Pops edit only the top line, and spills and
refills move lines unchanged. The leading one of every window line is
therefore in bytes 4 to 7, and the result of byte 1 (bits 8 to 15) is never
selected.

With its enable held at 1, bank 0 also reads in the cycles in which it would
be idle, at the address of its write buffer. The slice uses a bank's read
data only in the cycle after its own read (stage R, the window line and the
spill capture), or from stage R's hold register, which takes it in the first
frozen cycle. The extra reads therefore change no answer, no L1 request and
no handshake. They do change ``rsp_data`` while ``rsp_valid`` is 0, because
the answer register loads from stage E in every cycle in which it is empty,
and in a bubble stage R still holds the last op, whose lines it takes from
the bank output again. Outside a transfer the interface gives ``rsp_data``
no value that a test could check.

The extra context writes store what the ray already has. For an op whose
outcome leaves the context unchanged (a suspend, a resume of a ray that is
not idle, the pop of an empty stack, a push or pop on a ray that is not
active, a push at the line limit), stage E works on the ray's newest context
through the bypasses of stages C and R and the loop from E to E, and that is
the word written. The one op that changes the context without writing it is
a pop that steps into a line in the L1. Its extra write holds the new
top-line index and spill count, which the refill writes again from its first
beat, and no op of the slice is issued in between (stall 4). A reset in
between leaves the ray idle, and the context of an idle ray is not read
until the resume that writes it.

``c_first`` marks an op's first cycle in stage C, in which its context comes
from the macro. Without its reset it is loaded with the issue signal at
every edge, in reset too. An issue needs a valid head in the input buffer,
which the first edge of reset empties, so the issue signal is 0 from the
second cycle of reset and ``c_first`` is 0 at release with its reset or
without. A warm reset holds ``rst_n`` low for at least 4 cycles, which the
synchronizer passes as at least 3 cycles of reset inside the slice.

Without the group-start check, a push that opens a line inside the top group
would spill when the top group is the spill count plus 2, that is when the
ray holds three resident groups. A ray never does. A resume leaves the top
line in group 0 with a spill count of 0. A push that opens a line inside its
group keeps the group, and one that opens the next group moves the top group
up by one and spills exactly when it reaches the spill count plus 2, which
raises the count by one. A pop that steps down within the resident lines
stays at or above the lowest resident line, and a pop that steps into the L1
refills up to two groups, leaving the top group at the new count plus 1, or
at 0 with a count of 0. So the top group is always the spill count or the
spill count plus 1.

Model checking
--------------

Two Murphi models check the L1 protocol and the slice pipeline before and
beside the RTL (``make model``, outside CI, about five minutes on eight
threads). They check ownership, data, order and deadlock, and each
counterexample is kept as a directed case for the testbench.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Leaves out
   * - L1 protocol
     - two slices, one ray each spilling and refilling two groups, a
       two-entry reorder queue, an L1 of six requests answering in any order
     - addresses and the spill base, more than two slices, a deeper
       reorder queue
   * - slice pipeline
     - two rays, lines of exactly two entries, groups of two lines, four
       banks with write buffers, one-entry answer path
     - resume, suspend and ray states, config, the input buffer, invalid
       IDs, the line limit, wider lines, four-line groups, two-group
       refills, a second spill of one ray, starvation, the codec

The models settled these rules:

- The count of outstanding L1 requests rises when the L1 accepts a request
  and falls at every answer, dropped or not. In the RTL it counts on
  registered copies of the two port transfers, so it lags the ports by one
  cycle and the drain after a reset ends one cycle later. Nothing is sent
  during the drain, so no answer can fall into that cycle. During the drain after a warm
  reset every answer is dropped, whatever its epoch. The epoch alone fails
  after two warm resets, and a count cleared by every reset lets an old
  write land on new data after one.
- A refill read waits until every spill write of its slice is acknowledged
  and the spill buffer is empty. Without the wait the read can overtake the
  write in the L1.
- When stage W writes a bank whose write buffer holds another line, that
  buffer drains in the same cycle, and an op in C that reads the bank waits
  one cycle (stall 1). Without the forced drain a buffered line is lost
  when C keeps the bank busy.
- The spill read of all four banks waits one cycle while W needs a forced
  drain. The RTL reads in W's first cycle and freezes on that conflict, the
  sixth stall above.

Size
----

The cells were counted at the first synthesis of each level, with every
register kept under its own name and polarity.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Planned
   * - slice
     - 15,944 (macros included)
     - 2,984
     - 18,000
   * - top, own logic
     - 33,867
     - 8,915
     - 15,000

Eight slices give 8 x 15,944 + 33,867 = 161,419 cells and seven give
145,475, so eight stay nearest the planned 160,000 and the outline keeps
two rows of four. The top's own logic is more than twice its estimate. Most
of it is registers (request queues 2,304, reorder queue 2,560, L1 staging
about 1,400, answer path about 1,170, bus 576) and the inverters that
sit on the inverted outputs of the ASAP7 flops, since each register keeps
its polarity. It stays under 1.5 times the sign-off configuration's planned
30,000.

RTL freeze
----------

The RTL was frozen at commit 1630f83. It came from the placed top's worst
paths, as did the commit before it, and the slice's last change before the
freeze (commit 8394321) came from a four-state bench failure. Coverage of
lines and branches passes at both levels and runs in CI from the freeze on.
A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Three functional changes have gone in since, each for a release:

.. list-table::
   :header-rows: 1

   * - Commit
     - Release
     - Change
   * - e23088b
     - 1.3
     - the configuration read-back of release 1.2, until then patches on a
       copy of the sources
   * - 3be1cf1
     - 1.5
     - the slice-enable guard, release 1.4's metal-only fix, in the
       decoder's write rule
   * - a60169d
     - 1.5
     - a clock gate on each of the slice's macro clock pins (section
       "Power")

The RTL of release 1.5 (commit a60169d) is the present freeze point, and
later commits to ``rtl/`` change comments only. Every rebuild is held to
the release: ``make signoff`` compares both levels' final DEF, GDS and database with release 1.5's digests
(``signoff/release_1.5.sha256``; GDS dates are left out of the digest,
because the writer stamps them), and the slice's LEF with the digest of the
released abstract (``signoff/tsc_slice_lef.sha256``).

The outlines at the freeze, as measured on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Core area (um2)
     - Utilization
   * - slice
     - 120.69 x 80.46
     - 118.53 x 77.22
     - 9,710.7
     - 9,152.9
     - 53.67% routed (run R6)
   * - top
     - 518.94 x 259.47
     - 517.86 x 258.39
     - 134,650
     - 133,810
     - 66.5% routed, slices included (run R3: cells and taps
       11,255.6 um2, slices 77,686 um2)

Spare cells
-----------

The top carries groups of spare cells, so that a later logic fix can be
made in metal and vias alone, with the base layers as released. The slice
has none: its routed utilization of 53.67% stands about 30 um2 below the top
of its 52 to 54% window, so a slice fix changes every layer of the slice.

Each group holds the kinds that a small fix needs, taken from the top's own
netlist, and a tie cell of each polarity.

.. list-table::
   :header-rows: 1

   * - Cells in a group
     - Count
     - Instance names (group ``G``)
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - ``spare_G_inv_0``, ``spare_G_buf_0`` and so on
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - ``spare_G_nand_0``, ``spare_G_nor_0``
   * - ``XOR2x1``, ``AO21x1``, ``AOI21x1``, ``OAI21x1``
     - 1 each
     - ``spare_G_xor_0``, ``spare_G_andor_0``, ``spare_G_aoi_0``,
       ``spare_G_oai_0``
   * - ``SDFHx1``, the top's register cell
     - 2
     - ``spare_G_flop_0``, ``spare_G_flop_1``
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - ``spare_G_tiehi``, ``spare_G_tielo``

All cells are the LVT flavour. Every input of a group, the flops' D, SE and
SI included, is on the net ``spare_G_low`` from the group's tie-low cell,
and every output is open, the tie-high's included, which a fix can use as a
constant 1. The flops have no reset pin, since the top's resets are
synchronous. They are sinks of their region's clock tree, placed before the
tree is built, so that a fix that needs a register moves no clock wire, and
they stay out of the scan chains. The gates and ties are held against
repair and sizing from the moment they are placed, the flops once their
tree is balanced.

Groups named ``spare_cNN`` carry core-clock flops and stand in the spine,
clear of the two bus stage columns. Groups named ``spare_bNN`` carry
bus-clock flops and stand inside a bus stage column, where every register
is on ``bus_clk`` and a core-clock flop would make a crossing. No group
stands in the edge channels: the port buffers under the pins there are
86 um from the spine, a clock branch to flops there would cross a row of
slices in a channel without rows, and so would any fix wire. A fix to a
port's logic is made at its landing buffer in the spine.

The flow's spare stage, between placement and the clock tree, places the
core groups in two rows at a quarter and three quarters of the spine's
height, with 12 columns spread over its width, and two bus groups in each
bus column at the same heights: 28 groups and 448 cells. Columns 43.2 um
apart leave every point of the spine within 21.6 um across and 21.5 um up
or down of a group, and 5 um for the spread of a group's cells once
legalized. The stage then queries every cell of the top's own logic in the
spine and adds a group for any cell that no whole group reaches.

The reach is the figure that a fix depends on. A group reaches a cell when
the Manhattan distance from the cell's centre to the centre of each of the
group's cells is at most 50 um. Every standard cell of the top's own logic
whose centre lies in the spine (landing buffers, clock-tree and repair
buffers included; fill, taps and the spares themselves aside) must have a
bus group within reach if it stands in a bus column, and a core group
otherwise. The project's spare check (``make top-check-spares``) judges the
routed top on this, on the kinds and counts of every group, the tie of
every input, the open outputs, each flop's clock traced back to its port,
the regions, and the scan chain list, and it fails on a layout with a group
removed, an input untied, or a core flop on the bus clock.

The fixes that the spares can carry, and those that they cannot, are listed
in the integration notes.

Margins for a metal-only fix
----------------------------

A metal-only fix cannot rebuffer the clock tree or resize a cell, and it
needs free tracks near the spares. The top's base layers therefore keep two
margins of their own beyond the limits:

.. list-table::
   :header-rows: 1

   * - Margin
     - Limit
     - Base layers of the top
   * - worst clock-tree pin slew at SS, both modes
     - 40 ps
     - at most 38.0 ps, as the project's clock-slew check reports it
   * - gcell edges over capacity in the final global route
     - none required
     - none

The project's clock-slew check reports the worst pin and fails over 40 ps.
``make top-check-grt-margin``, part of ``make signoff``, reads the log of
the top's global route stage and fails where its final route, the last
one, after the repair on the global routes' parasitics, leaves any gcell
edge over the adjusted capacity; it fails as well on a log cut short or
without a full route.

The top's ports, pins, pin order and outline stay exactly as released in
release 1.2, since the parent has placed that LEF. ``signoff/tsc_top_pins.txt``
records them, and ``make top-check-pins`` compares the new top's LEF with it.

Slice-enable guard
------------------

The decoder refuses a slice-enable write whose value bits
``NUM_SLICES - 1``:0 are all 0, as the interface's section "Configuration
registers" gives it, because from such a write on every op would be
dropped and every pop answered ERROR. The guard is one term of the write
rule: for target 2, ``allowed`` is ``disable_legal`` and the OR of those
value bits (``enable_any``). The top's testbench checks it in
``test=enable_guard``: writes of 0 and 0x100 with every slice idle are
refused and the enables read back unchanged, a write that leaves one slice
enabled is done, and a spill-base write whose value bits 7:0 are 0 is
still done. The top's sign-off configuration has a fault that takes the
term out, and the testbench must fail on it.

Release 1.4 made the same change in metal and vias alone on release 1.3's
top, with fourteen spare cells of two groups. Its patches, netlist patch
and scripts stay in ``eco/enable_guard/`` as the procedure for a later
metal-only fix, outside ``make signoff`` and CI, and run from release 1.4's
commit, which the README names. The run record "Slice-enable guard as a
metal-only fix" gives its trials and figures. From release 1.5 on the
guard is part of the base logic, and every spare group is whole.
