Eco revision
============

The eco revision is the routed base layout with the 577 through-bus outputs
moved along the south edge into its eastern third, in the same order and on
the same layers, and their nets routed again. It is made by a script on the
routed base database (``eco/eco.tcl``, run by ``make eco``), not by a new
pass of the flow. There is no RTL change. In r16 the eco adds, removes and
moves no cell, and its repair round resizes 69 output buffers of the through
bus. Only the nets that the eco frees get new wires, and every other net keeps
the wires of the base.

The top's next floorplan needs it. The packet buffer south of the block has
grown and the inspection engines have moved, so the through bus leaves the
block in the eastern third of the south edge, and the top takes a larger
share of the port clock on the descriptor ports. The new floorplan waits on
the packet buffer's own sign-off, and until then the top is built with the
base, so both revisions ship. The clock tree, the SRAMs and every other pin are
frozen. At most 3,000 standard cells may be added or moved, and every flop
keeps its clock leaf.

The figures below are from run r16, whose layouts were built by the flow at
commit b7ad344 from the RTL at commit 37b928c, with the spare cells of
:doc:`metal` in every layout. Figures of runs r10 and r11 are marked with their
run. The outputs of the eco checks are written to ``build/ecocheck``.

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

.. list-table:: Through-bus outputs on the south edge, run r16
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
pins match the base's in name, direction, layer, shape and place. On r16 it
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
   removed. The flow holds every port net from repair, and the eco releases
   the moved outputs' nets, since their wires now run to the eastern third.
#. Reroute. Global and detailed routing of the nets without wires. Every net
   that keeps its wires is marked special while the two routers run, so that
   neither routes it again and the new wires must find room beside its fixed
   wires. The marks are then cleared and the whole layout is checked for
   design-rule violations. The script stops if the router leaves any
   violation, if a freed net has no wire or if the check finds any. Wires are
   extracted again and timing is reported.
#. Repair. Rounds of design-rule, setup (5 ps margin, no cell moves) and hold
   repair (1 ps margin, at failing ends only). The first round always runs,
   because the longer wires can break the slew and capacitance limits of the
   outputs' port buffers while timing is still met. Further rounds, up to
   three in all, run only while setup or hold slack is negative. Every
   register and every cell on a clock net is held untouched, and only new or
   resized cells are placed, with every other cell locked. The nets of every
   added, resized or moved cell lose their wires and are routed again as in
   the reroute step, with every other net held.
#. Fill. Fillers are placed again and the supplies connected.
#. Count. Cells added, removed, resized and moved against the recorded ones,
   and nets rerouted. The script stops if cells added plus moved exceed 3,000
   or if slack is still negative. The names of the rerouted nets are written
   to ``build/flow/eco/rerouted_nets.txt``.

``make eco`` then writes the final report, DEF and GDS. The SRAMs are fixed
and never touched. The clock cells and registers keep their masters and
places, and every other pin keeps its place, since only the bus pins are
moved.

The detailed router loads the wires already in the design and may move them to
make way for new ones. Dont-touch does not stop it. Before the nets were held,
r10's eco redrew the wires of 11 nets beside the new bus wires, two clock nets
among them, and the global router moved none. In r11, with the nets held,
the global route of the 577 freed nets ended with one gcell edge one track
over its adjusted capacity, with free tracks left, and the detailed router
closed its 57 violations of the first iteration among the freed nets alone.
The check of the whole layout found no violation, and the repair round changed
no cell.

In r16 the stage routed the 577 freed nets with 94,898 nets held. Its first
repair round resized 69 output buffers of the through bus for the slew and
capacitance limits and routed their 138 nets again with 95,337 held. Setup and
hold slack stayed positive, so no further round ran, and the stage ended
without a router or check violation.

Disturbance
-----------

.. list-table:: Disturbance, run r16
   :header-rows: 1

   * - Figure
     - Eco stage
     - Sign-off
     - Limit
   * - cells added plus moved
     - 0
     - 0
     - 3,000
   * - cells removed, resized
     - 0, 69
     -
     -
   * - nets rerouted
     - 646
     -
     -

