Units around the engines
========================

The engines are fed by the distributor at the middle of the west edge and
drained by the release merge at the middle of the east edge. The APB slave
sits beside the distributor on ``pclk`` and reaches the core register file
through a request and acknowledge handshake. The through-bus register stage
sits in the south strip at the die centre. Every unit runs on ``clk`` except
the APB slave, and every register except the reset synchronizers' own flops
takes ``core_reset_n`` (or ``apb_reset_n``) synchronously.

Cycle counts below are rising edges of ``clk``. An event "at edge n" is
registered by that edge and is visible in the cycle after it.

Distributor
-----------

Input stage
~~~~~~~~~~~

A descriptor is taken into the input register at the edge at which
``desc_in_valid`` and ``desc_in_ready`` are both high. A skid register behind
it catches the one descriptor that can arrive while the input register is
held. ``desc_in_ready`` is a register, set when ``core_ready`` is high, the skid
register will be empty and no command is waiting. It leaves the block through
an AND gate with ``core_reset_n``, so that it falls at once when the reset
asserts.

The head of the input stage is routed by context bits [95:94] to its engine's
queue. The router keeps a credit count of 16 for each queue, spends one on
each push and regains one for each entry that the queue hands to its issue
register. A head whose queue has no credit waits, and with it the whole input
stage, which is the only back-pressure towards ``desc_in_ready``.

Engine queues
~~~~~~~~~~~~~

Each engine has its own queue unit (``g_lane[N].g_present.u_queue``, a
``tre_engine_queue``). It holds 16 operations of 96 bits, an issue register that
drives the engine's ``op_*`` inputs, the busy vector of the engine's 64
contexts and a register for the engine's completion.

.. list-table::
   :header-rows: 1

   * - Field of a queue entry
     - Bits
     - Descriptor
     - Command
   * - kind
     - [95:94]
     - 0
     - 1 open, 2 close
   * - local context
     - [93:88]
     - ``desc_in_data[93:88]``
     - ``COMMAND[5:0]``
   * - sequence
     - [87:56]
     - ``desc_in_data[87:56]``
     - ``OPEN_SEQ`` at the write
   * - length
     - [55:40]
     - ``desc_in_data[55:40]``
     - 0
   * - payload handle
     - [39:0]
     - ``desc_in_data[39:0]``
     - 0

The queues of engines 2 and 3 have one more register in front of them, so
that they can be placed east of the centre next to their engines. The wire
from the router to that register, and every wire between a queue unit and its
engine, runs from a register to a register.

Same-context hold
~~~~~~~~~~~~~~~~~

A context's busy bit is set when an operation of that context enters the
issue register and cleared by the engine's ``done_valid`` for it, which is
first registered in the queue unit. The queue head moves into the issue
register only when its context is not busy, so ``op_valid`` never needs to
fall before ``op_ready``, and ``op_ready`` reaches neither the busy vector nor
the hold check. A registered completion frees its context in the cycle in
which it is registered, one edge before the busy bit falls. ``op_ready`` still
enables the issue register and the pop of the queue head, so it must come
from a register in the engine or from shallow logic behind one.

A blocked head holds only its own engine's queue. Because each engine
produces exactly one completion per operation, an assertion in the queue unit
checks that every completion finds its context busy and that every operation
on ``op_valid`` has its busy bit set.

Context commands
~~~~~~~~~~~~~~~~

A command from the register file is held on ``command_valid`` until the
distributor takes it. While it waits, ``desc_in_ready`` is held low and the
descriptors already taken drain into their queues. The command enters the
routing stage in the first cycle in which the input register is empty and
its queue has a credit, and ``command_ready`` is high in that cycle. A descriptor taken at the same edge
enters behind it. This meets the ordering of the port specification, because
the command is taken after the ``COMMAND`` write's setup cycle and before its
``apb_pready``. The command then runs in its engine like a descriptor of its
context, under the same hold. ``command_done`` and ``command_refused`` are
registered from the engine's completion with ``done_command`` set.

Missing engine
~~~~~~~~~~~~~~

When ``ENGINES`` is 3, a descriptor for contexts 192 to 255 is sent to the
release merge through the drop register with status 7 and its fields as
received. The drop path has 8 credits. A command for such a context is
refused by the distributor itself in the cycle in which it is taken. With 4
engines the drop path is not built.

With 3 engines the RTL builds the distributor's drop register and the release
merge's drop queue of 8 releases of 104 bits with its crossing registers, and
does not build engine 3's queues. The trial synthesis of the three-engine
derivative (``make synth-breakdown`` at commit 689717b, run r14) measured the
effect against the frozen RTL with 4 engines. The release merge outside its
queues grew by 425 cells (211 registers) and the distributor outside its
queues by 384 cells (104 registers). The merge's queues took 5,371 cells
against 5,586, with one engine queue fewer and the drop queue added, and 3,372
registers in both, so the drop queue has the 843 registers of an engine's
queue. With those, the drop path holds about 1,150 registers.
:doc:`derivative` gives the whole breakdown.

