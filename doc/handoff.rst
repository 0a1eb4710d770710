Hand-off notes
==============

.. |run| replace:: r11
.. |flow| replace:: 6505a25
.. |rtl| replace:: 9135ec7

Funchal-TRE is handed to chip integration as the hardened block
``funchal_tre`` in two revisions. The base revision is the layout built from
the frozen RTL. The eco revision is the same layout with the 577 through-bus
outputs moved 92.16 um east along the south edge and their nets rerouted. The
eco adds, removes, resizes and moves no cell, and it routes only the nets of
the moved pins, so the revisions differ only in those pins and in the wires of
those 577 nets, which :doc:`eco` describes. A 1 GHz speed grade of the base
revision is handed off as well (see "1 GHz speed grade").

Every figure on this page comes from run |run|, built by the flow at commit
|flow| from the RTL at commit |rtl|. Its base layout is the same as that of
run r10, equal by checksum. Where a figure comes from a stage of the
flow rather than from the sign-off command, the table says so. The placement
of the block on the chip and the delivered views are described in
:doc:`integration`.

Outline and pins
----------------

.. list-table:: Outline, both revisions (run |run|)
   :header-rows: 1

   * - Item
     - Size (um)
   * - die, origin at the south-west corner
     - 441.234 x 177.930
   * - core, inset 1.08 um on every side
     - 439.074 x 175.770

All signal pins lie on the die edge. Positions below are pin centres along
the edge, in um from the south-west corner (y on the west and east edges, x on
the north and south edges).

On the west and east edges the pins follow the order of the table from south
to north, in pairs 0.384 um apart. The first pin of each pair is on M4 and the
second on M6, 0.028 um south of the first. On the north and south edges each
layer carries its own row, with the bit number rising from west to east. M5
carries the valid bit and the odd data bits at a pitch of 0.096 um, and M7 the
even data bits at 0.128 um. Both rows are centred on the die.

.. list-table:: Pin groups, from the final DEFs (run |run|)
   :header-rows: 1

   * - Pins, in order
     - Edge
     - Layers
     - First pin
     - Last pin
   * - ``scan_out[15]`` down to ``scan_out[0]``
     - west
     - M4, M6
     - 68.460 (``scan_out[15]``)
     - 71.120 (``scan_out[0]``)
   * - ``apb_pslverr``, ``apb_pready``, ``apb_prdata[31]`` to ``[0]``,
       ``apb_pwdata[31]`` to ``[0]``, ``apb_paddr[11]`` to ``[0]``,
       ``apb_pwrite``, ``apb_penable``, ``apb_psel``
     - west
     - M4, M6
     - 71.532 (``apb_pslverr``)
     - 86.892 (``apb_psel``)
   * - ``presetn``, ``pclk``
     - west
     - M6, M4
     - 86.864 (``presetn``)
     - 87.276 (``pclk``)
   * - ``desc_in_ready``, ``desc_in_data[95]`` to ``[0]``,
       ``desc_in_valid``
     - west
     - M6, M4
     - 87.248 (``desc_in_ready``)
     - 106.092 (``desc_in_valid``)
   * - ``scan_in[15]`` to ``[0]``, ``scan_en``, ``test_mode``, ``rst_n``
     - west
     - M6, M4
     - 106.064 (``scan_in[15]``)
     - 109.520 (``rst_n``)
   * - ``rel_out_ready``, ``rel_out_data[103]`` to ``[0]``,
       ``rel_out_valid``
     - east
     - M4, M6
     - 79.020 (``rel_out_ready``)
     - 98.960 (``rel_out_valid``)
   * - ``clk``
     - north
     - M5
     - 198.636
     -
   * - ``through_in_valid``, ``through_in_data[1]``, ``[3]`` to ``[575]``
     - north
     - M5
     - 206.796 (``through_in_valid``)
     - 234.444 (``through_in_data[575]``)
   * - ``through_in_data[0]``, ``[2]`` to ``[574]``
     - north
     - M7
     - 202.192 (``through_in_data[0]``)
     - 238.928 (``through_in_data[574]``)
   * - ``through_out_valid``, ``through_out_data[1]``, ``[3]`` to ``[575]``
     - south
     - M5
     - base 206.796, eco 298.956 (``through_out_valid``)
     - base 234.444, eco 326.604 (``through_out_data[575]``)
   * - ``through_out_data[0]``, ``[2]`` to ``[574]``
     - south
     - M7
     - base 202.192, eco 294.352 (``through_out_data[0]``)
     - base 238.928, eco 331.088 (``through_out_data[574]``)

