Eco revision
============

The eco revision is the routed base layout with the 577 through-bus outputs
moved along the south edge into its eastern third, in the same order and on
the same layers, and their nets routed again. It is made by a script on the
routed base database (``eco/eco.tcl``, run by ``make eco``), not by a new
pass of the flow. There is no RTL change, and in r06 no cell changed either.

The top's next floorplan needs it. The packet buffer south of the block has
grown and the inspection engines have moved, so the through bus leaves the
block in the eastern third of the south edge, and the top takes a larger
share of the port clock on the descriptor ports. The new floorplan waits on
the packet buffer's own sign-off, and until then the top is built with the
base, so both revisions ship. The clock tree, the SRAMs and every other pin are
frozen. At most 3,000 standard cells may be added or moved, and every flop
keeps its clock leaf.

The figures below are from run r06, whose layout was built by the flow at
commit 05e54a4 (RTL of 9135ec7). The outputs of the eco checks are written to
``build/ecocheck``.

Pins
----

The through bus leaves the block on two layers. The even data bits are on M7
at a 0.128 um pitch, and ``through_out_valid`` with the odd data bits on M5 at
a 0.096 um pitch. The two rows overlap along the edge, and their order along
it (by pin centre) is kept in the eco. The whole group is moved east by a
multiple of 0.192 um, the least common multiple of the M5 (0.048 um) and M7
(0.064 um) track pitches, so that every pin stays on a track of its layer.
The west end lands on the first such step at or past two thirds of the die
width. The die is 441.234 um wide, so the eastern third begins at 294.156 um.

.. list-table:: Through-bus outputs on the south edge, run r06
   :header-rows: 1

   * - Pins
     - Layer
     - Base (um)
     - Eco (um)
   * - ``through_out_data[0]`` to ``through_out_data[574]`` (even bits, 288 pins)
     - M7
     - 202.176 to 238.944
     - 294.336 to 331.104
   * - ``through_out_valid``, ``through_out_data[1]`` to ``through_out_data[575]`` (odd bits, 289 pins)
     - M5
     - 206.784 to 234.456
     - 298.944 to 326.616

The spans are the outer edges of the pin shapes. The first pin from the west
is ``through_out_data[0]`` and the last is ``through_out_data[574]``, in both
revisions. The group moved 92.160 um east (480 steps), and its west end lies
0.180 um past the bound. ``make eco-pins`` reads both final DEFs and checks
that every through-bus pin lies on the south edge at or east of the bound, in
the base's order and on the base's layer and shape, and that the 902 other
pins match the base's in name, direction, layer, shape and place. On r06 it
passes, and prints the spans above.

Port budgets
------------

A budget is the share of the ``clk`` period (1.204 ns) that the top may spend
outside the block, counted from the mean clock arrival at the block's
registers. The eco raises the two descriptor budgets, which leaves the block
less time on those ports. The SDC reads the values from ``PORT_BUDGETS``
(``base`` or ``eco``). The other ports keep their budgets, as listed in the
integration notes (Port budgets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Base
     - Eco
   * - ``desc_in_*``
     - west
     - 40% (481.6 ps)
     - 50% (602.0 ps)
   * - ``rel_out_*``
     - east
     - 45% (541.8 ps)
     - 55% (662.2 ps)

The base layout is built against the eco budgets, so that the eco should need
no timing repair.

The eco stage
-------------

The script runs in one session of the layout tool on the routed base
database, with the functional SDC at the eco budgets and propagated clocks.
Its slow and fast corners use the SS and FF libraries.

#. Timing of the base. Wires are extracted and the worst setup slack (slow
   corner) and hold slack (fast corner) are reported over all paths and for
   each port group. The master and place of every standard cell, fillers and
   taps aside, are recorded.
#. Free. The fillers are removed, and an incremental global route is opened.
#. Move. The 577 through-bus outputs are moved east as one group, as described
   under Pins. Each pin is placed on its base layer at the die boundary, and
   the script stops if a pin lands elsewhere. The wires of each pin's net are
   removed.
#. Reroute. Global and detailed routing of the nets without wires. The script
   stops if the router leaves any violation. Wires are extracted again and
   timing is reported.
#. Repair, only if setup or hold slack is negative. Up to three rounds of
   design-rule, setup (5 ps margin, no cell moves) and hold repair (1 ps
   margin, at failing ends only). Every register and every cell on a clock
   net is held untouched, and only new or resized cells are placed, with
   every other cell locked. The nets of moved cells are routed again.
#. Fill. Fillers are placed again and the supplies connected.
#. Count. Cells added, removed, resized and moved against the recorded ones,
   and nets rerouted. The script stops if cells added plus moved exceed 3,000
   or if slack is still negative.

``make eco`` then writes the final report, DEF and GDS. The SRAMs are fixed
and never touched. The clock cells and registers keep their masters and
places, and every other pin keeps its place, since only the bus pins are
moved. Clock nets are not protected from the router. It may reroute any net
near the new bus wires, and in r06 it did so on two clock leaf nets (see
Clock tree).

In r06 the slacks stayed positive after the move, so no repair round ran, and
the router ended with no violation.

Disturbance
-----------

.. list-table:: Disturbance, run r06
   :header-rows: 1

   * - Figure
     - Eco stage
     - Sign-off
     - Limit
   * - cells added
     - 0
     - 0
     -
   * - cells moved
     - 0
     - 0
     -
   * - added plus moved
     - 0
     - 0
     - 3,000
   * - cells removed, resized
     - 0, 0
     - 0, 0
     -
   * - nets rerouted
     - 577
     - 612
     -

