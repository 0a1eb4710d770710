r13: spare cells, and the metal revision
========================================

Run r13 puts spare cells into every layout, rebuilds ``base``, ``eco`` and
``funchal_tre_1ghz`` from the floorplan on, and makes the first metal-only
change on the routed eco database as the revision ``metal``. The RTL files
are those of 9135ec7 and the synthesized netlists are unchanged (the
synthesis content keys did not move). The layouts change, so their DEF and
GDS differ from release 1.2: 92 spare modules stand in the rows, the 830 MHz
scan outputs have buffers of their own, the 830 MHz flow has no M6 reserve,
and placement shifts around all of that.

.. image:: r13-base-placement.png

The picture is the base placement, drawn by ``scripts/placement_picture.py``
from ``build/flow/final.def``: each engine fills the channel between its two
banks and widens around its context table, the distributor's queues lie in
the south strip, the release merge between them and the context tables, the
through stage at the south centre, and the register file and APB slave at the
middle of the west edge. The magenta boxes are the 92 spare modules. The eco's
placement (``r13-eco-placement.png``) differs only in the bus's output pins,
and the metal revision's is the eco's. The 1 GHz grade's is
``r13-1ghz-placement.png``.

Spare cells
-----------

The floorplan stage placed 92 modules of 32 cells, 48 on the lattice, 23
moved off the macros and 21 added for reach, 2,944 cells and 291.1 um2 in all.
``make spares`` on each final layout::

   spares: reach: worst 25.95 um from FILLER_304_6744 to module spare_55, bound 30 um, 283715 placed standard cells, fillers and taps included, 0 beyond the bound
   spares: area: 1.97% (291.08 um2 of spare cells, ties included, in 14755.11 um2 of placed standard cells, ...), bound 1 to 3%
   spares: ties: 5428 input pins on tie nets of their own modules, 460 tie cells, up to 12 pins on one
   spares: reference: 2944 spare cells against 2944 in build/flow/floorplan.def
   spares: PASS

The grade's layout has the same modules (1.95% of its 14,927 um2).

Runs
----

The first three runs were judged on sign-off's slack and electrical checks
alone, to choose the M6 reserve:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup / hold (ps)
     - Result
   * - A
     - spares, scan output buffers, M6 reserve 10%
     - 9
     - +43.7 / +11.3
     - ``rel_out_ready`` met logic with no buffer
   * - B
     - as A, no M6 reserve
     - 1
     - +43.6 / +11.4
     - the same electrical failure; kept for its overflow
   * - grade
     - spares in the 1 GHz grade
     - 1
     - +34.1 / +10.3
     - the same electrical failure