The M4 and M6 pin shapes are 0.084 x 0.024 um and 0.070 x 0.032 um, and the
M5 and M7 shapes 0.024 x 0.084 um and 0.032 x 0.070 um, each reaching in from
the edge.

Port timing
-----------

A budget is the share of the port clock's period that the top may spend
outside the block. It is counted from the mean clock arrival at the block's
registers (see "Clocks"), for the latest arrival and for the earliest, which
is 0. An input may therefore change no earlier than that mean edge and must
settle no later than the budget after it. An output changes no earlier than
the mean edge and settles no later than the period less the budget after it.
The SDC drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every output
with 10 fF. Inside the block, every connected signal port meets exactly one
cell (a buffer, delay cell or inverter) and no logic, and the flow holds the
port nets from timing repair.

.. list-table:: Port budgets, from the interface constraints
   :header-rows: 1

   * - Ports
     - Clock
     - Base
     - Eco
   * - ``desc_in_valid``, ``desc_in_data``, ``desc_in_ready``
     - ``clk``
     - 40% (481.6 ps)
     - 50% (602.0 ps)
   * - ``rel_out_valid``, ``rel_out_data``, ``rel_out_ready``
     - ``clk``
     - 45% (541.8 ps)
     - 55% (662.2 ps)
   * - ``through_in_*``, ``through_out_*``
     - ``clk``
     - 50% (602.0 ps)
     - 50% (602.0 ps)
   * - ``apb_*``
     - ``pclk``
     - 50% (5.0 ns)
     - 50% (5.0 ns)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 50% in both modes (602.0 ps in ``func``, 5.0 ns in ``shift``)
     - as base
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 50% (5.0 ns)
     - as base
   * - ``scan_en``, ``test_mode``
     - \-
     - held at 0 in ``func`` and at 1 in ``shift``
     - as base
   * - ``rst_n``, ``presetn``
     - \-
     - asynchronous (see "Resets and the APB crossing")
     - as base

.. list-table:: Timing against the budgets, setup at SS and hold at FF, 5% OCV (run |run|)
   :header-rows: 1

   * - Layout
     - Budgets
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Timed by
   * - base
     - base
     - +26.2 (``func``), +299.9 (``shift``)
     - +10.4
     - the sign-off command
   * - base
     - eco
     - +11.6
     - +10.6
     - the eco stage, before its change
   * - eco
     - eco
     - +11.7
     - +10.6
     - the eco stage, after its change
   * - eco
     - eco
     - +26.2 (``func``), +299.9 (``shift``)
     - +10.4
     - the sign-off command

The eco stage times the routed database on the layout tool's extraction, at
the eco budgets, before and after its change. Its figures for each port group
are given in :doc:`eco`. The sign-off command times each revision at its own
budgets, although it holds the SDC itself only to the locked base budgets (see
"Open items"). In run r06 the eco sign-off read the base budgets, so its eco
slacks were those of the base budgets.

Hold is repaired with a margin of 7 ps after the clock tree and 8 ps after
routing, to leave room for the 4 to 6 ps that flat timing at the chip top
takes from hold inside the block.

Paths into and out of the SRAMs are estimates, because the SRAMs' timing
views are typical only. The SDC derates their cells by 10% in place of 5%.

Clocks
------

The insertion delay below is the mean arrival of the clock edge at the
registers' clock pins, measured from the block's clock pin, midway between
early and late arrival. The port budgets count from the same mean. The top
therefore balances ``clk`` and ``pclk`` at the block's pins against these
insertion delays, at each corner.