No cell was added or moved, so there is no list of them. The eco stage counts
the nets whose wires it removed. The sign-off command counts 612, 35 more,
because the router also rerouted nets beside the new bus wires. Two of them
are clock leaf nets (see Clock tree).

Clock tree
----------

``make eco-clocks`` walks each revision's DEF from ``clk`` and ``pclk`` down
to the sinks, through buffers, delay cells, inverters and clock gates, and
compares the two revisions. A clock cell is compared by name, master and
place, a clock net by its connections and its wires, and each sink by its
leaf net.

.. list-table:: Clock tree of both revisions, run r06
   :header-rows: 1

   * - Item
     - Base
     - Eco
     - Compared
   * - clock cells
     - 1,844
     - 1,844
     - identical
   * - of which clock gates
     - 151
     - 151
     -
   * - of which buffers (root buffer, 16 SRAM clock buffers and 5 delay cells among them)
     - 1,693
     - 1,693
     -
   * - clock nets
     - 1,846
     - 1,846
     - identical connections, 2 with other wires
   * - sinks, register clock pins
     - 22,404
     - 22,404
     - same leaf net each
   * - sinks, SRAM clock pins
     - 16
     - 16
     - same leaf net each

The 12 SRAMs have 16 clock pins, since each context table has a read and a
write clock. The wires of ``clknet_leaf_0__024794_`` and
``clknet_leaf_0__024795_`` differ, near x 247.4 um, y 32.6 to 35.3 um. On
the first an M5 segment was shortened and a jog on M3 and M4 added, and on
the second one sink pin is reached at another access point. The comparison
therefore fails on r06.

The sign-off command's ``frozen`` check of the r06 eco run passed 7 of 7
items, with ``clock_tree`` at 0 changes and the 577 pin changes allowed by the
``through_out_*`` exception. The hand-off asks for identical clock nets, so
the eco script must leave the wires of clock nets alone before the comparison
can pass.

Timing at the eco budgets
-------------------------

The r06 sign-off of the eco read the SDC at the base budgets, a fault of the
sign-off configuration that was corrected at commit 3c3a7a3. Its slacks
(setup +40.8 ps at SS, hold +4.2 ps at FF) are therefore the base budgets'
figures. What r06 has at the eco budgets is the eco stage's own timing on
the eco database, on the layout tool's extraction and not the sign-off
command's. The next closure run's sign-off will time the eco database at the
eco budgets.

.. list-table:: Eco stage timing at the eco budgets, run r06 (ps)
   :header-rows: 1

   * - Paths
     - Base, setup (SS)
     - Base, hold (FF)
     - Eco, setup (SS)
     - Eco, hold (FF)
   * - all
     - +24.7
     - +4.4
     - +25.5
     - +4.4
   * - ``desc_in``
     - +37.3
     - +16.0
     - +37.4
     - +16.0
   * - ``rel_out``
     - +75.1
     - +17.1
     - +75.6
     - +17.0
   * - ``through_out``
     - +127.7
     - +59.3
     - +90.7
     - +83.7

Setup TNS is 0 in both. Paths into and out of the SRAMs are timed on their
typical-only views with a 10% derate, so the slacks over all paths are
estimates. The through-bus outputs lost 37.0 ps of setup slack to the longer
wires to the east, and kept 90.7 ps.

Equivalence
-----------

``make eco-equivalence`` writes the eco netlist from the eco database and
proves it equal to the frozen RTL. In r06 the proof passed, with all 3,882
compare points compared and no difference.

``scan_en`` and ``test_mode`` are held at 0. The scan chains are inserted
during layout, so the RTL has no scan path, and its ``scan_out`` is tied to 0.
Both inputs at 0 put the layout's scan flops on their functional inputs and
leave the clock gates to their functional enables, which is the behaviour
the RTL describes. The ``scan_out`` ports are removed from the reference and
made internal in the netlist, so they are not compared.

The 12 SRAMs are black boxes in both designs and are compared at their pins
alone. The logic that drives their 2,712 input pins is proved equal, and
their outputs are taken as free inputs common to both sides. Registers are
not paired one to one (the reference has 22,556 and the netlist 22,555). The
checker states its result under four assumptions: ``scan_en`` and
``test_mode`` at 0, the reference powering up in whatever state serves,
glitches on clocks and resets not looked for, and the boxes compared at their
pins.

The proof leaves out:

- the scan path and test mode (the gate-level scan shift simulation covers
  shifting)
- the SRAMs' contents and behaviour
- glitches on clocks and resets
- the behaviour from reset, since the reference may start in any state
- timing and the physical layout

Rerunning
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make eco``
     - the eco stage on the routed base database, then the final report, DEF and GDS
   * - ``make eco-equivalence``
     - the eco netlist against the frozen RTL
   * - ``make eco-budgets``
     - the check of the base layout at the eco budgets, from the eco stage's report
   * - ``make eco-pins``
     - the pin check on both final DEFs, and its failure on the cases in ``tests/cases``
   * - ``make eco-clocks``
     - the clock tree comparison on both final DEFs, and its failure on the cases in ``tests/cases``
   * - ``make signoff``
     - both revisions to GDS and the sign-off command on each, ``-D variant=eco`` for the eco

``make eco-pins`` and ``make eco-clocks`` build nothing and read the final
DEFs where ``make signoff`` leaves them. Their bad cases are written by
``tests/make_eco_cases.py``.
