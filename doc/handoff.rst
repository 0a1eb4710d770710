Hand-off notes
==============

.. |run| replace:: r16
.. |flow| replace:: b7ad344
.. |rtl| replace:: 37b928c

Funchal-TRE is handed to chip integration as the hardened block
``funchal_tre`` in three revisions. The base revision is the layout built from
the frozen RTL. The eco revision is the same layout with the 577 through-bus
outputs moved 92.16 um east along the south edge and their nets rerouted. The
eco adds, removes and moves no cell. Its repair round resizes 69 output
buffers of the through bus, and it routes only the nets of the moved pins and
of the resized buffers, 646 in all, so the two revisions differ only in those
pins, buffers and wires, which :doc:`eco` describes. The metal revision is the
eco layout with 17 spare gates wired into the APB slave and the register file
in M1 to M7 alone (see "Metal revision"). A 1 GHz speed grade of the base
revision is handed off as well (see "1 GHz speed grade"), and so is the
derivative with three engines (see "Three-engine derivative"). Every
configuration meets its targets but the sustained rate, which the workload
run with its early segments at random leaves at 998 descriptors per 1000
cycles against 1000, and the global route overflow before detailed routing of
the base, the 1 GHz grade and the derivative (see "Open items").

Every figure on this page comes from run |run|, built by the flow at commit
|flow| from the RTL at commit |rtl|, unless it names another run. Run |run|
built every layout, the derivative's included, from that RTL. Where a figure
comes from a stage of the flow or from a check of the project rather than from
the sign-off command, the table says so. The placement of the block on the chip
and the delivered views are described in :doc:`integration`.

Outline and pins
----------------

.. list-table:: Outline, every revision (run |run|)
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

.. list-table:: Pin groups, from the abstracts (run |run|)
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
the edge. The metal revision has the eco's pins. In run |run| ``make eco-pins``
finds the eco's through-bus outputs at the places above and its 902 other pins
at the base's.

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
     - +47.4 (``func``), +401.5 (``shift``)
     - +10.4
     - the sign-off command
   * - base
     - eco
     - +34.4
     - +10.3
     - the eco stage, before its change
   * - eco
     - eco
     - +34.6
     - +10.3
     - the eco stage, after its change
   * - eco
     - eco
     - +38.5 (``func``), +401.5 (``shift``)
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
     - 428.5 / 309.4 / 241.8
     - 429.3 / 309.9 / 242.1
   * - ``pclk`` insertion delay (ps)
     - SS / TT / FF
     - 82.7 / 59.5 / 46.2
     - 82.7 / 59.5 / 46.2
   * - ``clk`` port register farthest from the mean (ps), 1,014 registers
     - SS / TT / FF
     - 26.9 / 25.4 / 23.9
     - 27.6 / 25.9 / 24.2
   * - ``pclk`` port register farthest from the mean (ps), 80 registers
     - SS / TT / FF
     - 0.6 / 0.6 / 0.7
     - 0.6 / 0.6 / 0.7
   * - ``clk`` skew over all registers (ps)
     - SS
     - 52.9
     - 54.7
   * - worst clock pin slew (ps)
     - TT
     - 42.8
     - 45.2

The specification holds port registers within 30 ps of the mean at every
corner, which both revisions meet. At SS the farthest in both is
``u_release_merge.out_data_q[84]$_DFFE_PP_``. After routing, a stage of the
flow hangs late port-register branches one buffer higher in the tree, and
undoes the move if the farthest port register ends farther from the mean. In
the base of run |run| it moved no cell, with the port registers between -30.1
and +15.1 ps of the mean at SS on the layout tool's extraction.

Resets and the APB crossing
---------------------------

