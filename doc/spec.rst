Funchal-TRE specification
=========================

Funchal-TRE is the TCP segment reassembly engine of one 400GbE port of an
inspection stream processor. Segment descriptors arrive at up to one per core
cycle. Segments that arrive in order are released at once, and out-of-order
ones wait in per-context skip lists until the gap before them fills. Every
descriptor is released exactly once, in sequence order within its context,
either delivered or dropped with a reason. A 576-bit MAC-to-packet-buffer bus
passes through the block with one register stage.

The block is the level ``funchal_tre``, implemented flat in ASAP7 at 830 MHz.
It ships in two revisions from one frozen RTL: ``base``, and ``eco``, which
moves the through bus's south exit to the eastern third of that edge and
tightens the descriptor budgets. The base revision is also built as a 1 GHz
speed grade, ``funchal_tre_1ghz``, whose budgets, gaps and flow settings are
derived in :doc:`speed_grade`. Every layout carries spare cells, and a third
revision, ``metal``, changes two registers in the wiring layers alone on the
routed ``eco`` database, as :doc:`metal` describes. A derivative with three
engines, ``funchal_tre_e3``, is a level of its own (:doc:`derivative`).

What is seen at the ports, the registers and the reset behaviour are specified
in :doc:`interface`. The engine's pipeline is described in :doc:`engine`, the
other units in :doc:`units`, and the faults found in the plan in
:doc:`design_review`.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock ``clk``
     - 830 MHz (1.204 ns), setup uncertainty 36 ps, hold 10 ps
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``, setup uncertainty 300 ps, hold 10 ps
   * - scan shift
     - 100 MHz on both clocks, setup uncertainty 300 ps, hold 10 ps
   * - corners
     - setup and hold at SS (0.63 V, 100 C), hold also at FF, 5% OCV on cells and nets
   * - modes
     - ``func`` and ``shift``
   * - size
     - 4 engines and 12 SRAMs, at most 150,000 synthesized cells (see "Size")
   * - throughput
     - one descriptor per cycle sustained, one segment in eight out of order
       at random, no context drawn again within 32 descriptors (missed, see
       "Size")
   * - insert latency
     - at most 26 cycles from acceptance to the last write, uncontended
   * - search
     - a ninth tower read drops the segment
   * - outline
     - rectangle of about 2.5:1, long edges north and south, 50% utilization
   * - layers
     - signal and clock M1 to M7, power straps M8 and M9
   * - static IR drop
     - at most 3% per rail, with 4 mW per tower bank and 1 mW per context table
   * - threshold voltage
     - SLVT at most 28% of cells

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``tre_distributor``
     - 1
     - input register and skid buffer, engine select by context bits [95:94],
       a queue of 16 per engine, same-context hold, APB context commands,
       drop queue for descriptors that no engine takes
   * - ``tre_engine``
     - 4 (``ENGINES``)
     - context read, classification, search, trim and insert, head release,
       close, two free lists, clear sweep after reset
   * - ``tre_release_merge``
     - 1
     - a queue per engine and one for the drops, round-robin merge, output skid buffer
   * - ``tre_apb``
     - 1
     - APB slave on ``pclk``, request and acknowledge handshake to the core
   * - ``tre_registers``
     - 1
     - core-side registers, context commands, counters
   * - ``tre_through_stage``
     - 1
     - 577-bit register stage of the through bus
   * - wrappers
     -
     - ``tre_tower_bank``, ``tre_context_ram``, ``tre_clock_gate``,
       ``tre_sync``, ``tre_reset_sync``

An engine owns 64 contexts and 448 pending segments. Each context keeps its
segments as a skip list of up to four levels, with promotion probability 1/4.
A descriptor's context number carries its engine in bits [95:94]. The
distributor holds a descriptor at the head of its engine's queue while its
context has an operation in flight in that engine, so an engine serves one
operation of a context at a time and its tables have a single writer. Other
engines are not held, so release order is kept within a context and is free
across contexts.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Per engine
     - Total
     - Size (um)
   * - tower bank
     - ``fakeram7_256x256``, single port
     - 2
     - 8
     - 33.25 x 84.0
   * - context table
     - ``fakeregfile_64x64``, one read and one write port
     - 1
     - 4
     - 8.36 x 28.0

