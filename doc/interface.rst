Funchal-TRE interface
=====================

Funchal-TRE takes TCP segment descriptors on one port, keeps the out-of-order
ones in per-context skip lists, and releases every descriptor exactly once on
a second port, in sequence order within its context. A released descriptor is
either delivered, trimmed to the bytes that no earlier arrival of its context
covers, or dropped with a reason. A 576-bit bus passes through the block with
one register stage. Setup, pending caps, context commands and counters are
reached over APB.

This page states what is seen at the ports. It is written so that a testbench
can be built from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 830 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``desc_in_valid``
     - in
     - 1
     - clk
     - descriptor offered
   * - ``desc_in_data``
     - in
     - 96
     - clk
     - descriptor, format below
   * - ``desc_in_ready``
     - out
     - 1
     - clk
     - descriptor taken at the next rising edge if valid
   * - ``rel_out_valid``
     - out
     - 1
     - clk
     - released descriptor offered
   * - ``rel_out_data``
     - out
     - 104
     - clk
     - released descriptor, format below
   * - ``rel_out_ready``
     - in
     - 1
     - clk
     - sink takes the released descriptor
   * - ``through_in_valid``
     - in
     - 1
     - clk
     - bus beat valid
   * - ``through_in_data``
     - in
     - 576
     - clk
     - bus beat
   * - ``through_out_valid``
     - out
     - 1
     - clk
     - ``through_in_valid`` one cycle later
   * - ``through_out_data``
     - out
     - 576
     - clk
     - ``through_in_data`` one cycle later
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - access end and error
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - held at 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs (0 until the chains are stitched)

All clocked ports are sampled and driven at the rising edge of their clock.
Every port that switches is registered inside the block, and no input reaches
an output without a register.

Descriptor formats
------------------

.. list-table::
   :header-rows: 1

   * - Field
     - ``desc_in_data``
     - ``rel_out_data``
   * - status
     -
     - [103:96]
   * - context
     - [95:88]
     - [95:88]
   * - sequence (start)
     - [87:56]
     - [87:56]
   * - length in bytes
     - [55:40]
     - [55:40]
   * - payload handle
     - [39:0]
     - [39:0]

The context number selects the engine with bits [95:94] and the list head
with bits [93:88]. The segment covers the sequence numbers from its start up
to, but not including, start plus length. Sequence arithmetic is modulo 2^32.
Sequence a is before b when bit 31 of (a - b) is set. The payload handle is
the byte address of the first payload byte, and it is advanced modulo 2^40.

The status byte of a released descriptor:

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
     - Meaning
   * - [3:0]
     - 0
     - delivered
   * - [3:0]
     - 1
     - dropped: no payload left after trimming (old, empty or clipped to nothing)
   * - [3:0]
     - 2
     - reserved, never produced (see head release)
   * - [3:0]
     - 3
     - dropped: no free node in the engine
   * - [3:0]
     - 4
     - dropped: the context's pending count is at the pending cap
   * - [3:0]
     - 5
     - dropped: the search needed more than eight tower reads
   * - [3:0]
     - 6
     - dropped: context not open
   * - [3:0]
     - 7
     - dropped: no such engine (contexts 192 to 255 when the block has 3 engines)
   * - [3:0]
     - 8
     - dropped: pending node flushed by a context close
   * - [4]
     -
     - end clipped: a delivered segment lost its end to a pending node
   * - [7:5]
     -
     - 0

A descriptor dropped on arrival (reasons 1, 3 to 7) is released with its
context, sequence, length and handle exactly as received. A pending node
flushed by a close (reason 8) is released with its fields as stored, which are
the trimmed ones. Bit 4 is 0 in every drop.

Descriptor handshake
--------------------

A transfer takes place at every rising edge of ``clk`` at which valid and
ready are both high, on either port. The sender must hold valid and data
stable until the transfer. ``desc_in_ready`` may be high while
``desc_in_valid`` is low. ``rel_out_valid`` stays high, with the same data,
until ``rel_out_ready`` takes it. The block takes one descriptor per cycle and
can offer one released descriptor per cycle.

