Hogback-TSC interface
=====================

Hogback-TSC holds the traversal stacks of up to 512 suspended or running ray
queries for one shader core. You send it stack operations on four op lanes,
it answers pops on four response lanes, and it moves the bottom of deep
stacks to the L1 and back on its own. This page gives everything that you
can see at the ports of ``tsc_top`` and at the boundary of each slice
(``tsc_slice``), fully enough to build a model of the block from it. The
constants named here are defined in ``rtl/tsc_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - core clock, 900 MHz (1.111 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - core reset, active low, asynchronous to ``clk`` at the pin
   * - ``bus_clk``
     - L2 return bus clock, 800 MHz (1.25 ns), asynchronous to ``clk``
   * - ``bus_rst_n``
     - bus reset, active low, asynchronous to ``bus_clk`` at the pin

Each reset pin is sampled by a two-flop synchronizer in its own domain, and
both edges are synchronized. Each slice has its own synchronizer for
``rst_n``. The logic of a domain counts as in reset from the clock edge at
which its synchronizer output falls to the edge at which it rises again. In
that interval every register of the domain is cleared by a synchronous reset
and no port accepts a transfer: ``op*_ready``, ``rsp*_valid``,
``l1_req_valid`` and ``l1_rsp_ready`` are 0. These outputs are driven from
registers, so they change only on a ``clk`` edge, never as a direct effect
of the reset pin. A reset therefore needs its clock running. Either clock
may stop while its domain is out of reset; that domain then holds its
state, and the other runs on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Length at the pin
     - Effect
   * - warm core reset
     - ``rst_n`` low for 4 to 30 cycles of ``clk``
     - every ray becomes idle; queues, pipelines and the refill reorder
       queue are emptied; configuration registers return to their reset
       values; the count of outstanding L1 requests and the tag epoch are
       kept (see `Core reset and the L1`_)
   * - cold core reset
     - ``rst_n`` low for 33 cycles of ``clk`` or more
     - as a warm reset, and the count of outstanding L1 requests is cleared
       and the epoch set to 0
   * - bus reset
     - ``bus_rst_n`` low for 4 cycles of ``bus_clk`` or more
     - both bus pipeline stages are cleared, so ``bus_out`` is 0

The block takes a core reset as cold when its synchronized reset lasts
``COLD_RESET_CYCLES`` (32) cycles or more. A pin edge that arrives close to
a clock edge can be taken by the synchronizer at that clock edge or at the
next, so a pulse of N cycles at the pin lasts N - 1 to N + 1 cycles inside.
The lengths in the table keep a warm reset at 31 synchronized cycles or
fewer and a cold one at 32 or more. A pulse longer than 30 cycles and
shorter than 33 can be taken as either kind, and you must not apply one.
Between two pulses, ``rst_n`` must stay high for at least 2 cycles of
``clk``.

The context macro of each slice is not cleared by any reset. Its contents
are rewritten before they are read again, because a ray's context is written
by the resume that makes it active.

At power-up you must apply a cold reset. You must also apply a cold reset,
and not a warm one, whenever the L1 is reset with the block, since only then
is it known that no L1 answer is outstanding. Hold ``rst_n`` low for 33
cycles or more only while no L1 answer is owed, that is at power-up or with
the L1 reset. A reset of either domain alone has no effect on the other
domain. The first transfer after a reset can
occur in the cycle in which the port's handshake output first rises, which
is the third or fourth ``clk`` edge after ``rst_n`` rises.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``op<n>_valid``, ``op<n>_ready``
     - in, out
     - 1, 1
     - ``clk``
     - op lane n (0 to 3) handshake
   * - ``op<n>_data``
     - in
     - 80
     - ``clk``
     - op, see `Op format`_
   * - ``rsp<n>_valid``, ``rsp<n>_ready``
     - out, in
     - 1, 1
     - ``clk``
     - response lane n handshake
   * - ``rsp<n>_data``
     - out
     - 40
     - ``clk``
     - response, see `Response format`_
   * - ``l1_req_valid``, ``l1_req_ready``
     - out, in
     - 1, 1
     - ``clk``
     - L1 request handshake
   * - ``l1_req_write``
     - out
     - 1
     - ``clk``
     - 1 for a spill write, 0 for a refill read
   * - ``l1_req_addr``
     - out
     - 35
     - ``clk``
     - byte address of a 32-byte group, bits 4:0 are 0
   * - ``l1_req_tag``
     - out
     - 6
     - ``clk``
     - request tag, see `L1 interface`_
   * - ``l1_req_data``
     - out
     - 256
     - ``clk``
     - write data (0 for a read)
   * - ``l1_rsp_valid``, ``l1_rsp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - L1 answer handshake
   * - ``l1_rsp_tag``
     - in
     - 6
     - ``clk``
     - the tag of the request answered
   * - ``l1_rsp_data``
     - in
     - 256
     - ``clk``
     - read data (ignored for a write acknowledgement)
   * - ``bus_in``
     - in
     - 288
     - ``bus_clk``
     - L2 return bus, west edge
   * - ``bus_out``
     - out
     - 288
     - ``bus_clk``
     - ``bus_in`` of exactly two ``bus_clk`` cycles before, east edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - 0 and 0 in function, 1 and 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` (90)
     - ``clk`` or ``bus_clk``
     - scan chains, see `Test ports`_

Every handshake is the usual one: a transfer takes place on a rising edge of
``clk`` at which valid and ready are both 1. A sender never withdraws valid
or changes data while valid is 1 and ready is 0, with two exceptions at a
core reset. The block withdraws ``rsp<n>_valid`` and ``l1_req_valid`` when
it enters reset, also where they have not been taken, and an L1 that is
reset with the block in a cold reset may withdraw ``l1_rsp_valid``.
``op<n>_ready`` and ``l1_rsp_ready`` do not depend on the valid of the same
port in the same cycle.

Op format
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:77
     - opcode
     - 0 resume, 1 push1, 2 push2, 3 pop, 4 suspend, 5 config, 6 and 7
       reserved
   * - 76:68
     - ray ID
     - global ray ID, 0 to 511 (stack ops)
   * - 67:58
     - reserved
     - send 0, ignored
   * - 57:29
     - offset B
     - node offset, used by push2
   * - 28:0
     - offset A
     - node offset, used by resume, push1 and push2

Ray ``id`` lives in slice ``id mod NUM_SLICES`` as its local ray
``id div NUM_SLICES``. With ``NUM_SLICES`` = 8 every ID from 0 to 511 is
valid. At a smaller count an ID of ``64 * NUM_SLICES`` or more is invalid.
An op with an invalid ID is still routed to the slice that the rule names,
which drops it and answers a pop with status ERROR. An op with a reserved
opcode is routed by its ray ID and dropped without an answer.

A config op uses another layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:77
     - opcode
     - 5
   * - 76:75
     - target
     - 0 width table, 1 spill base, 2 slice enables, 3 read
   * - 74:35
     - reserved
     - send 0, ignored
   * - 34:0
     - value
     - see `Configuration registers`_

Response format
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:38
     - status
     - 0 OK, 1 EMPTY, 2 ERROR, 3 CONFIG
   * - 37:29
     - ray ID
     - the ray ID of the pop as it was sent; 0 for a config answer
   * - 28:0
     - offset
     - the popped offset for OK; 0 for EMPTY and ERROR; for CONFIG, bit 0
       is 1 when the op was done and 0 when it was refused, bits 2:1
       give the target, bits 10:3 hold the byte of a read that was done,
       and the rest is 0

Every pop and every config op is answered exactly once, on the response lane
with the number of the op lane that carried it. No other op is answered.

Ray states and op outcomes
--------------------------

Each ray is idle, active or suspended. After any core reset every ray is
idle.

.. list-table::
   :header-rows: 1

   * - Op
     - Idle
     - Active
     - Suspended
   * - resume
     - becomes active with an empty stack and base = offset A
     - dropped
     - becomes active with its stack unchanged
   * - push1
     - dropped
     - pushes offset A
     - dropped
   * - push2
     - dropped
     - pushes offset A, then offset B (B on top)
     - dropped
   * - pop
     - answered ERROR
     - answered OK with the top offset, which is removed; on an empty stack
       answered EMPTY, and the ray becomes idle
     - answered ERROR
   * - suspend
     - dropped
     - becomes suspended
     - dropped

In addition, every op on an invalid ray ID, and every op to a slice that is
disabled, is dropped (a pop answered ERROR) whatever the state. A push1 or
push2 that would need a line beyond the last one (line 1023) is dropped
whole, and the stack is unchanged. An op that is dropped has no other
effect.

Stack format
------------

A node offset is 29 bits. A stack holds the entries of its ray as deltas
from the ray's base offset, taken modulo 2^29. Each entry is a 2-bit width
code ``c`` at its low end and a delta of ``w[c]`` bits above it, so it takes
``w[c] + 2`` bits. The widths ``w0 < w1 < w2`` come from the width table,
and ``w3`` = 29. A push uses the smallest code whose width holds the delta
as a signed number (sign-extended from ``w[c]`` bits, modulo 2^29), so every
delta fits code 3, and a small negative delta fits a narrow code. A pop
returns ``base + sign_extend(delta)`` modulo 2^29, which is exactly the
offset that was pushed.

Entries are packed into 64-bit lines, newest at the least significant end.
A sentinel 1 stands just above the oldest entry of a line, so an empty line
reads 1 and a line holds 63 bits of entries. The bit offset of a line is the
position of its sentinel (0 to 63). A push of an entry of size ``s`` fits the
top line when ``bit offset + s <= 63``. It then shifts the line left by
``s`` and puts the entry into the low ``s`` bits. Otherwise the entry opens
a new top line, which then reads ``(1 << s) | entry``. A pop reads the code
in bits 1:0, takes the entry and shifts the line right by its size. An entry
never straddles two lines, and since an entry takes at most 31 bits, every
line holds at least two.

A pop that empties the top line steps down at once: the line below becomes
the top, and its bit offset is the position of its leading one. Only the
bottom line (line 0) can be the empty top line, and that is the empty stack.
A push2 changes at most two lines.

Lines are numbered from 0 at the bottom of the stack. A ray has at most 1024
lines (line index 0 to 1023). Four lines make a group, group ``g`` holding
lines ``4g`` to ``4g + 3``. The top line's group, and the group below it
unless that group is in the L1, are resident in the slice. Line ``i`` of
local ray ``r`` is held in bank ``(i + r) mod 4`` at entry ``2r + (i div 4) mod 2``. Older
groups are in the L1, one group to a 256-bit beat, line ``4g + j`` in beat
bits ``64j + 63`` to ``64j``.

When a push opens the first line of a group ``g`` and group ``g - 2`` is
still resident, group ``g - 2`` is spilled: its four lines are read and
written to the L1. When a pop empties the lowest resident line (line ``4s``,
where ``s`` groups are in the L1) and ``s`` is not 0, groups ``s - 1`` and,
if it exists, ``s - 2`` are refilled from the L1 before the slice takes its
next op.

Ordering
--------

Ops of one ray take effect in the order in which their lanes accepted them.
Among ops accepted in the same cycle, the lower lane is earlier. This holds
whatever lanes carry them, and whatever backpressure other slices see. Ops
of different rays have no order between them except through a config op.

Answers to the pops of one ray on one response lane leave in the order of
the pops. Answers on different lanes, or of different rays, may leave in
any order. The order between a config answer and the answers of earlier ops
on the same lane is free.

A config op takes effect only after every op accepted before it has
completed in its slice, and every op accepted after it takes effect after
it. ``op<n>_ready`` is 0 from the edge at which a config op is taken, and
rises again at the edge after its answer is taken unless the lane is full.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value bits
     - Reset
     - Meaning
   * - 0, width table
     - 4:0 ``w0``, 9:5 ``w1``, 14:10 ``w2``
     - 6, 12, 20
     - delta widths of codes 0 to 2
   * - 1, spill base
     - 34:0
     - 0
     - byte address added to every L1 address
   * - 2, slice enables
     - ``NUM_SLICES - 1``:0
     - all ones
     - bit s enables slice s

A width-table write is done only if ``1 <= w0 < w1 < w2 <= 28`` and every
ray of every slice is idle. A spill-base write is done only if every ray of
every slice is idle, and its bits 4:0 are written as 0. A slice-enable write
is done only if no slice that it disables holds a ray that is not idle, and
at least one of value bits ``NUM_SLICES - 1``:0 is 1. Enabling a slice is
always allowed. A refused write changes nothing. In each case the answer is
CONFIG, with bit 0 telling whether the write was done and bits 10:3 at 0.
Value bits above ``NUM_SLICES - 1`` of a slice-enable write are ignored, so
a write of 0x100 is refused like a write of 0. Value bits 34:15 of a
width-table write are ignored.

Releases 1.3 and earlier lack the second condition. They do a slice-enable
write of all zeros whenever every slice is idle, and answer it with bit 0 at
1. From then on every op but a config op is dropped and every pop is
answered ERROR, as for a ray of a disabled slice, so the traversal unit's
driver sees the same answers as from a fault, until it writes the enables
again. Release 1.4 added the condition as a metal-only fix, and from release
1.5 on it is part of the decoder's RTL.

Target 3 reads one byte of the registers, taken together as a word of 53
bits: the width table in bits 14:0, spill base bits 34:5 in bits 44:15 and
the slice enables in bits 52:45. Bits 55:53 read as 0, and so do the enable
bits of slices beyond ``NUM_SLICES``. Value bits 2:0 give the select ``k``,
and the other value bits are ignored. A read with select 0 to 6 is done and
returns word bits ``8k + 7`` to ``8k`` in answer bits 10:3. Select 7 is
refused, with bit 0 and bits 10:3 of the answer at 0. Bits 2:1 of the answer
are 3 in both cases. A read never changes a register.

.. list-table::
   :header-rows: 1

   * - Select
     - Word bits
     - Answer bits 10:3, from bit 10 down
   * - 0
     - 7:0
     - ``w1`` 2:0, ``w0`` 4:0
   * - 1
     - 15:8
     - spill base 5, ``w2`` 4:0, ``w1`` 4:3
   * - 2
     - 23:16
     - spill base 13:6
   * - 3
     - 31:24
     - spill base 21:14
   * - 4
     - 39:32
     - spill base 29:22
   * - 5
     - 47:40
     - enables 2:0, spill base 34:30
   * - 6
     - 55:48
     - 0, 0, 0, enables 7:3
   * - 7
     - none
     - refused, 0

A read is sequenced as a write is (see `Ordering`_), so it returns the
registers as every earlier config op left them. Spill base bits
4:0 are always 0 and are not in the word. Config ops accepted in the same
cycle on two lanes take effect lower lane first, one at a time, each
answered on its own lane. A read on lane 0 and a write on lane 1 accepted
together therefore return the value from before the write, and a write on
lane 0 and a read on lane 1 return the written value if the write was done.
After any core reset every byte reads the registers' reset values: 0x86,
0x51, 0, 0, 0, 0xe0 and 0x1f for selects 0 to 6 with eight slices.

L1 interface
------------

The block sends a spill as a write of one group and a refill as a read of
one group. The L1 answers every request exactly once, in any order: a read
with the group's data, a write with an acknowledgement whose data is
ignored. The block never reads a group whose write is not acknowledged, so
the L1 need not order requests to one address.

The address of group ``g`` of ray ``id`` is
``spill base + id * 8192 + g * 32``, modulo 2^35. So every ray has 8 KiB of
the L1, 256 groups of 32 bytes.

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Write
     - Read
   * - 5
     - epoch
     - epoch
   * - 4
     - 1
     - 0
   * - 3:1
     - slice
     - 3 is 0, 2:0 reorder queue entry
   * - 0
     - write slot (0 or 1)
     - (part of the entry)

The tags of all outstanding requests are distinct. Each slice has at most
two spill writes outstanding, and the refill reorder queue has eight entries,
so at most 24 requests are outstanding. Refill beats return to each slice in
the order of its reads, whatever order the L1 answers in. A refill of two
groups reads group ``s - 1`` first, then group ``s - 2``.

Core reset and the L1
~~~~~~~~~~~~~~~~~~~~~

The block keeps the count of its outstanding L1 requests, and the epoch,
through a warm core reset. The epoch changes at each warm reset. After
release the block takes the answers to requests from before the reset and
drops them, and it sends no new L1 request until the count is 0. So an old
write can never land after a new write to the same group, and an old answer
can never be taken for a new tag, however many warm resets come in a row.
Ops are accepted meanwhile, and a push that must spill waits.

A request is sent only at a ``clk`` edge at which ``l1_req_valid`` and
``l1_req_ready`` are both 1, and only such requests are counted. A core
reset can withdraw ``l1_req_valid`` from a request that is still waiting
for ``l1_req_ready``, and that request is then never sent. The L1 must take
a request only at such a handshake, and must not start or keep one that it
saw while ``l1_req_ready`` was 0. An L1 that completes a withdrawn request
answers a request that the block never counted, so the count ends one short
and a later drain stops before the old requests are answered, or never
stops.

Bus pipeline
------------

``bus_out`` equals ``bus_in`` delayed by exactly two cycles of ``bus_clk``.
No signal passes between ``bus_clk`` and ``clk``.

Latency and throughput
----------------------

A pop that needs no refill, on an idle block, can be answered at the ninth
``clk`` edge after the edge at which it was taken (the limit is 10). Each
slice takes one op a cycle, including a run of ops on one ray, and gives one
answer a cycle. Only the stalls listed in the specification (section
Slice pipeline) slow a slice.

Test ports
----------

In scan shift, ``scan_en`` and ``test_mode`` are 1 and every clock gate is
open. The chains invert, since the scan flops have only an inverted output.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
   * - ``8s`` to ``8s + 7``
     - slice s, ``clk``
   * - 64 to 87
     - the top's own ``clk`` registers
   * - 88 to 89
     - the top's ``bus_clk`` registers

Slice boundary
--------------

Every slice port lies on the slice's north edge and is registered inside
the slice within a few microns of its pin. The handshakes are the same as at
the top, with registered valid and ready on both sides, so a receiver keeps
a two-entry buffer to take one transfer a cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and raw core reset (synchronized in the slice)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - test
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - op handshake
   * - ``req_opcode``
     - in
     - 3
     - opcode
   * - ``req_ray_id``
     - in
     - 9
     - global ray ID as sent
   * - ``req_local_ray``
     - in
     - 6
     - local ray, ``ray ID div NUM_SLICES``
   * - ``req_invalid``
     - in
     - 1
     - the ray ID is invalid
   * - ``req_lane``
     - in
     - 2
     - op lane that carried the op
   * - ``req_offset_a``, ``req_offset_b``
     - in
     - 29, 29
     - offsets A and B
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - answer handshake
   * - ``rsp_lane``
     - out
     - 2
     - response lane
   * - ``rsp_data``
     - out
     - 40
     - answer, in the response format
   * - ``spill_valid``, ``spill_ready``
     - out, in
     - 1, 1
     - L1 request handshake
   * - ``spill_write``
     - out
     - 1
     - 1 for a spill write, 0 for a refill read
   * - ``spill_ray_id``
     - out
     - 9
     - global ray ID
   * - ``spill_group``
     - out
     - 8
     - group index
   * - ``spill_data``
     - out
     - 256
     - the group, for a write
   * - ``refill_valid``, ``refill_data``
     - in, in
     - 1, 256
     - a refill beat, in the order of this slice's reads; always taken
   * - ``ack_valid``
     - in
     - 1
     - one spill write of this slice was acknowledged
   * - ``cfg_widths``
     - in
     - 15
     - width table
   * - ``cfg_enable``
     - in
     - 1
     - slice enable
   * - ``all_idle``
     - out
     - 1
     - every ray of the slice is idle
   * - ``quiet``
     - out
     - 1
     - no op in the input buffer, the pipeline or the answer path, no
       spill or refill in progress, and no spill write unacknowledged

``quiet`` is 0 from the cycle after a ``req`` transfer until that op has
left the answer path, so a 1 seen two cycles or more after the last
transfer means that every op sent to the slice has completed. It is 0 in
reset, while ``all_idle`` is 1. ``cfg_widths`` and ``cfg_enable`` are
registered at the slice's pins and must change only while the slice is
quiet, which the config decoder ensures. A slice drops a config op or a
reserved opcode that reaches it, without an answer. ``spill_data`` is 0
while a refill read is presented.
