Three-engine derivative
=======================

The derivative ``funchal_tre_e3`` is Funchal-TRE with three engines, built as
a level of its own for a chip that takes the block with three engines. The
requirements accept this size, and rate it at the same one descriptor per
cycle with one segment in ten out of order. It
serves contexts 0 to 191 with 3 engines, 6 tower banks and 3 context tables,
9 SRAMs in all. Its units are those of the frozen RTL but for deeper engine
queues, its APB slave and core
registers carry the function of the metal revision (:doc:`metal`), and it has
its own top, outline and layout. Its sign-off configuration is
``funchal_tre_e3``.

``make final LEVEL=funchal_tre_e3`` builds the derivative in
``build/flow_e3`` on the block's stages. The flow settings that differ from
the block's are in ``flow/config_e3.mk``, which is read over
``flow/config.mk``, and the block's layouts keep their settings.

Function
--------

Every port, register and rule of :doc:`interface` holds, with the
differences below.

.. list-table::
   :header-rows: 1

   * - Item
     - Block (``eco``)
     - Derivative
   * - contexts served
     - 0 to 255
     - 0 to 191
   * - descriptor for contexts 192 to 255
     -
     - released dropped with reason 7, its fields as received
   * - ``COMMAND`` open or close for contexts 192 to 255
     -
     - refused
   * - ``STATUS[11:8]``
     - 4 (reset value 0x0000_0400)
     - 3 (reset value 0x0000_0300)
   * - ``ID``
     - 0x5452_4501
     - 0x5452_4502
   * - ``PENDING_CAP`` written with 0
     - drops every out-of-order arrival of nonzero length with reason 4
     - acts as 448
   * - throughput at one descriptor per cycle
     - one segment in eight out of order, over all contexts
     - one segment in ten out of order, over contexts 0 to 191
   * - operations each engine queue holds
     - 16
     - 32

A descriptor for contexts 192 to 255 enters no engine. The distributor puts
it into its drop register with status 7 and the context, sequence, length and
handle as received, and the release merge takes it into its drop queue of 8
releases of 104 bits. The drop path has 8 credits. Its releases cross the die
centre through a register on each side of it, and its credits return through
two registers, as those of engines 0 and 1 do. Because the path is a single
queue, reason-7 releases leave in their arrival order among themselves, in any
order against the rest. They change no context, no engine and no counter
other than ``DROP_COUNT`` 7. Like an engine queue, the drop path holds the
input stage while it has no credit left. On an idle block ``rel_out_valid`` is
registered at A + 5, A being the acceptance edge.

A ``COMMAND`` write with operation 1 or 2 for contexts 192 to 255 is taken by
the distributor and refused in the same cycle, without entering a queue. The
write ends without ``apb_pslverr`` and changes no context. ``COMMAND``
[9:0] takes the written operation and context, and once busy clears bit 30
reads 1, as for any refused command.

The derivative is a new mask set, so it takes the metal revision's late change
in its RTL rather than in metal. ``ID`` reads 0x5452_4502, and a
``PENDING_CAP`` value of 0 acts as 448 while the register still reads back the
value written.

Engine queues
-------------

The derivative's engine queues hold 32 operations where the frozen RTL's hold
16. The change was made after the outline freeze because the sustained
workload missed its goal (run r15 gives the trace and the trials). The
workload offers one descriptor each cycle and the release port takes one each
cycle, so any cycle in which the port has nothing to send leaves one more
descriptor inside the block. That backlog gathers in the queue of whichever
engine is slowest at the time, and once that queue is full the input stage
waits and ``desc_in_ready`` falls. With three engines each queue takes a third
of the traffic, so a run of searches and head releases in one engine fills
its queue of 16 while the other two stand empty. Some of those runs start on
the release side, when an engine's 8 credits are spent in releases that wait
behind the other queues of the merge.

Each queue unit holds a head register and a ring of 31 operations of 96 bits
behind it, and the router keeps a credit count of 32 for each queue.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Range
     - Reset
   * - router credit count, each engine
     - 6
     - 0 to 32
     - 32
   * - ring write and read pointers
     - 5
     - 0 to 30, wrapping to 0
     - 0
   * - ring occupancy
     - 5
     - 0 to 31
     - 0