``rst_n`` resets the core clock domain and ``presetn`` the APB slave. Each may
be asserted at any time, independently of the other, with ``pclk`` running
through every core reset (see :doc:`interface`). Each is
released through a two-flop synchronizer in its own clock domain. The SDC
bounds the path from each reset pin to its synchronizer to 1.2 ns and sets no
hold requirement on it. ``desc_in_ready``, ``rel_out_valid`` and
``through_out_valid`` fall asynchronously, up to 1.2 ns (1.0 ns in the 1 GHz
grade) after ``rst_n`` falls. Their receivers (the descriptor source and sink
and the packet buffer's through-bus input) must be reset with ``rst_n``, or
take one unknown sample at that moment. The release timing seen at the ports
is given in :doc:`interface`.

``clk`` and ``pclk`` are asynchronous, and the top must treat them so. The APB
slave reaches the core registers through a two-phase request and acknowledge
handshake. Each phase crosses through a two-flop synchronizer, and the request
and response words are held stable while the other side reads them, a reset
included. Every
path between the two clocks is bounded to 1.2 ns and has no hold requirement.
The sign-off command found 1,863 crossings in run |run|, every one of a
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

.. list-table:: Scan chains, traced through the base's final netlist of run |run|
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
     - 1,485
     - complemented
   * - 15
     - ``pclk``
     - 82
     - as shifted in

Of the 22,406 registers, 22,399 are on the chains. The four flops of the reset
synchronizers and the first stages of the three level synchronizers (request,
acknowledge and core ready) are not. Each ``scan_out`` has a buffer of its
own, placed at the stitching, because the last flop of a chain also drives
logic.

The chains are stitched at placement and ordered again by clock leaf after the
clock tree. Each chain keeps its flops, and its ends lie on the leaves nearest
the mean clock arrival. In run r11, 2,131 of the 22,381 hops changed leaf. The
order of the flops along a chain is therefore that of the final netlist, not
that of placement.

In shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at
100 MHz. A full load takes 1,488 cycles. The gate-level shift check drives
both clocks in phase, changes ``scan_in`` at the falling edge and compares
``scan_out`` before the next rising edge. In run |run| it passes on the final
netlists of base, eco, metal and the grade, with 5,505 bits checked and no
error. The gate-level reset check of the same netlists finds no unknown value
in 757 samples of the control outputs.

ASAP7 scan flip-flops have only an inverted output, so every flop passes its
bit on complemented. Timing repair has also put inverters into some chains.
The polarity of the bit held in each flop is therefore set by its place in the
chain and by the inverters ahead of it, and the pattern generation must take
both from the final netlist of the revision. Setup in shift has +401.5 ps of
slack at SS in the base and +401.5 ps in the eco.

While ``test_mode`` is 1 and ``scan_en`` is 0, every clock gate is open. That
capture state is not a mode of the SDC and has not been timed.

Supplies and power
------------------

The block has one voltage domain with the supplies ``VDD`` and ``VSS``. Its
supply pins are its M9 straps, 61 of each supply, which run over the core's
height from y = 1.04 to 176.89 um.

.. list-table:: Power grid, every revision (run |run|)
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
source. The top must feed every strap.
The IR analysis adds 4 mW to each tower bank and 1 mW to each context table,
as the locked limits set.

.. list-table:: Power at TT on the workload, and static IR drop (run |run|)
   :header-rows: 1

   * - Figure
     - Base
     - Eco
   * - total power, estimate (mW)
     - 89.0
     - 89.5
   * - of it in the 12 SRAMs, estimate (mW)
     - 73.4
     - 73.4
   * - of it in standard cells: clock, sequential, combinational (mW)
     - 3.4, 7.7, 4.4
     - 3.4, 7.7, 5.0
   * - leakage (mW)
     - 1.60
     - 1.60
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

The 3% per rail is shared between the block and the top. The top's own drop
must stay within what the block leaves, which is 3% less the block's drop in
the run given:

.. list-table:: Static IR drop left to the top
   :header-rows: 1

   * - Configuration
     - Run
     - ``VDD``
     - ``VSS``
   * - base, eco, metal
     - |run|
     - 1.21%
     - 0.83%
   * - ``funchal_tre_e3``
     - |run|
     - 1.49%
     - 1.73%

The metal revision's sign-off, which ended in run r17 on its layout of run
|run|, read the eco's drops and 89.5 mW. The drop of ``funchal_tre_1ghz`` is
given with its figures below (run r17).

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
those of the abstracts committed under ``views/``, which the sign-off command
finds equal to those that ``make views`` writes from the run |run| databases.
The spare cells lie under the M1 to M7 obstruction.

Timing models
-------------

The Liberty models of each revision, at SS and at FF, were written by ``make
views`` from the run |run| databases and committed at c9d3c5e (base and eco)
and a3321de (metal), each corner in a session of its own and from the
functional SDC without its driving cells.
Their setup and hold checks carry the SDC's 5% OCV derate. Their
clock-to-output arcs and clock tree paths are nominal, and the top's own
``set_timing_derate -cell_delay`` applies to them. A top that times the models
without that derate sees every output's late arrival 5% early and its early
arrival 5% late. The abstracts and the models of run |run| pass the checks
of ``make views-lef-check`` and ``make views-liberty-check``. Compared with
flat timing of the same layout, SPEF and constraints (``make
views-timing-check``), every one of the 32 figures that the check reads at each
corner lies within 5 ps, at SS and at FF, in base, eco and metal.

The clock tree paths give the range of nominal latency from the clock pin to
every clock pin inside, the SRAMs' included. They are not the insertion delays
of "Clocks", which are means over the registers with the derates applied.

.. list-table:: Clock tree paths of the models, rising edge at 0 ps slew (run |run|, base, eco and metal)
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - 197.2 to 403.2 (eco and metal from 197.4)
     - 130.0 to 245.3 (eco and metal from 130.2)
   * - ``pclk``
     - 66.8 to 71.8 (metal to 71.9)
     - 38.5 to 42.0 (metal from 38.6)

Metal revision
--------------

The metal revision is the routed eco layout with two register changes made in
M1 to M7 alone, as :doc:`metal` describes. The chip takes it where it would
take the eco. It is signed off as ``funchal_tre-metal``, at the eco's port
budgets. Software tells it from the others by ``ID``.

.. list-table:: Registers that differ from the eco (:doc:`interface`)
   :header-rows: 1

   * - Register
     - Base and eco
     - Metal
   * - ``ID`` (0x000)
     - 0x5452_4501
     - 0x5452_4502
   * - ``PENDING_CAP`` (0x010) written 0
     - every out-of-order arrival of nonzero length is dropped (reason 4)
     - acts as 448

Its outline, pins, pin order, layers, M8 and M9 supply, cells, fill and clock
tree are those of the eco, so every table above that gives the eco holds for
it unless the table below differs. The change uses 17 of the spare cells that
every layout carries and moves no cell. Its abstract therefore equals the
eco's by checksum, and so do its SDC files. Its other views differ from the
eco's:

- The netlist has the 17 spare gates (5 NOR3, 5 NAND3, 4 OR2, an inverter, an
  AND2 and an AO21) wired into ``tre_apb`` and ``tre_registers``, in front of
  the data pins of ``apb_prdata[1:0]`` and ``pending_cap[8:6]``.
- The SPEF and the GDS carry the new wires of 58 rewired nets: the 17 gate
  outputs, 23 signals that gained a load, 5 old data nets and 13 tie nets that
  lost pins. These nets hold 945.0 um of wire against 230.9 um in the eco, and
  every other net keeps the eco's wires (``make metal-wires``).
- The Liberty models are written from the metal database. The APB inputs that
  now also drive the new gates see more load inside the block, so their setup
  checks are longer than the eco's.

Its views are committed under ``views/metal`` (commit a3321de), and ``make
views`` builds them with those of base and eco. The checks of the views pass
for it as for the eco (see "Timing models").

The metal stage times each changed path on the layout tool's extraction. The
worst of them keep +539.1 ps of setup at SS (the cap term of
``pending_cap[8]``, whose OR2 lies 33.1 um from its logic) and +67.0 ps of hold
at FF. The project's checks of run |run| pass on the metal layout: the five
revision runs pass on its RTL and fail their own checks on the eco netlist
(``make metal-cases``), the gate-level shift and reset checks pass, ``make
spares`` finds the 17 used spares connected and every other spare tied and
open, and its SLVT share is 4.1%. ``make metal-equivalence`` proves the
metal netlist equal to the revision's synthesized netlist, and that netlist
equal to the patched RTL (run r17).

The metal revision's sign-off ran on its layout of run |run| and ended in run
r17 with SIGNOFF PASS (30 checks, commit 6a3ad4b). At the eco budgets it keeps
+38.7 ps of setup at SS in ``func`` and +401.2 ps in ``shift``, +10.4 ps of
hold at FF, and its port registers lie within 27.6, 25.9 and 24.2 ps of the
mean at SS, TT and FF. The ``frozen`` check, which starts from the eco's final
DEF, finds no change to the base layers, placement, clock tree, ports, pins,
pin order, outline or the layers V7 to M9. That run's workload had exactly
every eighth descriptor early. Run r18 signed it off whole again with the
early segments at random: SIGNOFF OPEN, 29 checks passed and the workload
goal open (998, see "Open items"), with the same figures but 89.7 mW of
workload power.

1 GHz speed grade
-----------------

The speed grade ``funchal_tre_1ghz`` is the base revision implemented again
for ``clk`` at 1.000 ns (:doc:`speed_grade`). It has the base's outline, pins
in the same places and order on the same layers, supply straps, layers and
keep-outs, scan chains and clock gates, so the sections above hold for it
except where the tables below differ. Its abstract is the base's, equal by
checksum. Its cells, wires and timing differ from
the base. Its views are committed under ``views/1ghz`` (commit e69e9fa) and
built by ``make views SPEED_GRADE=1ghz``. Every figure below comes from run
r17, built by the flow at commit 84ed4a0 from the RTL at commit |rtl|, with
the spare cells of every layout.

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

The grade's whole sign-off in run r17 gave SIGNOFF PASS (29 checks), on a
workload with exactly every eighth descriptor early. Run r18 signed it off
whole again with the early segments at random: SIGNOFF OPEN, 28 checks passed
and the workload goal open (998, see "Open items"), 107.5 mW. Its
port registers lie within 47.5, 45.5 and 43.0 ps of the mean at SS, TT and
FF, within sign-off's 5% of the period (50 ps) but farther than the base's.

.. list-table:: Figures of the grade (run r17)
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, ``func`` / ``shift`` (ps)
     - +16.5 / +186.1, TNS 0, the worst from ``through_in_data[203]``
   * - hold WNS at FF (ps)
     - +10.1
   * - power at TT on the workload, estimate (mW)
     - 107.3
   * - static IR drop, ``VDD`` / ``VSS``, estimate
     - 2.15% / 2.60%, leaving 0.85% / 0.40% to the top
   * - placed cells, SLVT share (``make vt-share``)
     - 100,209, 12.6%
   * - global route overflow before detailed routing (the flow)
     - 8 tracks on 8 gcell edges of M3 (open)

The grade's models at SS and FF were written each in a session of its own,
like the base's, and pass ``make views-check SPEED_GRADE=1ghz``, every one of
the 32 figures within 5 ps of flat timing at both corners. The top derates
them as it derates the base's.

Three-engine derivative
-----------------------

The derivative ``funchal_tre_e3`` (:doc:`derivative`) is handed off as a
level of its own, for a chip that takes the block with three engines. It has
the block's ports, names, port order and layers, the metal revision's
registers, and its own outline, floorplan and layout. Its views are committed
under ``views/e3`` (commit b0ec364) and built by ``make views
LEVEL=funchal_tre_e3``, timed at the tighter of the block's two budget sets.
Every figure below comes from run |run|, built by the flow at commit |flow|
from the RTL at commit |rtl| (the sign-off command unless marked). The
derivative's whole sign-off gave ``SIGNOFF OPEN funchal_tre_e3``, 28 checks
passed and the workload goal open, in run |run| and again in run r18 with the
early segments of the workload at random. Its port registers lie within 21.3 / 11.1
/ 12.2 ps of the mean at SS / TT / FF, its worst clock pin slew is 46.3 ps at
TT, its static IR drop 1.51% on ``VDD`` and 1.27% on ``VSS``, and its
workload power 71.5 mW at TT.

Outline and pins. The die is 386.424 x 156.060 um (60,305 um2), the core
384.264 x 153.900 um inside a 1.08 um inset. The pins keep the block's order,
layers, shapes and pitches on each edge. The through-bus inputs and outputs
are centred on the north and south edges, as in the base. The west pins
(``rst_n``, the descriptor input, APB, test and scan pins) are centred
halfway between the south edge and the bottom of the tower band, about 36 um
above the south edge, because the band leaves only about 19 um beside engine
0's west bank. The released descriptors leave on the east edge, centred.

.. list-table:: Port budgets of the derivative at 1.204 ns
   :header-rows: 1

   * - Ports
     - Budget
   * - ``desc_in_valid``, ``desc_in_data``, ``desc_in_ready``
     - 50% (602 ps)
   * - ``rel_out_valid``, ``rel_out_data``, ``rel_out_ready``
     - 55% (662.2 ps)
   * - ``through_in_*``, ``through_out_*``
     - 50% (602 ps)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 50% in both modes
   * - ``apb_*``, ``scan_in[15]``, ``scan_out[15]``
     - 50% of ``pclk`` (5.0 ns)
   * - ``rst_n``, ``presetn``
     - asynchronous, the path to each synchronizer bounded to 1.2 ns

.. list-table:: Figures of the derivative (run |run|)
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, ``func`` / ``shift``, SS (ps)
     - +43.7 / +354.3
   * - hold WNS, FF (ps)
     - +10.7, of which 6 ps are kept for flat timing at the top
   * - ``clk`` insertion delay, SS / TT / FF (ps)
     - 436.5 / 314.1 / 244.8
   * - ``pclk`` insertion delay, SS / TT / FF (ps)
     - 78.8 / 56.5 / 43.8
   * - placed cells, SLVT share (``make vt-share``)
     - 86,919, 3.3%
   * - global route overflow before detailed routing (the flow)
     - 6 tracks on 5 gcell edges of M2, M3 and M4 (open)

The clock root buffer sits in the first row below the band at (193.4,
69.4) um, 8.6 um south of the die centre, which lies inside the band. The
insertion delay is the mean arrival at the registers, as for the block, and
the port budgets count from it. The IR drop takes every M9 strap as an ideal
source, like the block's.

Function. The derivative serves contexts 0 to 191. A descriptor for contexts
192 to 255 is released dropped with reason 7 and its fields as received, in
arrival order among such drops, and counts in ``DROP_COUNT`` 7. A ``COMMAND``
open or close for those contexts is refused (bit 30). ``STATUS[11:8]`` reads
3 (reset value 0x0000_0300), ``ID`` reads 0x5452_4502, and a ``PENDING_CAP``
of 0 acts as 448. Each engine queue holds 32 operations, which the
interface does not show except in the sustained rate: the workload run takes
998 descriptors per 1000 cycles over its 102,400-cycle window with one segment
in ten early at random over contexts 0 to 191, against the goal of 1000 (see
"Sustained rate" in :doc:`derivative`). Every other port and register
behaves as :doc:`interface` states.

Spare cells. 80 modules of 32 cells each lie within 24.81 um of every cell
and take 1.75% of the standard-cell area. Their inputs are tied low and their
outputs open, as in the block, except the spare flip-flops: each has its
clock pin on an ungated ``clk`` leaf net (45 nets), its data, scan input and
scan enable tied and its output open, and stays off the scan chains, so a
metal change can take a register without touching the clock tree.

The open items of the derivative are its global route overflow (6 tracks,
``e3_route_overflow``) and its sustained rate. Its locked limits hold the eco
budgets, so the sign-off command holds its SDC to them, and the block's
``eco_port_budgets`` row does not concern it.

Open items
----------

.. list-table:: Rows of the pending list (runs |run|, r17 and r18)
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
     - no global route overflow before detailed routing, for the base
     - 1 track on 1 gcell edge of M3, beside engine 3's context table
   * - ``grade_route_overflow``
     - no global route overflow before detailed routing, for the 1 GHz grade
     - 8 tracks on 8 gcell edges of M3, one track each (run r17)
   * - ``e3_route_overflow``
     - no global route overflow before detailed routing, for the derivative
     - 6 tracks on 5 gcell edges of M2, M3 and M4
   * - ``funchal_tre-*:goals:bench_descriptors_per_kcycle`` and
       ``funchal_tre_1ghz:goals:bench_descriptors_per_kcycle``
     - 1000 descriptors per 1000 cycles on the workload, one segment in eight
       early at random, for base, eco, metal and the 1 GHz grade
     - 998 over the 102,400-cycle window on the design file's seed, 997.83 to
       999.27 on seeds 1 to 24 (``make rate-seeds``, run r18)
   * - ``funchal_tre_e3:goals:bench_descriptors_per_kcycle``
     - 1000 descriptors per 1000 cycles on the derivative's workload, one
       segment in ten early at random
     - 998 over the 102,400-cycle window on the design file's seed, 996.77 to
       999.03 on seeds 1 to 24 (``make rate-seeds LEVEL=funchal_tre_e3``, run
       r18)