``rel_out_ready`` may stay low for any time. Releases then queue inside the
block, the engines stop once their queues are full, and ``desc_in_ready`` falls
when the input queues are full. Nothing is lost.

Reassembly rules
----------------

Each open context holds an expected sequence E, a pending count and a skip
list of pending segments, sorted by start. Each engine processes its
descriptors and context commands in the order in which they were accepted.
Every descriptor of an open context is classified against E and the list:

1. Old: the end is at or before E. Dropped with reason 1.
2. In order: the start is at or before E and the end is after E. The front is
   trimmed to E. When a segment is pending and the first pending start is
   before the end, the end is clipped to that start and status bit 4 is set,
   because the earlier arrival wins. The descriptor is delivered, and E moves
   to its (clipped) end. Head release then runs.
3. Out of order: the start is after E.

   a. A length of 0 is dropped with reason 1.
   b. At the pending cap the descriptor is dropped with reason 4.
   c. With all 448 nodes of the engine in use it is dropped with reason 3.
   d. If nothing is pending, or the start is at or after the end of the last
      pending segment (the tail end), the segment is appended after the last
      segment with no search and no hop limit.
   e. Otherwise the list is searched (below). A search that needs a ninth
      tower read drops the descriptor with reason 5.
   f. The segment is clipped to the gap between its predecessor's end (E if
      it has no predecessor) and its successor's start. If nothing remains it
      is dropped with reason 1. Otherwise it is inserted, with its sequence,
      length and handle trimmed alike, and status bit 4 remembered if the
      end was clipped. It is released later by head release or by a close.

Equal starts sort after the segment already pending. Bytes that an out-of-order
arrival carries beyond its successor's start are lost, and bit 4 reports it at
release. Bytes that an in-order arrival carries beyond the first pending start
are lost in the same way. A flow that stops because of such a loss is
recovered by closing the context.

Head release delivers pending segments from the front of the list while the
first one starts at E, advancing E to each one's end. It releases each segment
with its stored fields and status bit 4 as stored. Because every insert is
clipped to its gap and every in-order arrival to the first pending start, the
first pending segment never starts before E, so head release never trims and
never finds a covered segment. Reason 2 is therefore never produced.

Skip list and search
~~~~~~~~~~~~~~~~~~~~

The list of a context has levels 0 to 3. The context's top level is the
highest level that any of its pending segments has. A new segment's level is
drawn from the engine's level generator when it is inserted, so that each
further level has probability 1/4:

- The generator is a 16-bit register s, set to 0xACE1 by every core reset.
  Its next value is {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}.
- At each insertion (step f, after a successful clip) the level is taken from
  the current value, then the register steps once. The level is 0 if
  s[1:0] is not 0, else 1 if s[3:2] is not 0, else 2 if s[5:4] is not 0,
  else 3.
- Drops, appends that fail the clip, and every other operation leave the
  generator alone.

The search starts at the list head at the context's top level, with the head
counted as the first tower read. At each level, from the top down, it moves
forward while the next segment at that level starts at or before the new
start, reading each segment that it moves to (one tower read each), and then
drops one level. The last segment reached at each level is the predecessor at
that level. A search that would need a ninth read ends in a drop (reason 5).
An append reads no more than the predecessors that it rewrites, and has no
limit.

Head release after an in-order arrival reads each released segment once.

Timing of one operation
~~~~~~~~~~~~~~~~~~~~~~~

An engine takes one operation of a context at a time. The next descriptor of
the same context waits at the head of its engine's input queue until the
previous operation's last table write has landed, while other engines go on.
An insert of an engine that is otherwise idle completes its last write within
26 cycles of its acceptance. A descriptor of the same context accepted in the
next cycle is therefore released within 26 + L cycles of the insert's
acceptance, where L is the latency of an old descriptor alone in the block,
given per engine in the table below.

.. list-table::
   :header-rows: 1

   * - Latency (cycles of ``clk``, idle block, ``rel_out_ready`` high)
     - Engines 0 and 1
     - Engines 2 and 3
   * - old or in-order descriptor, from the edge at which it is accepted to
       the edge at which its release is transferred, L
     - at most 14
     - at most 12

Release order
~~~~~~~~~~~~~