Release merge
-------------

Each engine has a queue of 8 releases of 104 bits in the merge, matching the
8 credits that the engine holds after reset. Each time an entry leaves a
queue, ``release_credit`` pulses once for that engine. The distributor's drop
path has a queue of the same depth with its own credits. Releases from engines
0 and 1, and the drops, cross the die centre through a register on each side
of it, and their credits return through two registers. Releases from engines
2 and 3 go straight into their queues.

The queue heads are merged round-robin. A registered mask holds the sources
after the last one served, and the lowest-numbered of those with an entry is
served first. If none of them has one, the lowest-numbered source with an
entry is served. One release leaves the merge in each cycle.

The output stage is a register and a skid register. ``rel_out_valid`` and
``rel_out_data`` come from the output register, and ``rel_out_valid`` passes an
AND gate with ``core_reset_n``. ``rel_out_ready`` loads only the output stage.
The merge moves a release into the output stage only while the skid register
is empty, which is itself a register. A transfer strobe and the status nibble
are registered for the counters, so that the counters do not see the east
pin directly.

Credit round trip, from the edge at which the engine registers a release to
the cycle in which it sees the credit returned, with ``rel_out_ready`` high:

.. list-table::
   :header-rows: 1

   * - Source
     - Edges
   * - engines 2 and 3
     - 2
   * - engines 0 and 1, drops
     - 5

Latency
-------

The table gives the edges spent in these units on the way of a descriptor
that meets no queue and no hold. A is the acceptance edge at ``desc_in``, and
R is the edge at which the engine registers ``release_valid``.

.. list-table::
   :header-rows: 1

   * - Step
     - Engines 0 and 1
     - Engines 2 and 3
   * - ``op_valid`` registered
     - A + 2
     - A + 3
   * - ``rel_out_valid`` registered
     - R + 4
     - R + 2
   * - next operation of a context after ``done_valid`` is registered at D
     - ``op_valid`` at D + 2
     - ``op_valid`` at D + 2
   * - drop for a missing engine (``ENGINES`` = 3)
     -
     - ``rel_out_valid`` at A + 5

The latency bound L of the port specification therefore holds when the
engine registers the release of an old descriptor within 6 edges of taking it
(engines 0 and 1) or within 5 edges (engines 2 and 3).

Register access
---------------

APB slave
~~~~~~~~~

The slave decodes every access in the cycle in which ``apb_psel`` is first
seen. ``ID`` and ``STATUS`` are answered from registers in the first access
cycle. An address that no register uses, and a core register while the
synchronized ``core_ready`` is low, end in the first access cycle with
``apb_pslverr``. An access starts on ``apb_psel`` alone, so that one already in
its access phase when ``apb_reset_n`` is released is still taken.

A request is owed an answer while the request phase differs from the
synchronized acknowledge phase. A core register access sends its request by
toggling the request phase, at once if nothing is owed, otherwise once the
owed answer has come. Address bits [11:2], direction and write data are
registered at that toggle and stay unchanged until the answer. When the
synchronized acknowledge phase equals the request phase, read data and error
are taken from the register file, and ``apb_pready`` is registered high for
one cycle. If the response phase that came with them differs from the request
phase, the answer was left by a core reset, and the access ends with
``apb_pslverr`` and read data 0. If the synchronized ``core_ready`` falls while
the access waits, it ends the same way.

``apb_reset_n`` resets neither the request phase, its request words nor the
two synchronizers from ``clk``. While the synchronized ``core_ready`` is low the
request phase follows the synchronized acknowledge phase, whatever
``apb_reset_n`` does, which sets both phases equal after every core reset
during which ``pclk`` runs, power-up included.

Core register file
~~~~~~~~~~~~~~~~~~

The request phase is synchronized into ``clk``. The register file acts on a
request only while ``core_ready`` is high and only after it has seen the two
phases equal since its own reset, so a request owed from before a core reset
is never served. It serves a request in one cycle. A
``COMMAND`` write with operation 1 or 2 is answered only once the distributor
has taken the command, so the APB write ends when the command is queued. The
response registers are written with the request's phase only in the cycle that
toggles the acknowledge phase, and never while the core reset is asserted.
They have no reset, so a core reset never changes them while the slave may
take them, and a phase match that a reset makes never carries the response
phase of the request that is waiting.

The counters are 32 bits, each in two halves with a registered all-ones flag,
so that neither the carry between the halves nor the saturation needs a
compare across the word. A clearing write is registered once before it
reaches its counter, and wins over a count in the same cycle.
``pending_cap`` is registered from ``PENDING_CAP`` and limited to 448 there.