No cell was added or moved, so there is no list of them. The 646 rerouted nets
are the 577 nets of the moved pins and the 69 input nets of the resized
buffers, whose output nets are among the 577. The eco stage counts the nets
that it routed, and the sign-off command counts the nets whose wires differ,
so the two figures agree only when every routed net comes back with other
wires and no other net is touched. In r10, before the nets were held, the
command counted 588 against the stage's 577. In r16 it reports 0 cells
disturbed and no count of nets. ``make eco-wires`` finds 608 nets with other
wires, and the other 38 nets that the stage routed came back with their old
wires.

``make eco-wires`` compares every net of the two final DEFs by its
connections and its wiring, and the special nets as a whole. Each net that
differs must be one of those that the eco wrote to
``build/flow/eco/rerouted_nets.txt``, and must also have a cause in the two
DEFs alone: a pin whose shape or place differs, or a cell that was added,
removed, resized or moved. A freed net without such a cause fails even if its
wires came back unchanged, so an eco that frees more than it must is caught
although it lists what it freed. On r16 the check finds 577 moved pins and
491 changed cells, which are the 69 resized buffers and the fillers and
decaps that the fill step placed again (213 names added and 209 removed). It
finds 608 nets that differ, all of them among the 646 freed nets, and passes.
The other 38 freed nets came back with the same wires, which the check allows
because each reaches a resized buffer or a moved pin. On r10's DEFs it names
the 11 others. It is seen to fail
on three written cases: a data net and a clock net rerouted beside a freed
net, and a net freed and rerouted with no moved pin or changed cell on it.

Clock tree
----------

``make eco-clocks`` walks each revision's DEF from ``clk`` and ``pclk`` down
to the sinks, through buffers, delay cells, inverters and clock gates, and
compares the two revisions. A clock cell is compared by name, master and
place, a clock net by its connections and its wires, and each sink by its
leaf net.

.. list-table:: Clock tree of both revisions, run r16
   :header-rows: 1

   * - Item
     - Base
     - Eco
     - Compared
   * - clock cells
     - 1,890
     - 1,890
     - identical
   * - of which clock gates
     - 151
     - 151
     -
   * - of which buffers
     - 1,739
     - 1,739
     -
   * - clock nets
     - 1,892
     - 1,892
     - identical connections and wires
   * - sinks, register clock pins
     - 22,406
     - 22,406
     - same leaf net each
   * - sinks, SRAM clock pins
     - 16
     - 16
     - same leaf net each

The 12 SRAMs have 16 clock pins, since each context table has a read and a
write clock. On r16 the comparison passes. In r10 the wires of two clock nets
beside the new bus wires differed (``clknet_0__024803_`` and
``clknet_leaf_6__024804_``), because the router moved them to make way.

The sign-off command's ``frozen`` check of the r16 eco passed its 7 items
(clock tree, outline, ports, pins, pin order, logic and the exception list),
each with 0 changes, the 577 pin changes being allowed by the
``through_out_*`` exception. It does
not compare wires, which ``make eco-clocks`` and ``make eco-wires`` do.

Timing at the eco budgets
-------------------------

The r16 sign-off of the eco times the eco database at the eco budgets, since
each mode reads the SDC with ``PORT_BUDGETS`` set to the revision. Its worst
slacks are setup +38.5 ps at SS (``func``, from ``desc_in_valid`` to the
distributor's ``skid_data_q[9]`` at the eco's 50% budget) and hold +10.4 ps at
FF (``apb_pwdata[13]``, as in the base). The worst output path, to
``through_out_valid``, has +100.6 ps. The r06 sign-off
of the eco still read the SDC
at the base budgets, a fault of the sign-off configuration that was corrected
at commit 3c3a7a3, so its slacks for the eco were those of the base budgets.