.. list-table:: Clock arrival (run |run|)
   :header-rows: 1

   * - Figure
     - Corner
     - Base
     - Eco
   * - ``clk`` insertion delay (ps)
     - SS / TT / FF
     - 398.7 / 285.7 / 222.1
     - 399.0 / 285.9 / 222.3
   * - ``pclk`` insertion delay (ps)
     - SS / TT / FF
     - 74.2 / 52.0 / 39.6
     - 74.2 / 52.0 / 39.6
   * - ``clk`` port register farthest from the mean (ps), 1,013 registers
     - SS / TT / FF
     - 21.7 / 21.3 / 20.0
     - 21.4 / 21.1 / 19.8
   * - ``pclk`` port register farthest from the mean (ps), 79 registers
     - SS / TT / FF
     - 1.6 / 1.2 / 1.1
     - 1.6 / 1.2 / 1.1
   * - ``clk`` skew over all registers (ps)
     - SS
     - 49.5
     - 49.6
   * - worst clock pin slew (ps)
     - TT
     - 43.3
     - 43.3

The specification holds port registers within 30 ps of the mean at every
corner, which both revisions meet, the farthest being release registers at the
east edge. After routing, a stage of the flow hangs
late port-register branches one buffer higher in the tree, and undoes the
move if the farthest port register ends farther from the mean. In run |run| it
moved no cell, with the port registers between -19.7 and +20.9 ps of the mean
at SS on the layout tool's extraction.

Resets and the APB crossing
---------------------------

``rst_n`` resets the core clock domain and ``presetn`` the APB slave. Each may
be asserted at any time, independently of the other and of the clocks. Each is
released through a two-flop synchronizer in its own clock domain. The SDC
bounds the path from each reset pin to its synchronizer to 1.2 ns and sets no
hold requirement on it. The release timing seen at the ports is given in
:doc:`interface`.

``clk`` and ``pclk`` are asynchronous, and the top must treat them so. The APB
slave reaches the core registers through a four-phase request and acknowledge
handshake. Each level crosses through a two-flop synchronizer, and the request
and response words are held stable while the other side reads them. Every
path between the two clocks is bounded to 1.2 ns and has no hold requirement.
The sign-off command found 1,751 crossings in run |run|, every one of a
scheme that the configuration lists.

Scan
----

The block is full scan with 16 chains. Chains never mix clocks.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 830 MHz
     - 100 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz

.. list-table:: Scan chains, traced through both final netlists (run |run|)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Bit at ``scan_out`` after a full shift
   * - 0 to 13
     - ``clk``
     - 1,488
     - as shifted in
   * - 14
     - ``clk``
     - 1,484
     - as shifted in
   * - 15
     - ``pclk``
     - 81
     - complemented

Of the 22,404 registers, 22,397 are on the chains. The four flops of the reset
synchronizers and the first stages of the three level synchronizers (request,
acknowledge and core ready) are not.

The chains are stitched at placement and ordered again by clock leaf after the
clock tree. Each chain keeps its flops, and its ends lie on the leaves nearest
the mean clock arrival. In run |run| 2,131 of the 22,381 hops change leaf. The
order of the flops along a chain is therefore that of the final netlist, not
that of placement.

In shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at
100 MHz. A full load takes 1,488 cycles. The gate-level shift check drives
both clocks in phase, changes ``scan_in`` at the falling edge and compares
``scan_out`` before the next rising edge. It has not yet been run on the
netlists of run |run|.

ASAP7 scan flip-flops have only an inverted output, so every flop passes its
bit on complemented. Timing repair has also put inverters into some chains.
The polarity of the bit held in each flop is therefore set by its place in the
chain and by the inverters ahead of it, and the pattern generation must take
both from the final netlist of the revision. Setup in shift has +299.9 ps of
slack at SS in both revisions.

While ``test_mode`` is 1 and ``scan_en`` is 0, every clock gate is open. That
capture state is not a mode of the SDC and has not been timed.