- Within a context, releases leave in the order of the operations that make
  them: an in-order descriptor, then the segments that its head release
  delivers in sequence order. A close releases its flushed segments in
  sequence order.
- Between contexts, and between engines, the order is free.
- Descriptors dropped for reason 7 are released in their arrival order among
  themselves, in any order against the rest.

Throughput
~~~~~~~~~~

The block is rated to accept one descriptor in every cycle, sustained, with
``rel_out_ready`` held high, when one segment in eight arrives ahead of its
predecessor, chosen at random, which follows the next time its context is
drawn, and the descriptors are spread over the contexts of all engines with no
context drawn again within 32 descriptors (one in ten with 3 engines). The
rate that it reaches on that traffic, below the rating, is given in
:doc:`spec` ("Size") and for 3 engines in :doc:`derivative`.

APB
---

The slave follows APB3 with ``apb_pready`` and ``apb_pslverr``. An access has
a setup cycle (``apb_psel`` high, ``apb_penable`` low) and one or more access
cycles (both high) that end at the rising edge of ``pclk`` at which
``apb_pready`` is high. The master holds address, direction and write data
through the access. Byte address bits [1:0] are ignored. An address that no
register uses ends with ``apb_pslverr`` high and changes nothing. A write to
``ID`` or ``STATUS`` ends normally and changes nothing.

Registers in the APB clock domain answer in the first access cycle. Core
registers are reached through a handshake with the core clock domain, and
their accesses take a few wait cycles (about five ``pclk`` cycles). While the
core is in reset or its clear sweep runs, an access to a core register ends
with ``apb_pslverr`` high, reads 0 and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x5452_4501 (base, eco), 0x5452_4502 (metal)
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - pclk
     - 0x0000_0400
     - [0] core ready (out of reset, clear sweep done), [11:8] number of engines
   * - 0x010
     - ``PENDING_CAP``
     - RW
     - core
     - 448
     - [8:0] most pending segments that one context may hold
   * - 0x020
     - ``OPEN_SEQ``
     - RW
     - core
     - 0
     - [31:0] expected sequence given to a context by an open, taken when its
       ``COMMAND`` write is made
   * - 0x024
     - ``COMMAND``
     - RW
     - core
     - 0
     - write: [9:8] operation (1 open, 2 close), [7:0] context. Read: [31]
       busy, [30] last command refused, [9:0] last open or close written,
       refused ones included
   * - 0x040
     - ``DELIVERED_COUNT``
     - RW
     - core
     - 0
     - delivered releases
   * - 0x044 + 4 (r - 1)
     - ``DROP_COUNT`` r, r = 1 to 8
     - RW
     - core
     - 0
     - releases dropped with reason r

The counters count transfers on the released descriptor port, saturate at
0xFFFF_FFFF, and are cleared by a write of any value. A count and a transfer
in the same cycle as the clearing write leave the counter at 0.

A ``PENDING_CAP`` value above 448 acts as 448. In the base and eco revisions
a value of 0 drops every out-of-order arrival of nonzero length with reason 4.
In the metal revision a value of 0 acts as 448, as a value above 448 does. The
register reads back bits [8:0] of the value written in every revision.

Each engine applies a new ``PENDING_CAP`` from one of its operations on, no
later than the first descriptor accepted after the write's ``apb_pready``.

Context commands
~~~~~~~~~~~~~~~~

A write to ``COMMAND`` with operation 1 or 2 queues a context command, sets
busy and ends when the command is queued. The command then runs in its engine
as an operation of its context, in order with that context's descriptors, and
busy clears when it has finished. A write to ``COMMAND`` while busy is set
ends with ``apb_pslverr`` and is ignored. Operation 0 or 3 changes nothing.

- Open gives a closed context E = ``OPEN_SEQ``, an empty list and top level
  0, and marks it open. An open of an open context is refused.
- Close releases every pending segment of an open context as dropped with
  reason 8, frees its nodes, empties its list and marks it closed. A close of
  a closed context is refused.
- Any command for contexts 192 to 255 of a block with 3 engines is refused.

A refused command changes no context and sets bit 30. Every context is closed
after a core reset.

