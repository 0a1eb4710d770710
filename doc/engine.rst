Engine micro-architecture
=========================

Each engine (``tre_engine``) owns 64 contexts, two tower banks (``u_bank0``,
``u_bank1``) and one context table (``u_context``). It takes one operation per
cycle from its queue in the distributor. A front pipeline reads the context
entry and the head word of every operation and finishes the operations that
need no list work. Inserts, head release, open and close run in one serial
slow unit (``u_slow``, ``tre_slow_unit``), in the order in which the engine
accepted them. Only the slow unit touches the skip lists, the two free lists
(``tre_free_list``) and the level generator (``tre_level_generator``), so drops
for a missing free node or for the hop limit follow operation order.

Storage
-------

Node ``n`` (0 to 511) is word ``n[8:1]`` of bank ``n[0]``. Nodes 0 to 63 are the
list heads, so the head of local context ``c`` is word ``c[5:1]`` of bank
``c[0]``. Pointer values below 64 never name a successor, and 0 means none.
The banks have no write mask, so every write carries a whole word. Bits 248 to
255 are always written as zero.

.. list-table:: Tower word of a pending node
   :header-rows: 1

   * - Bits
     - Field
   * - ``41L+8 : 41L``, L = 0 to 3
     - next node at level L
   * - ``41L+40 : 41L+9``
     - start sequence of that next node
   * - 179:164
     - length of the level-0 next node
   * - 219:180
     - payload handle
   * - 235:220
     - own length
   * - 236
     - end clipped at insert
   * - 247:237
     - zero

.. list-table:: Head word (nodes 0 to 63)
   :header-rows: 1

   * - Bits
     - Field
   * - 179:0
     - as in a node word: links at each level and the first node's length
   * - ``180+9L+8 : 180+9L``
     - tail shortcut: last node at level L, 0 when the level is empty
   * - 247:216
     - tail end: end sequence of the last node (valid while the pending
       count is not 0)

.. list-table:: Context entry (64-bit word of the context table)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - expected sequence E
   * - 40:32
     - pending count
   * - 42:41
     - top level
   * - 43
     - open
   * - 63:44
     - zero

Front pipeline
--------------

``op_ready`` is a flop. It is high when the sweep is done and the skid
register will be empty after the current edge, so the distributor's queue pop
and issue register never wait on the engine's classify logic. An operation is
accepted when ``op_valid`` and ``op_ready`` are both high.

An accepted operation normally has its context entry and head word read in
the same cycle, straight from ``op_context``, and moves into stage B. When B
cannot take it, because B is held or the slow unit claims the operation's
bank, it waits in the skid register instead and ``op_ready`` falls at the next
edge. The skid is issued ahead of the input, so operations keep their order,
and ``op_ready`` rises again at the edge at which the skid issues. With no
stall the front takes one operation per cycle, and the skid adds no cycle.

B waits while the macros answer. At the end of the next cycle the operation
lands in stage C. The classify compares of the table below are made in that
landing cycle, on the words at the macros' read pins, and C holds only their
outcome together with the operation and the context entry. The bank enables
and ``op_ready`` therefore do not depend on the compares. The whole head word
lands in the read register at the same edge. When C cannot take the landing,
B keeps its operation and reads both words again in every cycle in which its
bank is free, so that no landing needs a second buffer.

C finishes the operation or hands it to the slow unit, as classified.

.. list-table:: Classification at the landing
   :header-rows: 1

   * - Operation
     - Condition (in this order)
     - Outcome
   * - descriptor
     - context not open
     - drop, reason 6, in C
   * -
     - end at or before E
     - drop, reason 1, in C
   * -
     - in order, nothing pending or end before the first pending start
     - deliver trimmed to E, write E = end, in C
   * -
     - in order, end at or after the first pending start
     - slow unit: deliver clipped, then head release
   * -
     - out of order, length 0
     - drop, reason 1, in C
   * -
     - out of order, pending count at the cap
     - drop, reason 4, in C
   * -
     - out of order
     - slow unit: insert
   * - open
     - context open / closed
     - refused in C / slow unit
   * - close
     - context closed / open
     - refused in C / slow unit
   * - kind 3
     -
     - refused in C

