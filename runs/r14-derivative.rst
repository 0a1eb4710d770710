r14: the three-engine derivative
================================

Run r14 builds ``funchal_tre_e3``, the derivative with three engines and 9
SRAMs, for the first time: a trial synthesis against the plan's estimate, a
first route on the outline that the floorplan sized from the netlist, the
outline frozen from that route, and six layouts on the frozen outline. Two
of them were signed off whole, the last (run G) with ``--record``. The RTL units are the frozen ones of
9135ec7, the APB slave and core registers are the metal revision's patched
copies, and the top is the frozen top with the module name and ``ENGINES``
changed by ``e3/top.patch``. The four-engine layouts were not touched: their
floorplans, placements and clock trees were rebuilt with the changed scripts,
and the clock tree databases came out with the same content, so the routed
databases, DEFs and GDS files are those of r13 (base and grade GDS
checksums ``d1386558...`` and ``98854efc...`` before and after).

.. image:: r14-e3-placement.png

Run G's placement by unit (``scripts/placement_picture.py`` on
``build/flow_e3/final.def``): engines 0 and 1 west of the centre and engine 2
east, each filling its channel and widening around its context table, the
through stage at the centre under the bus, the distributor's queues along
the south, the release merge between engine 2's table and the east edge,
and the register file and APB slave beside the west pins below the band. The
east quarter of the die holds little but spare modules (magenta). The routed
layout is ``r14-e3-layout.png`` (``flow/picture.tcl``, reduced), where the bus
crosses the band on M5 and M7 over the backs of engine 1's east bank and
engine 2's west bank.

Trial synthesis
---------------

``make synth-breakdown LEVEL=funchal_tre_e3`` at commit 689717b:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - synthesized cells
     - about 58,000
     - 56,914 (18,409 registers), 79.2% of the frozen RTL's 71,827
   * - one engine less
     - about 11,700
     - 11,989
   * - its distributor queue
     - about 2,900
     - 3,429
   * - its release queue, less the drop queue added
     - about 1,500 less 2,000 for the drop path
     - 215 fewer cells in the merge's queues, 425 more in the merge and 384
       more in the distributor outside their queues
   * - standard cells after routing
     - about 12,150 um2
     - 12,109.2 um2 in the first route (taps included)

The first floorplan sized the core from the netlist at 50% and 2.5:1:
375.41 x 150.12 um, for 17,460 um2 of macros and 10,727 um2 of cells with the
flip-flops counted as scan cells.

Floorplan
---------

The macro script of the block places the band unchanged: it starts two engine
widths west of the centre, so with three engines its middle lies 43.25 um
west of the centre, engines 0 and 1 are west of it and engine 2 east, and the
bus crosses over the backs of engine 1's east bank and engine 2's west bank.
Three things differ, as settings of ``flow/config_e3.mk``:

- the west pins are centred on the strip below the band, because the band
  leaves about 19 um beside engine 0's west bank
  (``WEST_PINS_BELOW_BAND``);
- the clock root buffer goes to the first row below the macro over the die
  centre, since the centre lies 9 um inside the band (``root buffer at
  (194.0, 69.5) um, die centre (193.2, 78.0) um``);
- each spare flip-flop's clock pin goes on ``clk``, and the tree hangs it on
  an ungated leaf (``SPARE_FLOP_CLOCK = leaf``).

The floorplan check passes on the placed derivative (``386.4 x 156.1 um,
49.1% utilization, 9 macros, 1479 pins, 16 scan chains: all targets met``)
and its written case (engines 1 and 2 swapped, a context table missing, a
west pin beside the band) fails with those misses.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Routed setup / hold (ps)
     - Port registers from the mean, SS (ps)
     - Result
   * - A
     - first route, outline from the netlist, spares tied
     - 8
     - +32.7 / +8.2
     - -18.2 to +25.2
     - outline derived from it; sign-off without the function and power
       checks passed all 19 it ran
   * - B
     - frozen outline
     - 1
     - +38.0 / +11.3
     - -14.6 to +18.7
     - spare rule not yet in
   * - C
     - spare flip-flops on clock leaves
     - 2
     - +21.9 / +10.3
     - -27.1 to +11.7
     - the tree two levels deeper, ungated skew at SS 50.5 ps at the tree
       against 22.3
   * - D
     - C with the eco band at 50%
     - 18
     - not timed
     - not timed
     - dropped
   * - E
     - C with a placement target of 56%
     - 2
     - +43.3 / +10.8
     - -24.2 to +26.8
     - signed off
   * - F
     - E without the eco band
     - 2
     - +49.4 / +13.2
     - -32.0 to +18.3
     - dropped: a port register past 30 ps in the flow's estimate
   * - G
     - E with cells kept 2.7 um off the context tables' sides and bottom
     - 1
     - +40.2 / +10.9
     - -13.7 to +10.9
     - signed off and recorded