Node n (0 to 511) lives in bank n[0] at address n[8:1]. Nodes 0 to 63 are the
list heads of the engine's 64 contexts, so the heads are spread over both
banks. Nodes 64 to 511 carry segments, and free ones chain through their
level-0 next pointer.

.. list-table:: Tower word (220 of 256 bits used)
   :header-rows: 1

   * - Field
     - Bits
   * - next pointer and next start, for each level 0 to 3
     - 4 x (9 + 32)
   * - length of the level-0 next node
     - 16
   * - payload handle
     - 40
   * - own length (spare columns)
     - 16
   * - end clipped at insert (spare column)
     - 1

Pointer values 0 to 63 never name a successor, so 0 means none. A head word has
no payload, so its handle field and spare columns hold the tail shortcut: the
last node at each level (4 x 9 bits) and the end sequence of the last segment
(32 bits). The context entry holds the expected sequence E (32 bits), the
pending count (9), the top level (2) and an open flag. The macros are not
reset, so each engine clears its context entries and head words after every
core reset.

The kit ships no usable simulation model of ``fakeregfile_64x64`` (the model
has other pins than the LEF), so the project keeps its own in ``sim/``.

Size
----

The block has 4 engines and 12 SRAMs. The plan estimated about 50,000
standard cells. The locked limits plan twice that, 100,000 cells, and the
sign-off command holds the synthesized netlist, buffers and ties left out, to
1.5 times the planned figure, 150,000 cells. Placed cells have no limit, so
scan, the clock tree and timing repair are not counted against it.

Synthesis of the frozen RTL (commit 37b928c) in run r16 gives 73,123
standard cells with 4 engines, 73,016 of them without buffers and ties, and
22,406 registers. ``scripts/synth_breakdown.py`` divides the synthesized
netlist by unit. Registers and clock gates keep their hierarchical names. A
cell that synthesis names is counted with the unit whose cells it feeds, or
failing that with the unit that feeds it.

.. list-table:: Synthesized cells by unit (run r16, RTL 37b928c)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Registers
   * - queue storage: the distributor's 4 engine queues (16 descriptors each)
       and the release merge's 4 queues (8 releases each)
     - 18,660
     - 25.5%
     - 10,450
   * - engines, 4 of 11,940 to 12,130 cells
     - 48,075
     - 65.7%
     - 9,968
   * - through stage
     - 1,155
     - 1.6%
     - 577
   * - the rest: distributor and release merge outside their queues, APB
       slave, core registers, reset synchronizers, 53 cells shared between
       units
     - 5,233
     - 7.2%
     - 1,411
   * - total
     - 73,123
     - 100%
     - 22,406

Of the registers, 8,783 drive an inverter, because ASAP7 flip-flops have only
an inverted output. The 12 SRAMs are not counted.

Four engines stand. They give the 12 SRAMs of the plan and serve all 256
contexts. The 4 engines take 73,123 cells, within the limit with room to
spare. Three engines are built as a level of their own, the derivative
described in :doc:`derivative`, which took 56,914 cells in its trial synthesis
(run r14) and 63,514 with its deeper engine queues (run r15).

The block misses its sustained rate. With one segment in eight early at
random, the workload run gives 997.83 to 999.27 descriptors per 1000 cycles
over 102,400 cycles on seeds 1 to 24 (mean 998.64), and the bench prints 998
on the design file's seed and 999 on seeds 13 and 24 alone. The worst
1000-cycle window holds 929 descriptors (run r18, ``make rate-seeds``). With
exactly every eighth descriptor early the same run gives 998 to 1000 over
20,480 cycles. The goal of 1000 stays, and the miss stands in
``signoff/pending`` for every four-engine level.

The release port is the limit. The workload run offers one descriptor in
every cycle, and the block releases at most one a cycle, so each cycle in
which the release port has nothing to send leaves one more descriptor inside,
and the input waits once the queue of the engine that holds the backlog is
full. An early segment gives no release on arrival and its fill gives two or
more, and with the early segments at random such runs in one engine are long
enough to fill its queue of 16. Deeper queues absorb them. With the
derivative's queue units in the block, queues of 32 give 999.60 to 1000.00
on the same seeds and queues of 64 give 1000.00 on all 24, with no 1000-cycle
window short (``make rate-seeds RATE_QUEUE_DEPTH=64``, run r18). Queues of 64
add 18,432 registers (4 x 48 x 96), about 8,700 um2 of standard cells after
routing. At 50% utilization the core would then need about 94,000 um2
against the frozen 77,176 um2, so the rate needs a new RTL freeze, a new
outline and every revision built anew.