Supplies and power
------------------

The block has one voltage domain with the supplies ``VDD`` and ``VSS``. Its
supply pins are its M9 straps, 61 of each supply, which run over the core's
height from y = 1.04 to 176.89 um.

.. list-table:: Power grid, both revisions (run |run|)
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Position (um)
   * - M9
     - vertical straps, the block's supply pins
     - 0.456
     - 7.2
     - ``VSS`` at x = 2.080 + 7.2 k, ``VDD`` at x = 5.680 + 7.2 k, k = 0 to 60
   * - M8
     - horizontal straps, inside the block
     - 0.144
     - 14.58
     - ``VSS`` centred 3.645 above the core's lower edge, ``VDD`` 7.29 above
       each ``VSS`` strap
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.27
     - on the row boundaries

The static IR drop below takes every M9 strap of a supply as an ideal source
over its whole length, because the sign-off configuration names no other
source. The top must feed every strap, and its own drop adds to the block's.
The IR analysis adds 4 mW to each tower bank and 1 mW to each context table,
as the locked limits set.

.. list-table:: Power at TT on the workload, and static IR drop (run |run|)
   :header-rows: 1

   * - Figure
     - Base
     - Eco
   * - total power, estimate (mW)
     - 89.2
     - 89.7
   * - of it in the 12 SRAMs, estimate (mW)
     - 73.4
     - 73.4
   * - of it in standard cells: clock, sequential, combinational (mW)
     - 3.7, 7.7, 4.4
     - 3.7, 7.7, 4.9
   * - ``VDD`` drop, estimate
     - 1.79% (12.5 mV), at engine 0's context table
     - 1.79% (12.5 mV)
   * - ``VSS`` drop, estimate
     - 2.17% (15.2 mV), at engine 3's context table
     - 2.17% (15.2 mV)

The SRAMs' power and the drop rest on the SRAMs' typical-only views and on the
added macro power, so both are estimates. The workload is the testbench's
``workload`` run (87.2 us at 830 MHz), and its activity comes from a
simulation without cell delays, so glitch power is left out.

Layers and keep-outs
--------------------

Signal and clock nets are routed on M2 to M7 inside the block, M1 carries the
rails and cell pins, and M8 and M9 carry only the supplies. The LEF abstract
of each revision obstructs M1 to M7 over the whole outline, and the
threshold-voltage implant layers as well. On M8 it obstructs the block's
straps, the strip under each M9 strap where the via stacks are, and the 105
fill pieces that reach up to 61 nm out from under an M9 strap. M9 holds
nothing but the supply pins and is not obstructed. The top therefore routes no
signal over the block, reaches the signal pins at the edges on their own
layers, and meets the block's power grid on the M9 straps. These blockages are
those of the abstracts that ``make views`` wrote from the run |run| databases
and that were committed at 569f429 (base) and 768e66b (eco).

Timing models
-------------

The Liberty models of each revision, at SS and at FF, were written by ``make
views`` from the run |run| databases and committed at 569f429 (base) and
768e66b (eco), each corner in
a session of its own and from the functional SDC without its driving cells.
Their setup and hold checks carry the SDC's 5% OCV derate. Their
clock-to-output arcs and clock tree paths are nominal, and the top's own
``set_timing_derate -cell_delay`` applies to them. A top that times the models
without that derate sees every output's late arrival 5% early and its early
arrival 5% late. The abstracts and the models of run |run| pass the checks
of ``make views-lef-check`` and ``make views-liberty-check``. Compared with
flat timing of the same layout, SPEF and constraints (``make
views-timing-check``), every one of the 32 figures that the check reads at each
corner lies within 5 ps, at SS and at FF, in both revisions.

The clock tree paths give the range of nominal latency from the clock pin to
every clock pin inside, the SRAMs' included. They are not the insertion delays
of "Clocks", which are means over the registers with the derates applied.

.. list-table:: Clock tree paths of the models, rising edge at 0 ps slew (run |run|, both revisions)
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - 204.2 to 387.8
     - 134.4 to 230.4
   * - ``pclk``
     - 55.9 to 64.1
     - 32.0 to 35.8