Nothing else changes. The same-context hold, the issue register, the
crossing register of engine 2, the release merge with its round robin and 8
credits for each engine, and the output stage are the block's. A head whose
queue has no credit still holds the whole input stage. Every statement of
:doc:`interface` holds as written, the latency table and the close rule
among them, because an empty queue passes an operation to its issue register
in the same cycles as before and the release path is unchanged.

The queues add 4,608 registers (3 x 16 x 96) and their ring clock gates, so
the standard cells grow by about 1,650 um2 after routing and the frozen
outline, derived at 50% utilization, is filled to about 53%. The die area is
part of the derivative's locked limits, so the outline stays as frozen, and
the placement and route runs of r15 judge the higher density.

RTL
---

The top is made by make, not kept in ``rtl/``. ``make e3-rtl`` copies the
frozen top ``rtl/funchal_tre.sv`` and applies the committed patch
``e3/top.patch``, which changes only the module name (``funchal_tre_e3``) and
the default of ``ENGINES`` (3). The result,
``build/metal/rtl/funchal_tre_e3.sv``, stands beside the metal revision's
patched copies of ``tre_apb`` and ``tre_registers``, and is made after them,
because a new metal copy empties that folder. The same target copies the
distributor and the engine queue unit into ``build/e3/rtl`` and applies
``e3/units.patch``, which gives the engine queues their depth of 32
(``QUEUE_DEPTH``) and the router its credit count. Every patch must apply
exactly, with no offset or fuzz.

Every instance path below the top is that of the four-engine build, so the
crossings, the constraints and the scan rules apply unchanged. The frozen RTL
files are those of the RTL freeze at commit 37b928c. The design file
``e3/design.json`` lists the frozen units, the metal revision's two copies and
the derivative's top.

Testbench and model
-------------------

The design file gives the testbench the define ``TRE_E3``, and the testbench
overrides no parameter. The reference model takes the engine count
(``--engines 3``). The sign-off configuration requires the sustained workload
to reach 1000 descriptors per 1000 cycles with one segment in ten out of order,
chosen at random and spread over contexts 0 to 191. The workload run measures
over 102,400 cycles, as the block's does. The derivative's runs are listed in
the testbench's own notes, "Funchal-TRE testbench".

Sustained rate
--------------

The derivative misses the sustained rate. With one segment in ten early at
random, the workload gives 996.77 to 999.03 descriptors per 1000 cycles over
102,400 cycles on seeds 1 to 24 (mean 998.10), and the bench prints 998 on
the design file's seed and 999 on seed 4 alone. The worst 1000-cycle window of
the 24 holds 932 descriptors (run r18, ``make rate-seeds
LEVEL=funchal_tre_e3``). With exactly every tenth descriptor early the same
run gives 998 to 1000 over 20,480 cycles (``descriptors_per_kcycle_evenly_spaced``).
The goal stays at 1000 and the miss stands in ``signoff/pending``.

The release port is the limit. With a descriptor offered in every cycle and
every descriptor giving one release, the port is loaded to exactly its
capacity. An early segment gives no release when it arrives and its fill gives
two or more, so the releases that an engine has to send come in bursts, and
the round-robin merge gives the engine only its third of the port while the
others have work. Every cycle in which the port has nothing to send leaves
one more descriptor inside the block, and once an engine's queue is full that
descriptor comes back as a cycle in which ``desc_in_ready`` is low. Early
segments at random come in longer runs in one engine than evenly spaced ones,
so the swings are larger. Over the 24 windows the port idled for 4,957 cycles
and the input stalled for 4,673 in 1,696 events, and at every stall the head's
engine queue held 31 or 32 operations (``make e3-rate-trace``, run r18). The
slow units are busy 43 to 47% of cycles, so they are not the limit.

Deeper queues shorten the stalls. With the early segments at random, queues
of 64 give 998.65 to 999.90 on the same seeds and queues of 128 give 999.33
to 1000.00, 1000 printed on 22 of 24 (``make rate-seeds LEVEL=funchal_tre_e3
RATE_QUEUE_DEPTH=128``, run r18). Queues of 128 add 27,648 registers (3 x 96
x 96), about 13,000 um2 of standard cells, which the frozen die of 60,305
um2 cannot take at the plan's utilization. A merge that serves the fullest
queue first would drain the backlog, and fails the close rule of
:doc:`interface` (design review E3). The four-engine block misses its own
rating in the same way (:doc:`spec`, "Size").

Size
----