Clocks and resets
-----------------

``clk`` drives everything but the APB front end. ``pclk`` drives the APB slave
and its half of the request and acknowledge handshake. The two clocks are
asynchronous. The handshake is two-phase: the slave toggles its request phase
to send a request, and the core register file answers by setting its
acknowledge phase equal to it. These signals cross between the clocks:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - request phase
     - ``pclk``
     - ``clk``
     - two-flop synchronizer
   * - address, direction, write data
     - ``pclk``
     - ``clk``
     - loaded only when the request phase toggles and held until the
       acknowledge phase follows it, qualified by the synchronized request phase
   * - acknowledge phase
     - ``clk``
     - ``pclk``
     - two-flop synchronizer
   * - read data, error, response phase
     - ``clk``
     - ``pclk``
     - loaded only when the core answers, never by a reset, and held until
       the next request, qualified by the synchronized acknowledge phase
   * - core ready
     - ``clk``
     - ``pclk``
     - two-flop synchronizer (a static level between resets)

``rst_n`` and ``presetn`` each assert asynchronously and are released by a
two-flop ``tre_reset_sync`` in their own domain. All other registers use the
synchronized reset synchronously, because ASAP7's scan flip-flops have no
asynchronous reset. ``desc_in_ready``, ``rel_out_valid`` and
``through_out_valid`` are gated after their registers by the core reset
synchronizer's output, which asserts asynchronously, so that no transfer is
taken or offered on the edge at which the reset asserts when the reset comes
at least 1.2 ns before that edge (1.0 ns in the 1 GHz grade).

Scan and clock gating
---------------------

The design is full scan with 16 chains, built by location, none mixing
``clk`` and ``pclk`` registers. Flip-flops are swapped to scan flip-flops after
the floorplan and stitched after global placement. ASAP7's scan flip-flops have
only an inverted output, so each chain inverts. The reset synchronizers' flops
and the first stage of every synchronizer stay off the chains. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns; in ``func``
both are 0. Every clock gate takes ``scan_en`` or ``test_mode`` on its test
enable. Clock gates cover the through-bus data register, the tower read
registers, the predecessor registers and the queue storage.

Floorplan
---------

The outline follows from the memories and the cells at 50% utilization and an
aspect ratio of 2.5:1. Before synthesis the standard cells were estimated at
about 8,000 um2, which gave a core of about 62,560 um2 (about 395 x 158 um).
The flow instead sizes the core from the synthesized netlist, with flip-flops
counted at the size of their scan twins.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at commit 37b928c, the last change to ``rtl/``, ``sim/`` and
``design.json``, which repaired the APB handshake and the sequence compares of
the RTL first frozen at 9135ec7 on the same outline. The frozen outline is derived from the routed base design of
run r05 (commit 47f89b8), whose core is 428.382 x 171.450 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 12 macros (8 x 33.25 x 84.0 + 4 x 8.36 x 28.0)
     - 23,280.3
   * - standard cells after routing, taps included, fill and decap left out
     - 15,307.8
   * - total
     - 38,588.1
   * - core at 50% utilization: 38,588.1 / 0.5
     - 77,176.2

At 2.5:1 the core height is sqrt(77,176.2 / 2.5) = 175.70 um, or 651 rows of
0.27 um = 175.77 um. The width is 77,176.2 / 175.77 = 439.07 um, or 8,131 sites
of 0.054 um = 439.074 um. The frozen core is therefore 439.074 x 175.770 um
(77,176.0 um2, aspect 2.498:1, 50.0% full after routing). With the core inset
of 1.08 um (4 rows) on every side, the die is 441.234 x 177.930 um. The routed
base of run r05 fills its smaller core to 52.5%, since the core was sized from
the netlist before scan, the clock tree and hold repair added about 3% of area.
The flow takes the frozen outline as ``CORE_SIZE`` in its configuration.