1 GHz speed grade
-----------------

The speed grade ``funchal_tre_1ghz`` is the base revision implemented again
for ``clk`` at 1.000 ns (:doc:`speed_grade`). It has the base's outline, pins
in the same places and order on the same layers, supply straps, layers and
keep-outs, scan chains and clock gates, so the sections above hold for it
except where the tables below differ. Its abstract is the base's, equal by
checksum. Its cells, wires and timing differ from
the base. Its views are committed under ``views/1ghz`` (commit 2feafa1) and built
by ``make views SPEED_GRADE=1ghz``. Every figure below comes from run r12, the grade's
fourth run, built by the flow at commit 215ca2c from the RTL at commit |rtl|.

.. list-table:: Port budgets of the grade at 1.000 ns
   :header-rows: 1

   * - Ports
     - Budget
   * - ``desc_in_valid``, ``desc_in_data``, ``desc_in_ready``
     - 40% (400 ps)
   * - ``rel_out_valid``, ``rel_out_data``, ``rel_out_ready``
     - 45% (450 ps)
   * - ``through_in_*``, ``through_out_*``
     - 50% (500 ps)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 50% in both modes (500 ps in ``func``, 5.0 ns in ``shift``)
   * - ``apb_*``, ``scan_in[15]``, ``scan_out[15]``
     - 50% of ``pclk`` (5.0 ns), as base
   * - ``rst_n``, ``presetn``
     - asynchronous, the path to each synchronizer bounded to 1.0 ns

.. list-table:: Figures of the grade (run r12, the sign-off command unless marked)
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, ``func``, SS (ps)
     - +38.6
   * - setup WNS, ``shift``, SS (ps)
     - +259.9 (the crossing bound)
   * - hold WNS, FF (ps)
     - +8.4 (an input port of the through bus)
   * - ``clk`` insertion delay, SS / TT / FF (ps)
     - 459.0 / 331.4 / 259.5
   * - ``clk`` port register farthest from the mean, SS / TT / FF (ps), 1,012 registers
     - 23.7 / 22.5 / 19.9
   * - ``pclk`` port register farthest from the mean, SS / TT / FF (ps), 79 registers
     - 0.8 / 1.0 / 1.2
   * - ``clk`` skew over all registers, SS (ps)
     - 56.7
   * - worst clock pin slew, TT (ps)
     - 43.1
   * - total power at TT on the workload at 1 GHz, estimate (mW)
     - 107.3, of it 88.1 in the 12 SRAMs with the stated power scaled to
       1 GHz (4.82 mW a tower bank, 1.21 mW a context table)
   * - leakage at TT (mW)
     - 1.68
   * - ``VDD`` / ``VSS`` drop, estimate
     - 2.15% (15.0 mV) / 2.60% (18.2 mV)
   * - placed cells, SLVT share (``make vt-share``)
     - 92,382, 13.5%
   * - global route overflow before detailed routing (the flow)
     - 3 tracks on 3 edges (open)

The grade's models at SS and FF were written each in a session of its own,
like the base's, and pass ``make views-check SPEED_GRADE=1ghz``, every one of
the 32 figures within 5 ps of flat timing at both corners. The top derates
them as it derates the base's.

Open items
----------

.. list-table:: Rows of the pending list (run |run|)
   :header-rows: 1

   * - Row
     - Requirement
     - Figure
   * - ``eco_port_budgets``
     - each revision's SDC held to that revision's port budgets (a limit of
       the sign-off command, which holds it only to the locked base budgets)
     - the eco's SDC is read at 50% and 55%, and ``make eco-budgets`` passes
       on both layouts at the eco budgets
   * - ``base_route_overflow``
     - no global route overflow before detailed routing
     - 11 tracks on 11 edges, one track each (base, runs r10 and r11)
   * - ``grade_route_overflow``
     - the same, for the 1 GHz grade
     - 3 tracks on 3 edges, one track each (run r12)