The derivative was synthesized as a trial at commit 689717b and divided by
unit as the block is (``make synth-breakdown LEVEL=funchal_tre_e3``, run
r14). The four-engine figures are those of the frozen RTL in the
specification's "Size" section (run r06).

.. list-table:: Synthesized cells by unit, three engines (run r14, commit 689717b) and four (run r06, RTL 9135ec7)
   :header-rows: 1

   * - Unit
     - Part
     - 3 engines, cells
     - Registers
     - 4 engines, cells
     - Registers
   * - queue storage
     -
     - 15,054
     - 8,632
     - 18,698
     - 10,450
   * -
     - distributor's engine queues
     - 9,683
     - 5,260
     - 13,112
     - 7,078
   * -
     - release merge's queues
     - 5,371
     - 3,372
     - 5,586
     - 3,372
   * - engines
     -
     - 34,633
     - 7,476
     - 46,622
     - 9,968
   * -
     - engine 0
     - 11,534
     - 2,492
     - 11,652
     - 2,492
   * -
     - engine 1
     - 11,602
     - 2,492
     - 11,653
     - 2,492
   * -
     - engine 2
     - 11,497
     - 2,492
     - 11,682
     - 2,492
   * -
     - engine 3
     - 0
     - 0
     - 11,635
     - 2,492
   * - through stage
     -
     - 1,155
     - 577
     - 1,155
     - 577
   * - the rest
     -
     - 6,072
     - 1,724
     - 5,352
     - 1,409
   * -
     - distributor outside its queues
     - 1,088
     - 321
     - 704
     - 217
   * -
     - release merge outside its queues
     - 2,268
     - 856
     - 1,843
     - 645
   * -
     - APB slave and core registers
     - 2,644
     - 541
     - 2,725
     - 541
   * -
     - reset synchronizers, top level
     - 17
     - 6
     - 22
     - 6
   * -
     - shared between units, not attributed
     - 55
     - 0
     - 58
     - 0
   * - total
     -
     - 56,914
     - 18,409
     - 71,827
     - 22,404

Three engines take 79.2% of the cells and 82.2% of the registers of four.
The drop path that three engines build shows outside the queues, where the
release merge grows by 425 cells and the distributor by 384, and in the
merge's queues, which keep their 3,372 registers with one engine queue fewer
and the drop queue added. Synthesis itself counts 56,923 cells and 18,409
registers. Its standard cells take 9,385.3 um2, which is its total of
26,584.6 um2 less the 17,199.3 um2 that its timing models give the 9 macros.
The block's netlist of the frozen RTL, the one laid out in run r13, has
11,790.1 um2 counted the same way.

With the engine queues of 32 (run r15, RTL of commit 1ce3879), synthesis
counts 63,514 cells and 23,029 registers, and its standard cells take
11,037.7 um2. The distributor's engine queues take 16,539 cells and 9,877
registers where they took 9,683 and 5,260, and every other unit is within 2%
of the table. Three engines then take 88.4% of the cells and 102.8% of the
registers of four.

The plan estimated about 58,000 cells and 12,150 um2 of standard cells after
routing, 81% of the base's 15,000 um2. The 9 macros take 17,460 um2
(6 x 33.25 x 84.0 + 3 x 8.36 x 28.0). At 50% utilization that gives a core of
(17,460 + 12,150) / 0.5 = 59,220 um2, about 385 x 154 um at 2.5:1, and with
the 1.08 um inset a die of about 60,400 um2. The first floorplan of run r14,
sized from the synthesized netlist at 50% and 2.5:1 with flip-flops counted as
their scan twins (10,727 um2 of cells), has a core of 375.41 x 150.12 um.

The locked limits plan 80,000 cells, twice the plan's 50,000 for four
engines scaled to 80%. The sign-off command holds the synthesized netlist,
buffers and ties left out, to 1.5 times that, 120,000 cells. No die area is
locked from the estimate.

Port budgets
------------

The derivative takes the tighter of the block's two budget sets, which the
constraints call the eco budgets (``PORT_BUDGETS=eco``). The flow repairs
against them and sign-off times them, as the locked limits require. The
derivative therefore meets the port timing of either top, and a later move of
the through-bus outputs, made on its routed database by the same kind of
script as the eco, would need no retiming of its ports.