An operation finished in C writes its release, its context entry and its done
in one cycle, and waits in C while any of the three is taken by the slow
unit or no release credit is left. A slow operation waits in C until the slow
unit is idle, which stalls the front behind it.

Slow unit
---------

The slow unit holds the job (operation fields and context entry), the head
word, four predecessor words with their node numbers, and the search position.
When the job is taken in the first cycle after its landing, the head word is
still in the read register and is copied into the head register at once.
Otherwise the head word is read again, which adds three cycles.

Insert
~~~~~~

The slow unit first checks that either free list has a node (else drop,
reason 3). A segment that starts at or after the tail end, or finds nothing
pending, is appended: its predecessor at each level is the tail node, or the
head where that level is empty, and the non-head tails up to the new node's
level are read one by one. Otherwise the list is searched from the head at the
context's top level.

A search hop takes two cycles. In the first, the address of the next node is
presented to its bank. In the second, the word is taken from the read
register, the four levels are compared with the new start at once (advance at
level L while the next node is not 0 and starts at or before the new start),
the highest level at or below the current level that can advance is picked,
and that level's pointer goes back to the bank address. Levels passed over keep
the current node and its whole word as predecessor. The head counts as the
first read, and a search that would need a ninth read drops the segment with
reason 5.

In the cycle where the search stops, the clip against the stopping node and
its level-0 successor is computed from the node's start offset and own
length, and the write plan is drawn up from the predecessors in parallel. A
segment clipped to nothing is dropped with reason 1, and the level generator
is left alone. Otherwise the plan names up to six writes:

- each distinct non-head predecessor at levels 0 to the new level, written at
  its lowest level with every level it precedes pointing to the new node,
- the head word, where the head is a predecessor at any of those levels or the
  new node becomes last at any of them (tail shortcut and tail end),
- the new node, which takes over its predecessors' links and the old
  successor's length.

The new node comes from the bank with fewer planned writes (bank 0 on a tie,
or the other bank when the first has no free node), so at most five writes
fall in one bank. Both banks write in parallel, lowest plan entry first. Each
bank forms one write word per cycle: it picks its lowest pending entry, takes
that entry's word (a predecessor, the head or the new node), and sets in it
the links to the new node, the next length and, for the head, the tail
shortcut and tail end. The first write cycle also pops the free list, steps the level generator and
writes the context entry (pending count plus one, top level raised to the new
level). An append reads its tails before the plan and takes one more cycle to
draw it up.

Head release and close
~~~~~~~~~~~~~~~~~~~~~~

Head release first delivers the in-order descriptor, trimmed to E and clipped
to the first pending start (status bit 4 when its end passed that start), and
sets E to that start. It then releases nodes while the first pending node
starts at E. Each node takes three cycles: read, wait, and a data cycle that
releases the node with its stored fields, pushes it on its bank's free list,
moves the head's links past it at every level that named it, clears tail
pointers that named it, advances E and lowers the pending count. A last cycle
writes the head word and the context entry with the top level recomputed from
the head's links.

Close walks level 0 in the same way, releasing every node with reason 8 and
its stored fields (status bit 4 clear), then writes a zero head word and a
zero (closed) context entry. Open writes a zero head word and an open entry
with E taken from the command's sequence field.

Free lists
~~~~~~~~~~

Each bank has its own free list. Nodes are handed out first from a counter
(bank b: nodes 64 + b, 66 + b, up to 510 + b, that is 224 nodes), then from a
list chained through the level-0 next pointers. The list head and its
successor are held in registers. A pop takes the head and moves the
successor up, and the new successor is then refilled by a read of the new
head's word in a cycle in which the slow unit leaves that bank free. A push
writes the freed node's word with its level-0 pointer set to the old head
(other fields zero), makes it the head and the old head its successor, and
drops any refill still in flight. A pop waits in the first write cycle when
the chosen bank's successor is still being refilled.

Ports and priorities
--------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Priority, highest first
   * - tower bank port
     - clear sweep, slow-unit write, slow-unit read, free-list refill, front
       read (from the skid, the input or a re-read by B)
   * - context table write port
     - clear sweep, slow unit, C
   * - context table read port
     - front only
   * - tower read register
     - slow-unit read, front read (free-list refills keep only their link)
   * - release output
     - slow unit release register, C
   * - done output
     - slow unit, C