Handshake after a reset
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - APB side
     - Core side
   * - ``presetn`` alone
     - The access in progress is abandoned, and the request phase is kept.
       After the release the next core access waits until the owed answer
       has come.
     - A request in progress is served and answered as usual, a ``COMMAND``
       write included. Registers and commands are kept.
   * - ``rst_n`` alone
     - An access whose answer was seen before the synchronized ``core_ready``
       fell completes normally. Every other one ends with ``apb_pslverr``, and
       the request phase follows the acknowledge phase until ``core_ready``
       rises again.
     - Everything but the response registers is reset, a command in progress
       included, and the acknowledge phase is 0. An owed request is ignored
       until the two phases have been seen equal.

Because the core stays not ready for at least the 64 cycles of the clear
sweep, the APB side always sees ``core_ready`` fall after a core reset and
sets the phases equal before the core serves again. This needs the clear sweep
to last at least four ``pclk`` cycles (40 ns), which holds for ``clk`` up to
1.6 GHz.

Through stage
-------------

The 576 data flops are clocked through a clock gate enabled by
``through_in_valid`` and have no reset. The valid flop runs on the free clock,
so that it falls after a single beat. It takes ``through_in_valid`` only when
``pass_enable`` is high, which is ``core_ready`` delayed by one edge, so that
the first beat passed is the one offered in the first cycle with
``desc_in_ready`` high. ``through_out_valid`` passes an AND gate with
``core_reset_n``.

First transfer after each reset
-------------------------------

Let C be the edge at which ``core_ready`` is registered high, which is one edge
after the last engine's ``sweep_done``. With the sweep of 64 cycles the
simulation with a model engine gave ``desc_in_ready`` 69 cycles after ``rst_n``
rose.

.. list-table::
   :header-rows: 1

   * - Port
     - After ``rst_n``
     - After ``presetn`` alone
   * - ``desc_in_ready``
     - high from C + 1
     - not affected
   * - ``through_out_valid``
     - passes beats offered from the cycle after C + 1
     - not affected
   * - ``rel_out_valid``
     - low until a release exists
     - not affected
   * - APB, ``ID`` and ``STATUS``
     - not affected
     - from the first access cycle after ``apb_reset_n`` rises
   * - APB, core registers
     - normal once the synchronized ``core_ready`` (``STATUS`` bit 0) is 1
     - normal once the acknowledge is seen low

Synchronizers
-------------

``tre_sync`` is two flops with no reset in either stage, and the first stage
feeds only the second. Every synchronized signal is a level that its own
domain resets, so the output follows within two edges of either reset while
the clock runs, and no consumer acts on it before then. The three instances
are listed below for the crossing check. The request words and the response
words are held while the level that qualifies them is high.

.. list-table::
   :header-rows: 1

   * - Instance
     - From
     - To
     - Qualifies
   * - ``u_registers.u_request_sync``
     - ``u_apb.request``
     - ``clk``
     - ``request_write``, ``request_address``, ``request_wdata``
   * - ``u_apb.u_acknowledge_sync``
     - ``u_registers.acknowledge``
     - ``pclk``
     - ``response_rdata``, ``response_error``
   * - ``u_apb.u_core_ready_sync``
     - ``core_ready``
     - ``pclk``
     - ``STATUS`` bit 0 and the abort of a waiting access

``tre_reset_sync`` asserts its output asynchronously and releases it after
two edges of its own clock. ``u_clk_reset_sync`` gives ``core_reset_n`` and
``u_pclk_reset_sync`` gives ``apb_reset_n``.

Clock gating
------------

Every gate is a ``tre_clock_gate`` whose test enable is ``scan_en`` or
``test_mode``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
     - Gates, 4 engines
     - Gates, 3 engines
   * - queue ring entries
     - push into that entry
     - 60 in the distributor, 28 in the merge
     - 45 in the distributor, 28 in the merge (7 of them for the drops)
   * - queue head registers
     - head loaded
     - 4 in the distributor, 4 in the merge
     - 3 in the distributor, 4 in the merge
   * - issue registers
     - head moves to the issue register
     - 4
     - 3
   * - crossing registers of engines 2 and 3
     - push
     - 2
     - 1
   * - merge crossing registers, engines 0 and 1 and the drops
     - valid at the register's input
     - 4
     - 6
   * - through-bus data
     - ``through_in_valid``
     - 1
     - 1

The counts for 3 engines are those of the derivative's synthesized netlist
with the frozen queues (run r14). The drop path has 10 clock gates of its
own, and engine 3's queues, which it does not build, take 26 with 4 engines.
The derivative's own engine queues hold 32 operations (:doc:`derivative`), so
its distributor has 93 ring-entry gates in place of 45.

Size
----

A trial synthesis of these units with 4 engines, the engines left as black
boxes, gave 24,997 cells, of which 12,427 are registers. Most of the
registers are queue storage.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (approximate)
   * - distributor, four queues of 16 with issue and busy registers
     - 7,300
   * - release merge, four queues of 8, crossings and output stage
     - 4,000
   * - through stage
     - 577
   * - register file and APB slave
     - 550