.. list-table:: Port budgets at 1.204 ns
   :header-rows: 1

   * - Ports
     - Share
     - Outside the block (ps)
   * - ``desc_in_*``
     - 50%
     - 602
   * - ``rel_out_*``
     - 55%
     - 662.2
   * - ``through_in_*``, ``through_out_*``
     - 50%
     - 602
   * - ``apb_*``
     - 50% of ``pclk``
     - 5,000
   * - every port in ``shift``
     - 50% of 10 ns
     - 5,000

Pins
----

The pins are placed as the requirements place them, by the block's pin
script.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place and layers
   * - ``through_in_*``
     - north
     - centred on the die, alternating M5 and M7
   * - ``through_out_*``
     - south
     - centred on the die, alternating M5 and M7
   * - ``clk``
     - north
     - M5, beside the bus, 22 um west of the centre
   * - ``desc_in_*``, ``apb_*``, ``pclk``, ``presetn``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - centred on the strip below the band, M4 and M6
   * - ``rel_out_*``
     - east
     - centred on the edge, M4 and M6

The scan chains are the block's 16. The west-edge pins are centred halfway
between the south edge and the bottom of the band (``WEST_PINS_BELOW_BAND``),
where the block centres them on the edge, because the band leaves only
about 19 um of the core beside engine 0's west bank on the planned outline
(about 15 um on the first floorplan).

Floorplan
---------

The tower banks form one band flush with the north edge, 6 x 33.25 + 3 x 20 =
259.5 um long. Each engine's banks face each other across its 20 um channel,
the west bank mirrored and the east bank as drawn. The macro placement is the
block's, unchanged.

The RTL fixes which engines lie on which side of the die centre. The
distributor gives crossing registers only to engines 2 and up, and the release
merge to engines 0 and 1 and the drop path, so engines 0 and 1 lie west of
the centre and engine 2 east. The band therefore starts two engine widths
(2 x 86.5 = 173 um) west of the centre, as the block's does, and its middle
lies 43.25 um west of the centre.

.. list-table:: Band, um from the die centre, east positive
   :header-rows: 1

   * - Engine
     - West bank
     - Channel
     - East bank
   * - 0
     - -173.0 to -139.75
     - -139.75 to -119.75
     - -119.75 to -86.5
   * - 1
     - -86.5 to -53.25
     - -53.25 to -33.25
     - -33.25 to 0
   * - 2
     - 0 to 33.25
     - 33.25 to 53.25
     - 53.25 to 86.5

The through bus crosses the band on M5 and M7 over the abutting pin-free backs
of engine 1's east bank and engine 2's west bank, 66.5 um wide, against the
bus's 36.8 um on M7. A band centred on the die would have put engine 1's
channel under the bus.

The context tables, the distributor, the release merge, the register stage
and the APB slave keep the block's places relative to their engines and
edges. The low-density strip along the south edge is kept, so that the eco's
kind of pin move stays possible. The floorplan check takes the engine count
(``FLOORPLAN_ENGINES``) and the rule for the west pins from the settings, and
requires three engines with their banks, three context tables and nine
macros, engine 1's east bank and engine 2's west bank meeting at the centre,
and every west-edge pin below the band.

Clock tree
----------

On this shorter die the centre lies inside the band. The root buffer
therefore goes to the first row below the macro over the centre, where the
block's root sits at the centre itself. The SRAM clock taps, the window for
the port registers and the rest of the tree are the block's.

Spare cells
-----------

The spare cells follow the block's rules in :doc:`metal`. Every cell lies
within 30 um of a module, the modules take 1 to 3% of the cell area, and the
cells are RVT, named ``spare_*``, with inputs tied and outputs open, and held
from repair and resizing.

The spare flip-flops are the exception. Each has its clock pin on an ungated
``clk`` leaf net that the clock tree builds, its data, scan input and scan
enable tied, and its output open, so that a later metal change can take a
register without touching the clock tree. They stay off the scan chains, so
that a spare taken later leaves the chains and their patterns unchanged. The
setting is ``SPARE_FLOP_CLOCK = leaf`` in ``flow/config_e3.mk``. ``make
spares`` holds the derivative alone to this rule, and its written cases of a
spare flip-flop on a gated clock and on a missing clock must fail.

Frozen outline
--------------