Timing-driven placement had taken away the buffer of ``rel_out_ready`` (in
release 1.2 it had hung a gate beside it instead, which the port buffer
stage moved behind the buffer). The port buffer stage now gives such an input
a buffer of the kind that the other inputs have, at its pin. Run C with that
reached zero overflow on the base and 4 tracks on the grade. Its whole
sign-off stopped in the gate-level simulation, because each tie cell and its
net had one name (``Cannot add cell `\spare_0_tie_0' because a signal with
the same name was already created``), so the tie nets became
``spare_K_low_I`` (run D). Run D's parasitics check failed on the two new
port buffers, whose bracketed names the SPEF did not match
(``port_buffer_desc_in_data\[17\]:A not found``). They take names without
brackets in run E, the run recorded below.

A fourth run of the M6 choice was not needed: with no reserve the base has no
overflow at all, so base_route_overflow is closed.

The metal revision
------------------

The stage on the routed eco database took 17 spares from five modules and
rewired 56 nets (12 new nets, 23 signals that gained a load, 5 old data nets
that moved to a spare input, 11 tie nets that lost pins and 5 that both). It
routed 55 of them (a tie net with no pin left needs no wire) with 92,626 nets
held, and the detailed router cleared the 4 violations of its first pass.
From the stage's report::

   metal spare spare_84_nand3_0         nand3  at (2.781, 70.065) um, 8.3 um from its logic, drives metal_id_start_n
   metal spare spare_84_ao21_1          ao21   at (3.510, 70.605) um, 4.5 um from its logic, drives metal_prdata1
   metal spare spare_30_nor3_0          nor3   at (32.967, 78.435) um, 13.2 um from its logic, drives metal_cap_zero
   metal spare spare_20_or2_0           or2    at (12.366, 55.755) um, 39.3 um from its logic, drives metal_cap8
   metal wire: 205.4 um on the changed nets before, 968.2 um after
   metal slack metal_prdata1          setup slow   839.9 hold fast    64.9
   metal slack metal_cap8             setup slow   391.2 hold fast   110.3

The farthest gate, the OR2 of ``pending_cap[8]``, lies 39 um from its logic,
because the four modules beside the west edge have one OR2 each. Its path
keeps 391 ps of setup slack.

.. image:: r13-metal-changed-nets.png

The changed nets (red) over the placement at the west edge: the ID gates sit
in the module beside the APB slave, the cap gates in the module beside the
register file and two more to the south and north.

``make metal-wires`` holds the eco and metal DEFs to exactly those nets::

   metal wires: 56 nets with other connections, 56 listed by the change
   metal wires: every cell and pin in place, and exactly the nets with other connections have other wires

Finding the change
------------------

The frozen and patched RTL were compared module by module with Yosys's
equivalence passes: in ``tre_registers`` only ``pending_cap[8:6]`` differ, in
``tre_apb`` only the two bits of ``local_rdata`` that feed ``apb_prdata[1:0]``.
The metal netlist is proved equal to the patched RTL (``make
metal-equivalence``), and the five metal cases fail their own checks on the
eco's final netlist and pass on the metal one::

   cap_zero: fails its own check on the netlist (2 s)
   cap_zero: passes on the netlist without +revision=metal (3 s)
   cap_zero: passes on the netlist (4 s)

Sign-off
--------

Each layout was signed off with ``--record`` (run E). The base was
signed off on the build of commit d0bc541 (``SIGNOFF PASS funchal_tre-base``,
29 checks passed, ``record`` not applicable in a recording run). That build's
machine was then replaced, so the eco, the metal revision and the grade were
signed off on a rebuild from an empty build folder at commit 29ccc16, after
every own check of ``make signoff`` had passed on it. The rebuild matched the
first build: the grade's and the eco's recorded figures and the own check
figures of base and eco are the same to the last digit. The last line of each report::

   SIGNOFF PASS funchal_tre-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS funchal_tre_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL funchal_tre-metal (not signed off): 28 passed; failed: power, ir; not applicable: antenna, levels, faults, record

The metal run failed its ``power`` and ``ir`` checks on its configuration,
not on the layout. Its workload was given as ``test=workload
+revision=metal``, which the command reads as a run named ``test=workload``
plus an argument, and the revision's bench has no such run::

   ERROR power        0 of 1 items passed, 290 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,revision=metal, ...

The configuration now names the run, ``test=workload,revision=metal`` (commit
f30e971), and the two checks were run again with ``--record``::

   PASS  power        4 of 4 items passed, 545 s
   PASS  ir           2 of 2 items passed, 890 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL funchal_tre-metal (not signed off): 2 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults

The release run, a fresh clone of a60d6cf built and signed off with one
``make signoff SIGNOFF_FLAGS=--release``, passed all four with every own
check::

   SIGNOFF PASS funchal_tre-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS funchal_tre-metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS funchal_tre_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Sign-off figures of run E
   :header-rows: 1

   * - Figure
     - base
     - eco
     - metal
     - grade
   * - setup func / shift, SS (ps)
     - +39.9 / +329.5
     - +39.9 / +329.5
     - +39.9 / +329.8
     - +43.7 / +173.7
   * - hold, FF (ps)
     - +9.4
     - +9.4
     - +9.4
     - +9.9
   * - port registers from the mean, SS / TT / FF (ps)
     - 14.1 / 12.4 / 11.2
     - 14.3 / 12.6 / 11.3
     - 14.4 / 12.6 / 11.4
     - 12.8 / 7.3 / 7.7
   * - power at TT (mW), an estimate
     - 89.0
     - 89.6
     - 89.6
     - 106.9
   * - IR drop, worst rail, an estimate
     - 2.17% (15.2 mV)
     - 2.17% (15.2 mV)
     - 2.17% (15.2 mV)
     - 2.60% (18.2 mV)
   * - placed cells, utilization
     - 91,019, 49.6%
     - 91,019, 49.6%
     - 91,019, 49.6%
     - 93,263, 49.8%

The metal revision's ``frozen`` check, against the eco's final DEF::

   base_layers: 0 changes
   placement: 0 changes
   clock_tree: 0 changes
   ports: 0 changes
   pins: 0 changes
   pin_order: 0 changes
   outline: 0 changes
   layer/V7: 0 changes
   layer/M8: 0 changes
   layer/V8: 0 changes
   layer/M9: 0 changes

Its ``equiv`` and ``rtl`` checks compare with the patched RTL and its
synthesized netlist, and its bench runs the five revision runs inside the
``apb`` run.

Worst paths by group
--------------------

The sign-off reports list only a few paths, so ``make worst-paths`` timed the
worst path of each group again with sign-off's timer on the base layout,
wires and constraints of the base record (``build/signoff/base-record``),
setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ps)
     - Limited by
   * - engine search loop (``c_op`` to ``release_data``, engine 3)
     - +39.9
     - 992 ps of logic in 28 stages
   * - SRAM read (context table to ``c_reason``, engine 0)
     - +80.1
     - 240 ps of SRAM clock-to-output, 856 ps of logic
   * - SRAM write (``read_word`` to a tower bank address, engine 1)
     - +64.9
     - 742 ps of logic, clock 160 ps early at the SRAM
   * - distributor to engine
     - +181.9
     - 519 ps of logic in 8 stages
   * - release merge
     - +162.2
     - 484 ps of logic, 266 ps of repair buffers
   * - input ports (``through_in_data[413]``)
     - +127.7
     - the 602 ps port budget
   * - output ports (``through_out_valid``)
     - +201.0
     - the 602 ps port budget
   * - scan shift
     - +9,339.1
     - the 10 ns period
   * - hold, FF (``apb_pwdata[4]`` to ``request_wdata[4]``)
     - +9.4
     - one port buffer and one gate

Before and after
----------------

.. list-table:: Base against r11, grade against r12 (sign-off figures unless marked)
   :header-rows: 1

   * - Figure
     - Base r11
     - Base r13
     - Grade r12
     - Grade r13
   * - setup WNS, ``func``, SS (ps)
     - +26.2
     - +39.9
     - +38.6
     - +43.7
   * - hold WNS, FF (ps)
     - +10.4
     - +9.4
     - +8.4
     - +9.9
   * - utilization of the core
     - 49.3%
     - 49.6%
     - 49.6% (from its recorded cell area)
     - 49.8%
   * - placed cells
     - 88,760
     - 91,019
     - 92,382
     - 93,263
   * - spare cells (``make spares``)
     - 0
     - 2,944 (1.97%)
     - 0
     - 2,944 (1.95%)
   * - power at TT on the workload, estimate (mW)
     - 89.2
     - 89.0
     - 107.3
     - 106.9
   * - static IR drop, worst rail, estimate
     - 2.17%
     - 2.17%
     - 2.60%
     - 2.60%
   * - global route overflow (tracks, ``make route-overflow``)
     - 11
     - 0
     - 3
     - 4

The base gained 13.7 ps of setup on a new placement, and its worst path is
still the engine search loop. No single change of this run was traced as the
cause of the gain. Hold lost 1.0 ps at an APB input and keeps more than the
6 ps left for the top. Power and IR drop hardly moved, since the spares do not
switch. The grade gained 5.1 ps of setup, and its global route ended one track
further from zero overflow, with single-track edges on M3.

Not checked
-----------

The eco_port_budgets ``tool:`` row was tried again with signoff 1.6d, on a
copy whose eco SDC kept the base budgets (``--only sdc``, run D's eco
layout). The run brought in the checks that sdc rests on and reached no
verdict before a time-out of 45 minutes, so the retry was undecided and the
row stays open. The module comparison of the two RTLs, first done by hand,
is now ``make metal-diff``, which needs exactly the five listed signals to
differ and fails on a list short of one and on a list with one too many.

A rebuild from an empty build folder stopped at the base's congestion map:
with no overflow left, the router writes no congestion report. An empty
report now stands in when the overflow total is zero (commit 29ccc16).