The slow unit never reads and writes one bank in the same cycle. The front
plans its reads from claims that the slow unit derives from its registered
state, so a front read never meets a slow-unit access. During the search both
banks are claimed in every compute cycle, because the next bank is known only
late in that cycle.

Hazards
-------

- Same context: the distributor holds a second operation of a context until
  ``done_valid``. Done is registered no earlier than the edge at which the
  operation's last table write lands, so the next read of that context, at
  least one edge later, sees the new words.
- Read register: one 248-bit register serves both banks, and a word read in
  cycle t is in it only during cycle t+2, where every user takes it. When the
  slow unit and the front read in the same cycle, the register takes the slow
  unit's word. The front's head word is then lost, but it is used only by a job
  that starts in cycle t+2, and the slow unit is never idle two cycles after
  its own read, so that job reads the head again. Each bank also keeps the
  level-0 link of its last read in a 9-bit register for the free-list refill.
  The slow unit never waits in a cycle t+2: it issues a node read only when
  its release register will be free by the data cycle.
- Release order: a slow-unit release waiting for a credit blocks C's releases,
  so a later operation of the same context cannot overtake it.
- Free lists: one push or one pop per cycle, both from the serial slow unit.

Clear sweep
-----------

After every core reset the engine writes, for 64 cycles, context entry
``sweep_count`` as zero (closed) and, in the first 32 cycles, head word
``sweep_count`` of both banks as zero. ``sweep_done`` rises after the 64th
cycle, and ``op_ready`` rises one edge after it. The level generator restarts at
0xACE1 and both free-list counters restart at their first node.

Releases and credits
--------------------

The engine starts with ``RELEASE_CREDITS`` credits, spends one with every
``release_valid`` pulse and regains one with every ``release_credit`` pulse.
No release is issued without a credit. ``release_valid`` and ``release_data``
come from registers, with the global context ``{ENGINE_INDEX, op_context}`` in
bits 95:88.

Latency
-------

Cycle 0 is the cycle in which the operation is accepted.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - head word and context entry in C
     - 2
   * - fast outcome: context write lands, release and done registered
     - end of 2 (``release_valid`` and ``done_valid`` high in 3)
   * - slow unit starts from the head word
     - 3
   * - search read k (k = 2 to 8) presented
     - 2k - 1
   * - last compute, write plan drawn up
     - 17
   * - writes, at most five in one bank
     - 18 to 22
   * - ``done_valid`` of the worst insert
     - 24

The worst uncontended insert (eight reads, five writes in one bank) therefore
lands its last write 23 cycles after ``op_valid`` is first high, if the
operation is accepted in that cycle. With ``op_valid`` registered 2 or 3 edges
after the acceptance at ``desc_in`` (engines 0 and 1, or 2 and 3), that write
lands 25 or 26 edges after the acceptance, which meets the 26 of the port
specification with no cycle to spare. The unit testbench builds this case from
a list in which a level-3 insert has four distinct predecessors that share the
head's bank, and measures the 23 edges. An assertion in the slow unit checks that
every insert that starts from a fresh head word and does not wait for a
refill writes its last word within 20 cycles of its hand-over from C. A head
word read again adds three cycles, and a contended engine adds its waits.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Clock
   * - tower read register
     - 248
     - gated by a slow-unit or front read in the previous cycle
   * - refill links, one per bank
     - 2 x 9
     - gated by a read of that bank in the previous cycle
   * - predecessor words
     - 4 x 237
     - gated per level
   * - head word
     - 248
     - gated
   * - skid register (operation)
     - 96
     - gated while the skid is empty
   * - stage B (operation)
     - 96
     - gated by an issue
   * - stage C (operation with end, entry, outcome)
     - 128 + 44 + 9
     - gated by a landing
   * - slow-unit job, plan and release register
     - about 400
     - enable

The clock gates are ``tre_clock_gate`` instances whose test enable is
``scan_en | test_mode``. The data registers above have no reset; valid flags,
state, counters and the output handshakes are reset synchronously by
``core_reset_n``.

Size
----

A trial synthesis of one engine alone, with the project's synthesis settings
and a 1.204 ns clock at the slow corner, gave 11,248 cells, of which 2,492 are
registers. The slow unit holds about 70 percent of them.