The outline is derived from the derivative's first routed design by the
method of the specification's "Frozen outline" section, at 50% utilization
after routing and 2.5:1 with the long edges north and south. The first routed
design (run r14, commit 3fb0e0e) had the core that the floorplan sized from
the netlist, 375.408 x 150.120 um, which it filled to 52.5% after routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 9 macros (6 x 33.25 x 84.0 + 3 x 8.36 x 28.0)
     - 17,460.2
   * - standard cells after routing, taps included, fill and decap left out
     - 12,109.2
   * - total
     - 29,569.4
   * - core at 50% utilization: 29,569.4 / 0.5
     - 59,138.9

At 2.5:1 the core height is sqrt(59,138.9 / 2.5) = 153.80 um, or 570 rows of
0.27 um = 153.900 um. The width is 59,138.9 / 153.900 = 384.27 um, or 7,116
sites of 0.054 um = 384.264 um. The frozen core is therefore 384.264 x
153.900 um (59,138.2 um2, aspect 2.497:1). With the core inset of 1.08 um on
every side, the die is 386.424 x 156.060 um, 60,305.3 um2. The plan's
estimate was a core of about 385 x 154 um and a die of about 60,400 um2. The
flow takes the frozen outline as ``CORE_SIZE`` in ``flow/config_e3.mk``.

First pass
----------

Run r14 built the derivative, with the frozen engine queues of 16, on the
frozen outline and signed it off whole at
commit 4eae86b (run G, recorded in ``runs/signoff.csv``), with
``SIGNOFF OPEN``. Every check of the function, logic, layout, decks and
timing passed. Two targets are open in ``signoff/pending``: the sustained
workload (998 descriptors per 1000 cycles against 1000, with exactly every
tenth descriptor early) and the global route
overflow (1 track). The run record gives the runs, the worst paths and the figures
against the block.