Slack is the flow's, on its own extraction after the post-route repair. A's
sign-off measured +54.6 ps setup, +7.5 ps hold and 24.4 ps of port skew at
SS, where the flow estimated +32.7, +8.2 and 25.2.

Every overflowed edge of runs B to F is one track over, on M2, M3 or M4. In
run C the two edges lay at the bottom end of engine 2's context table and at
the centre's crossing, where engine 1's logic, the through stage and engine
1's distributor queue meet. The nets on them are mostly the queue and release
paths of engines 0 and 1 and the drop path on their way east, with the gated
clock nets of their queues. The eco band's 25 um take 35% of the 71 um below
the band on this die against 27% on the block, and the distributor's queues
lay in a dense strip along its top edge. Run D let the band hold cells at 50%
and made it worse (18 edges along the band's top edge), so the band went back
to 30%. Run E lowered the placement target from the block's 62% to 56%, which
spread engines 0 and 1 and the queues toward the empty east: setup slack
doubled and two edges stayed, one again at engine 2's context table. Run F
took the band away, and the two edges moved to the bottom of engine 1's
context table. Run G kept the band and the 56% target and put a placement
blockage 2.7 um wide along the sides and bottom of each context table
(``CONTEXT_TABLE_HALO``), so that the cells at the table's ends leave the
tracks to the wires turning around it. One edge stayed, on M4 just below
engine 2's table, in the blockage itself, where the east-going release and
queue paths pass under the table. The overflow is therefore left open in
``signoff/pending`` with run G's 1 track, as ``e3_route_overflow``. The
detailed router ended every run with no violation.

The congestion map of run G (``scripts/congestion_map.py``):

.. image:: r14-e3-congestion.png

Frozen outline
--------------

From run A, 17,460.2 um2 of macros and 12,109.2 um2 of standard cells after
routing (taps included, fill and decap left out) give a core of 59,138.9 um2
at 50%, which at 2.5:1 is 570 rows by 7,116 sites: 384.264 x 153.900 um, a
die of 386.424 x 156.060 um (60,305.3 um2). The derivation is in the
derivative's "Frozen outline" section.

Sign-off
--------

Run E was signed off whole at commit 02c4654 (``signoff run
signoff/funchal_tre_e3.toml``)::

   OPEN  goals        0 of 1 items passed
           fail bench_descriptors_per_kcycle: 998 (at least 1000) [open: ...]
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for funchal_tre_e3: run once with --record, and commit it
   SIGNOFF FAIL funchal_tre_e3 (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the function, logic, layout, decks and timing passed. The goal
of the sustained workload stays open (below), and the record check wanted a
recording run. Run E's recording run on the same build gave ``SIGNOFF OPEN``
with the same figures. Run G then took its place, signed off whole with
``--record`` at commit 4eae86b::

   OPEN  goals        0 of 1 items passed
   SIGNOFF OPEN funchal_tre_e3 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, recorded in ``runs/signoff.csv``, against the block:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative, run G
     - Base, r13
   * - synthesized cells (buffers and ties aside)
     - 56,914 (56,843)
     - 71,827 (71,717)
   * - placed cells
     - 74,800
     - 91,019
   * - standard-cell area
     - 11,989 um2
     - 14,755 um2
   * - macros
     - 9, 17,460 um2
     - 12, 23,280 um2
   * - die
     - 386.424 x 156.060 um, 60,305 um2
     - 441.234 x 177.930 um, 78,509 um2
   * - utilization
     - 50.1%
     - 49.6%
   * - setup, func at SS
     - +48.8 ps
     - +39.9 ps
   * - setup, shift at SS
     - +328.0 ps
     - +329.5 ps
   * - hold, FF
     - +10.6 ps
     - +9.4 ps
   * - port registers from the mean, SS / TT / FF
     - 16.7 / 13.1 / 10.3 ps
     - 14.1 / 12.4 / 11.2 ps
   * - power at TT, workload
     - 69.5 mW (55.1 in the macros)
     - 89.0 mW (73.4 in the macros)
   * - static IR drop
     - 1.51% (10.6 mV), at engine 2's context table
     - 2.17% (15.2 mV)
   * - global route overflow
     - 1 track (open)
     - 0
   * - SLVT share
     - 2.7% (``make vt-share``)
     - 3.9%
   * - spare cells
     - 80 modules, 2,560 cells, 2.11%, worst reach 24.81 um, 80 flip-flops
       on 40 ungated leaf nets
     - 92 modules, 2,944 cells, 1.97%, worst reach 25.95 um, flip-flops tied
   * - DRC, LVS
     - 0 beyond stock, passed
     - 0 beyond stock, passed
   * - coverage, mutants
     - 99.2% lines, 98.6% branches; 28 of 30 and 18 of 20 caught
     - 99.2%, 98.6%; 93.3% and 95.0%

The power and IR drop rest on the SRAMs' stated power (4 mW a tower bank,
1 mW a context table) and their typical-only views, so they are estimates.

Worst paths by group, timed again by sign-off's timer on sign-off's wires
(``make worst-paths WORST_PATHS_SIGNOFF=build/signoff/e3-record
WORST_PATHS_BUDGETS=eco``), run G:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup slack at SS (ps)
     - Limited by
   * - engine search loop
     - +48.8
     - logic 984 ps in 28 stages, in engine 1
   * - SRAM read
     - +72.4
     - SRAM clock-to-output 240 ps, logic 892 ps
   * - SRAM write
     - +53.8
     - logic 739 ps, skew -144 ps from the SRAM clock lead
   * - distributor to engine
     - +495.5 (+236.4 from any start)
     - logic 439 ps
   * - release merge
     - +133.9
     - the 55% budget of ``rel_out_ready``
   * - ports, inputs and outputs
     - +121.6 and +151.9
     - the 50% and 55% budgets
   * - through stage, in and out
     - +188.8 and +241.5
     - the 50% budgets
   * - shift
     - +9,331.3
     - the 10 ns shift clock

The worst hold path is ``apb_pwdata[10]`` at +10.6 ps at FF, and most of
the next nine are scan hops with 11.7 ps and more.

The own checks on run G (``make LEVEL=funchal_tre_e3 e3-checks``) passed::

   route overflow: e3_route_overflow: 1 tracks before detailed routing, not met, open in signoff/pending: ...
   check_floorplan: 386.4 x 156.1 um, 49.2% utilization, 9 macros, 1479 pins, 16 scan chains: all targets met
   spares: reach: worst 24.81 um from PHY_EDGE_ROW_293_1_Right_1935 to module spare_71, bound 30 um, ...
   spares: area: 2.11% (253.11 um2 of spare cells, ties included, in 11988.62 um2 of placed standard cells, ...), bound 1 to 3%
   spares: clocks: 80 of 80 spare flip-flops on ungated clk leaf nets (40 nets)
   spares: PASS
   scan shift: 16 chains, longest 1222 flops, 5246 bits checked, 0 errors
   reset: 757 control samples, 0 unknown
   cells 74800: R 66261, L 6524, SL 2015 (2.7% SLVT, limit 28%)

The placed and final netlists are proved equal to the derivative's RTL
(``make LEVEL=funchal_tre_e3 equivalence final-equivalence``).

Throughput
----------

The workload run accepted 998 descriptors per 1000 cycles with one segment in
ten out of order (20,444 in 20,480 cycles), and 990 with one in eight. The
block offers one descriptor a cycle and releases at most one a cycle, so the
release port is as busy as the input, and any cycle in which the port has
nothing to send is never made up. A copy of the testbench that looked inside
the block (not kept, because the sign-off testbench may not) showed one
engine's input queue full at each drop of ``desc_in_ready`` while the other
two were empty, with that engine's releases waiting up to 64 cycles.
``desc_in_ready`` dropped about ten times a window, for 1 to 8 cycles. Seeds
2 to 4 gave 999, 998 and 999. The four-engine block, with a quarter more queue
space, gives 1000 on seed 1 and 999 on seeds 3 and 4. The release path is the
frozen RTL's, which the derivative keeps, so the goal stays open in
``signoff/pending`` with 998.

Not done
--------

The derivative has no hand-off views and no release yet, its flow is not in
CI (see the README), and its global route overflow and throughput stay open.