- The tower banks form one band flush with the north edge. Each engine's two
  banks face each other across a 20 um channel, the west bank mirrored (MY)
  and the east bank unmirrored (R0), so that their pins (on M4, on the
  macro's west edge) open into the channel. Engines 0 and 1 lie west of the
  die centre and engines 2 and 3 east. The band is 8 x 33.25 + 4 x 20 = 346 um
  long, centred on the die.
- The band has no gap for the through bus. The die centre lies over the
  pin-free backs of engine 1's east bank and engine 2's west bank, and the bus
  crosses the band there on M5 and M7, above the banks' M1 to M4
  obstructions. The bus pins alternate between M5 and M7. The register stage
  sits in the south strip below the band, at the centre.
- Each context table sits south of its engine's channel, and the engine's
  other logic fills the south strip below it. Read registers sit at the read
  pins, predecessor registers and write multiplexers at the write pins, and
  only the search control under the channel's mouth.
- The distributor and the APB slave sit at the middle of the west edge, the
  release merge at the middle of the east edge. The queues of engines 2 and 3
  sit east of the centre, so that a descriptor crosses in one cycle.
- A band about 25 um high along the south edge, from the register stage to the
  east end of the eco's pin group, is kept at low density, because the eco
  reroutes the 577 through-bus outputs there.

Clock tree and power grid
-------------------------

The ``clk`` tree is built below a root buffer fixed at the die centre, and the
port's wire runs to it from the north edge. The tree builder bounds skew to
30 ps and clock-pin slew to 70 ps at SS, which keeps the slew under 60 ps at
TT. Branches behind clock gates are balanced with the rest of the tree. Port
registers stay within 30 ps of the mean arrival at every corner. The ``pclk``
tree is small and local to the west edge.

The SRAM clock pins are taken off the tree before it is built. Each then gets
a buffer of its own at the pin, fed from the latest ungated net of the
register tree that brings the pin at least 35 ps (FF, early) ahead of the mean
register arrival. The lead is the SRAM's 50 ps hold and the 10 ps hold
uncertainty, less about 35 ps of clock-to-output of the launching register at
FF, plus about 12 ps for the 5% derate on a 250 ps tree. The address and write paths into the SRAMs lose the same time in setup,
and the read paths gain it. The bank clock pins lie at the north end of the
band, up to 120 um from the nearest tree net. A bare wire there added 134 ps,
so each pin has its own buffer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.27 (one row)
   * - M8
     - horizontal straps, over the macros too
     - 0.144
     - 14.58 (54 rows), VDD and VSS 7.29 apart
   * - M9
     - vertical straps, the block's supply pins
     - 0.456
     - 7.2, VDD and VSS 3.6 apart

Each M9 strap has a via stack down to every rail it crosses and to the M4
supply stripes of the SRAMs and context tables under it. M8 runs parallel to
the rails, and a stack needs an M8 landing pad clear of every strap by the
M8 spacing (0.04 um). Each M8 strap is therefore centred between two rails,
where a strap of width w leaves 0.135 - w/2 to each neighbouring rail. At
0.144 um that is 0.063 um. At 0.2 um it was too little, and a 1.6 um strap
cut about 17 rails off their stacks. The M9 pitch puts one strap of each supply over every
context table (8.36 um wide). Rows, and so rails and stacks, end 2.7 um from a
macro's side, which keeps the stacks off the SRAMs' M4 pins while the channel
rows stay over 14 um long and get taps.

A stack's pads on the vertical layers M5 and M7 are as wide as the row of
cuts (at 0.114 um pitch) that fits in the M9 strap, up to M5's maximum of
0.48 um. The design rules forbid a width on either layer that is an even
multiple of its minimum width (0.024 um on M5, 0.032 um on M7), and M7 may be
at most 0.64 um wide. Straps of 0.544 um took five cuts and 0.48 um M5 pads,
an even multiple, which gave about 14,750 markers of rule M5.W.3 in run r05.
Straps of 0.456 um take four cuts, with M5 pads 0.366 um and M7 pads
0.374 um wide, neither a multiple of its layer's minimum width.

The block is fed over its M9 straps as block pins. The IR drop analysis adds
4 mW to each tower bank and 1 mW to each context table.

Verification
------------

The self-checking testbench (``tb/``) is written from :doc:`interface`
independently of the RTL, with its own scoreboard. The reference model
(``model/``) follows the same page and gives the occupancy estimate. The
reassembly protocol is model-checked in ``murphi/``. Sign-off is configured in
``signoff/``.