Busy clears only after the command has finished in its engine. For a close
this means that every segment that it flushes has left the engine, even while
the engine goes on with descriptors of other contexts. With ``rel_out_ready``
held high, every reason-8 release of a close is therefore transferred no later
than L rising edges of ``clk`` after the rising edge of ``pclk`` that ends a
read of ``COMMAND`` showing busy clear (L as in the latency table for the
context's engine).

A descriptor of the same context accepted before the ``COMMAND`` write's setup
cycle is processed before the command, and one accepted after the write's
``apb_pready`` is processed after it. For a descriptor accepted in between
the order is free.

Resets
------

``rst_n`` resets the core clock domain: the engines, their queues and tables,
the release path, the through-bus register and the core registers.
``presetn`` resets only the APB slave. Each asserts asynchronously and is
released through two flip-flops in its own clock domain.

Release times are counted in rising edges of the reset's own clock. Edge 1 is
the first rising edge after the reset input rises, provided that the rise
meets the setup time of the reset synchronizer before that edge. A rise that
misses it moves every figure below one edge later.

``pclk`` must run while ``rst_n`` is low and until ``STATUS`` bit 0 reads 1,
power-up included. After a core reset during which it did not, core register
accesses may be held with ``apb_pready`` low until a core reset during which it
runs.

Core reset
~~~~~~~~~~

From the moment ``rst_n`` falls, ``desc_in_ready``, ``rel_out_valid`` and
``through_out_valid`` are low, including at the edge at which it falls, when
the fall comes at least 1.2 ns (1.0 ns in the 1 GHz grade) before that edge.
The three outputs fall asynchronously. Descriptors inside the block,
pending segments, counters and through-bus beats are lost. After ``rst_n``
rises, the engines clear their context tables to closed and their list heads
to empty, which takes 64 cycles. ``desc_in_ready`` then rises at edge 68 of
``clk``, so that edge 69 is the first edge at which a descriptor is accepted.
A descriptor offered in that cycle is taken. ``through_out_valid`` follows
``through_in_valid`` again from the same cycle on: a beat offered in the first
cycle in which ``desc_in_ready`` is high is passed through.

Counting edge 1 as the first rising edge of ``pclk`` after ``rst_n`` falls, an
access to a core register that ends at edge 1, 2 or 3 completes normally, with
the value from before the reset (a write takes effect and is then cleared by
the reset). One that ends at edge 4 either completes normally in the same way
or ends with ``apb_pslverr``, and every later end has ``apb_pslverr`` while
``STATUS`` bit 0 reads 0. An access that starts after ``STATUS`` bit 0 has read
0 and then 1 completes normally. Accesses to ``ID`` and ``STATUS`` are not affected by the
core reset. A context command in progress is lost, and
``COMMAND`` reads 0 afterwards. The APB clock domain keeps its own registers.

APB reset
~~~~~~~~~

A reset of ``presetn`` alone leaves the engines, their tables, the core
registers and both descriptor ports running. An access that was in progress
is abandoned. An access may start in the first ``pclk`` cycle after
``presetn`` rises (``apb_psel`` high and ``apb_penable`` low at edge 1). Such
an access to ``ID`` or ``STATUS`` ends at edge 4, with ``apb_pready`` low at
edges 2 and 3. An access to a core register is held with ``apb_pready`` low
until the slave is out of reset and the handshake with the core has come back
in step, and then completes normally.

Scan and test
-------------

``test_mode`` and ``scan_en`` must be 0 in functional use. In scan shift both
are 1 and both clocks run at 100 MHz. The chains are inverting (scan flip-flops
have only an inverted output). ``scan_out`` is 0 in the RTL.

While ``test_mode`` is 1 and ``scan_en`` is 0, every clock gate is open, so
every gated register (queue storage, tower read and predecessor registers,
through-bus data) loads at every rising edge of ``clk``, and the descriptor
ports and the registers have no defined function. On the through bus the data
register takes ``through_in_data`` at every rising edge of ``clk``, whatever
``through_in_valid``, so that ``through_out_data`` equals the
``through_in_data`` of the cycle before. ``through_out_valid`` still follows
``through_in_valid``. Nothing is stated for the functional ports while
``scan_en`` is 1, because the flip-flops of a netlist with scan chains are then
in shift.