.. list-table:: Run r14, sign-off of ``funchal_tre_e3``
   :header-rows: 1

   * - Item
     - Target
     - Result
   * - setup at SS, func / shift
     - 0 ps
     - +48.8 / +328.0 ps
   * - hold at FF
     - 0 ps, 6 ps of margin for the top
     - +10.6 ps
   * - port registers from the mean clock arrival, SS / TT / FF
     - 30 ps
     - 16.7 / 13.1 / 10.3 ps
   * - port budgets
     - the tighter set
     - met (sign-off's timing at 50% and 55%)
   * - throughput, exactly every tenth descriptor early
     - 1000 per 1000 cycles
     - 998 (open); 990 with every eighth, for information
   * - synthesized cells, buffers and ties aside
     - at most 120,000
     - 56,843
   * - placed cells, utilization
     -
     - 74,800, 50.1%
   * - static IR drop
     - 3%
     - 1.51% (an estimate on the SRAMs' stated power)
   * - power at TT, workload
     -
     - 69.5 mW, 55.1 in the macros (an estimate)
   * - SLVT share
     - 28%
     - 2.7%
   * - global route overflow
     - none
     - 1 track on 1 edge (open)
   * - spare cells
     - 30 um reach, 1 to 3% of the area
     - 80 modules, 24.81 um, 2.11%, 80 flip-flops on 40 ungated leaves
   * - DRC, LVS
     - no markers beyond stock, clean
     - 0 beyond stock, passed

The throughput miss was first put down to the release path of the frozen
RTL. The trace of run r15 found instead that the backlog runs out of room in
one engine's input queue at every stall (see "Engine queues"), and the
second pass below deepened those queues. The placement target of the
derivative is 56% (``PLACE_DENSITY`` in ``flow/config_e3.mk``) where the
block's is 62%, because the band's offset crowds engines 0 and 1 and the
distributor into the west half of the south strip. Cells are kept 2.7 um off
the context tables' sides and bottom (``CONTEXT_TABLE_HALO``), where the
wires from the channel mouth turn around the tables.

Second pass
-----------

Run r15 traced the workload's stalls to the engine input queues, deepened
them to 32 operations (see "Engine queues"), and built the derivative again
on the frozen outline with one floorplan change: no cell within 30 um east of
the band's end and 40 um of the north edge (``EAST_BANK_KEEPOUT``), where
engine 2's logic had spread and its wires crossed the east bank in the row
above it. Run D was signed off whole with ``--record`` at commit 387f95a.
It gave ``SIGNOFF PASS funchal_tre_e3`` with 29 checks passed. The run record gives the trace, the trials, the layout runs
and the worst paths.

.. list-table:: Run r15 D against run r14 G
   :header-rows: 1

   * - Item
     - Target
     - r14 G, queues of 16
     - r15 D, queues of 32
   * - setup at SS, func / shift
     - 0 ps
     - +48.8 / +328.0 ps
     - +38.7 / +367.8 ps
   * - hold at FF
     - 0 ps, 6 ps of margin for the top
     - +10.6 ps
     - +11.8 ps
   * - port registers from the mean clock arrival, SS / TT / FF
     - 30 ps
     - 16.7 / 13.1 / 10.3 ps
     - 17.2 / 14.0 / 13.9 ps
   * - throughput, exactly every tenth descriptor early
     - 1000 per 1000 cycles
     - 998; 990 with every eighth
     - 1000; 996 with every eighth
   * - synthesized cells, buffers and ties aside
     - at most 120,000
     - 56,843
     - 63,393
   * - placed cells, standard-cell area, utilization
     -
     - 74,800, 11,989 um2, 50.1%
     - 85,593, 14,302 um2, 54.0%
   * - die area
     - at most 60,310 um2
     - 60,305 um2
     - 60,305 um2
   * - static IR drop
     - 3%
     - 1.51% (an estimate)
     - 1.51% (an estimate)
   * - power at TT, workload
     -
     - 69.5 mW (an estimate)
     - 71.0, of it 55.1 in the 9 SRAMs; leakage 1.23 mW (an estimate)
   * - SLVT share
     - 28%
     - 2.7%
     - 6.6%
   * - global route overflow
     - none
     - 1 track on 1 edge (open)
     - 3 tracks on 3 edges (open)
   * - spare cells
     - 30 um reach, 1 to 3% of the area
     - 24.81 um, 2.11%
     - 24.81 um, 1.77%
   * - DRC, LVS
     - no markers beyond stock, clean
     - 0 beyond stock, passed
     - 0 beyond stock, passed

The deeper queues fill the frozen outline to 54.0% where it was derived at
50%, since the die area is locked. Placement at the derivative's 56% target
still spread the queues along the south strip, and the routed setup slack
stayed positive. Run D left the global route overflow open with three
single-track edges where the queues' wires pass east.

Run r16
-------

Run r16 built the derivative again on the frozen outline, from the RTL freeze
at commit 37b928c with the flow at commit b7ad344, with each engine's channel
held at 50% during global placement (``CHANNEL_DENSITY``). Its whole sign-off
with ``--record`` gave ``SIGNOFF OPEN funchal_tre_e3``: 28 checks passed and
the workload goal is open (999 against 1000 with exactly every tenth
descriptor early, 998 with the early segments at random, see "Sustained
rate"). Port
registers lie within 21.3 / 11.1 / 12.2 ps of the mean at SS / TT / FF, the
worst clock pin slew is 46.3 ps at TT, the static IR drop 1.51% on VDD and
1.27% on VSS (an estimate on the SRAMs' stated power), the workload's power
71.5 mW at TT (55.1 in the macros), 65,075 cells synthesized and 54.3%
utilization; DRC has no marker beyond stock and LVS passes.
Run r18 signed the same layout off again whole with ``--record``, with the
early segments of the workload at random: ``SIGNOFF OPEN funchal_tre_e3``,
28 checks passed and the workload goal open at 998, with every figure above
unchanged but the workload's power, 71.4 mW.

.. list-table:: Run r16, ``funchal_tre_e3``
   :header-rows: 1

   * - Item
     - Target
     - Result
   * - setup at SS, func / shift
     - 0 ps
     - +43.7 / +354.3 ps
   * - hold at FF
     - 0 ps, 6 ps of margin for the top
     - +10.7 ps
   * - placed cells (``make vt-share``)
     -
     - 86,919
   * - SLVT share
     - 28%
     - 3.3%
   * - global route overflow
     - none
     - 6 tracks on 5 edges (open)
   * - spare cells
     - 30 um reach, 1 to 3% of the area
     - 80 modules, 24.81 um, 1.75%, 80 flip-flops on 45 ungated leaves
   * - scan shift and reset at gate level
     - no error, no unknown value
     - 16 chains, the longest of 1,530 flops, 5,552 bits and 757 samples

Four of the six overflow tracks lie in the south strip below the through
stage, where the queues' wires pass east, and the row stays open.