The sign-off command holds each revision's SDC only to the locked base
budgets, and it would pass an eco SDC that kept the base values. This stands
as the tool row ``eco_port_budgets`` in ``signoff/pending``, and it was tried
again with the command's version 1.6d with the same result. ``make
eco-budgets`` therefore checks the eco stage's own timing at the eco budgets,
on the layout tool's extraction, for the base layout before the change and
for the eco layout after it. Both pass on r16. On the eco layout at the eco
budgets, the eco stage's setup slack over all paths (+34.6 ps) lies 3.9 ps
below the sign-off command's (+38.5 ps), which times its own extraction.

.. list-table:: Eco stage timing at the eco budgets, run r16 (ps)
   :header-rows: 1

   * - Paths
     - Base, setup (SS)
     - Base, hold (FF)
     - Eco, setup (SS)
     - Eco, hold (FF)
   * - all
     - +34.4
     - +10.3
     - +34.6
     - +10.3
   * - ``desc_in``
     - +53.2
     - +20.8
     - +53.1
     - +20.7
   * - ``rel_out``
     - +79.9
     - +42.8
     - +79.9
     - +42.6
   * - ``through_out``
     - +91.8
     - +53.4
     - +47.8
     - +82.2

The eco columns are those after the repair round. Setup TNS is 0 before the
change, after the move and after the repair. Paths into and out of the SRAMs
are timed on their typical-only views with a 10% derate, so the slacks over
all paths are estimates. After the move the through-bus outputs have +62.6 ps
of setup and +74.4 ps of hold, having lost 29.2 ps of setup to the longer
wires to the east. The 69 buffers resized for the slew and capacitance limits
cost another 14.8 ps of setup, so the outputs keep 47.8 ps. In r11 they kept
84.5 ps with no cell resized, and in r10, whose router could move other nets
out of the way, 88.9 ps.

Equivalence
-----------

``make eco-equivalence`` writes the eco netlist from the eco database and
proves it equal to the frozen RTL in three steps: the placed base netlist
against the RTL (``make equivalence``), the base's final netlist against the
placed one (``make final-equivalence``) and the eco netlist against the base's
final netlist. Each step passes on the layouts of run r16 (run r17). A proof
of the routed netlists straight from the RTL ended undecided. Its report
named one register of the reference without a partner
(``u_release_merge.mask_q[4]``, which synthesis leaves out of every netlist),
while the same proof of the placed netlist passes. The
sign-off command's ``rtl`` and ``equiv`` checks pass on the eco, each on its 6
items. ``make equivalence-selftest`` changes one AND2 of the base's final
netlist to an OR2 and requires the second step to find the difference.

``scan_en`` and ``test_mode`` are held at 0. The scan chains are inserted
during layout, so the RTL has no scan path, and its ``scan_out`` is tied to 0.
Both inputs at 0 put the layout's scan flops on their functional inputs and
leave the clock gates to their functional enables, which is the behaviour
the RTL describes. The ``scan_out`` ports are removed from the reference and
made internal in the netlist, so they are not compared.

The 12 SRAMs are black boxes in both designs and are compared at their pins
alone. The logic that drives their 2,712 input pins is proved equal, and
their outputs are taken as free inputs common to both sides. Registers are
not paired one to one (in r11 the reference had 22,556 and the netlist 22,555). The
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
     - the eco netlist against the frozen RTL, by way of the base's placed and final netlists
   * - ``make eco-budgets``
     - the check of both layouts at the eco budgets, from the eco stage's timing before and after its change
   * - ``make eco-pins``
     - the pin check on both final DEFs, and its failure on the cases in ``tests/cases``
   * - ``make eco-clocks``
     - the clock tree comparison on both final DEFs, and its failure on the cases in ``tests/cases``
   * - ``make eco-wires``
     - the nets whose wires differ between both final DEFs, each of which the eco must have routed for a moved pin or a changed cell, and the check's failure on the cases in ``tests/cases``
   * - ``make signoff``
     - both revisions to GDS and the sign-off command on each, ``-D variant=eco`` for the eco

``make eco-pins``, ``make eco-clocks`` and ``make eco-wires`` build nothing
and read the final DEFs where ``make signoff`` leaves them. Their bad cases are written by
``tests/make_eco_cases.py``.
