r15: the derivative's sustained rate and route
==============================================

Run r15 takes ``funchal_tre_e3`` from run r14, where the sustained workload
gave 998 descriptors per 1000 cycles against at least 1000 and global routing
left one track of overflow, to engine queues of 32 operations and a new
layout on the frozen outline. The four-engine layouts and their RTL were not
touched. The testbench is the locked one of 72c3ac9.

Where the backlog runs out
--------------------------

``make e3-rate-trace`` builds the unchanged testbench inside
``sim/tre_rate_trace.sv``, which prints the derivative's queue credits and
occupancies in every core cycle, with the simulator and options that the
sign-off command uses for the bench, so that the traffic is the same (the
four-state simulator orders one blocking assignment of the bench's driver
differently and gave 999 on seed 1 where sign-off gives 998).
``scripts/rate_trace.py`` takes the 20,480 cycles of the measuring window
and gives each stall of ``desc_in_ready``: the engine at the head of the
input stage, its queue, the share of the 64 cycles before in which its slow
unit was busy, was out of release credits or held an operation in its last
stage, the cycles in which the release port had nothing to send since the
previous stall, and the merge's queues. It refuses a trace without a whole
window (``tests/cases/rate_trace_short.log``).

The frozen queues were traced the same way, with the frozen distributor and
queue unit in place of the patched copies, and read with ``--queue-depth 16``.
Seed 1 with them (the first lines of its account)::

   window 20480 cycles: 36 stall cycles in 9 events, release port idle 35 cycles
   engine 0: slow unit busy 9308 cycles, out of release credits 4615 cycles, input queue at most 16
   engine 1: slow unit busy 8889 cycles, out of release credits 4900 cycles, input queue at most 16
   engine 2: slow unit busy 7799 cycles, out of release credits 2354 cycles, input queue at most 16
   event  cycle  length  engine  queue  slow%  no-credit%  held%  idle-before  release-queues
       0  15280       3       0     16     89           0     60            2  0/1/1/0
       2  15319       8       0     16     89           0     59            4  0/0/0/0
       5  29453       7       0     16     23          53     67           15  3/3/1/0
       8  31662       5       2     16     89           0     62            1  0/6/1/0

A few trace lines of the first event, with the fields cycle, descriptors
taken, ``desc_in_valid``, ``desc_in_ready``, ``rel_out_valid``, the head's
engine and valid, the router's credits for engines 0 to 2 (16 less the queue's
fill), each engine's release credits, the merge's queues of engines 0 to 2 and
of the drops, each engine's slow unit busy, and the engines whose last stage
holds an operation for the slow unit (a bit each)::

   TRACE 15278 14216 1 1 1 1 1 0 16 14 8 4 7 0 1 1 0 1 0 0 0
   TRACE 15279 14217 1 1 1 0 1 0 15 15 8 5 6 0 1 0 0 1 1 0 0
   TRACE 15280 14217 1 0 1 0 1 0 15 15 8 6 7 0 1 1 0 1 1 0 0
   TRACE 15281 14217 1 0 1 0 1 0 16 16 7 6 6 0 1 0 0 1 1 0 1
   TRACE 15282 14217 1 0 1 0 1 1 16 16 7 7 7 0 0 1 0 1 1 0 1
   TRACE 15283 14218 1 1 1 1 1 1 16 16 7 7 6 0 0 0 0 1 0 0 1

Engine 0 is at the head with no router credit left (its queue holds 16),
engines 1 and 2 keep 15 or 16 of their 16 credits, every engine keeps 6 to 8
release credits, the merge's queues hold one release or none, and engine 0's
slow unit is busy, with an operation waiting for it in the last stage from
cycle 15281.

At every stall the input queue of the engine at the head is full (16) and
the other two are empty or nearly so, while the merge's queues hold a few
releases or none and the drop queue is empty. The storage that runs out first
is therefore one engine's input queue, and the input stage then waits with
it. Two kinds of event fill it. In 37 of the 56 events of seeds 1 to 8 the
engine's slow unit has been busy for at least 70% of the 64 cycles before,
and its credits spent for less than 20%,
with an operation waiting for it in the last stage, so a run of searches and
head releases has slowed that engine below its third of the traffic. In the
other 19 the engine's 8 release credits are spent for 20% or more of the
cycles before (35 to 53% on seed 1), because its releases wait behind the other queues of the
merge. The release port was idle 7 to 59 cycles of each window, each such
cycle leaving one more descriptor inside the block, and with three engines
those descriptors gather in whichever queue is slowest.

.. list-table:: Frozen queues of 16, by seed
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - descriptors per 1000 cycles
     - 998
     - 999
     - 998
     - 999
     - 999
     - 999
     - 999
     - 997
   * - stall cycles, events
     - 36, 9
     - 20, 10
     - 37, 9
     - 8, 2
     - 17, 5
     - 12, 6
     - 4, 2
     - 56, 13
   * - events with the slow unit busy, with credits spent
     - 6, 3
     - 5, 5
     - 9, 0
     - 0, 2
     - 2, 3
     - 3, 3
     - 1, 1
     - 11, 2

Trials
------

Each trial was a copy of the RTL with one change, run at the bench on seeds
1 to 8 (and more where noted) and synthesized for its cells and area, before
any layout. Standard-cell area is synthesis's total less the 17,199.3 um2
that the macros' timing models give (the derivative with the frozen queues:
56,923 cells, 9,385.3 um2).

.. list-table::
   :header-rows: 1

   * - Trial
     - Seeds 1 to 8
     - Cells, area (um2)
     - Outcome
   * - 1. release merge serving the fullest queue first, round robin among
       equals (no storage)
     - 999, 999, 999, 999, 1000, 1000, 1000, 1000
     - 56,147, 9,321.8
     - misses seed 1
   * - 2. release credits 16 (``RELEASE_CREDITS``), merge queues of 16
     - 999, 999, 1000, 999, 1000, 1000, 1000, 1000
     - 60,991, 10,303.2
     - misses seed 1; engines out of credits 146 cycles of seed 1's window
       instead of 4,615, and the slow-unit events remain
   * - 3. engine input queues of 32, router credit 32
     - 1000 on all eight
     - 63,514, 11,037.7
     - chosen; 1000 on 22 of seeds 1 to 24 (999 on seeds 13 and 22)

Between the trials the depth of the engine queues was also tried at 24
(1000 on six of eight seeds, 998 and 999 on seeds 4 and 8) and 28 (999 on
seeds 3 and 7), and trial 3 with each of trials 1 and 2 added (1000 on all
of seeds 1 to 16, and 995 to 1000 with one segment in eight). The merge change
was specified for the derivative with trial 3 and reviewed. The review found
that a quiet engine's last releases of a close could wait up to 19 merge
moves each under the fullest-first rule, beyond the interface's close rule,
so it was dropped (design review E3 to E5). Trial 2 breaks the same rule with
16 releases in flight. Trial 3 alone keeps every statement of the interface.

With queues of 32 the same account on seeds 1 to 8 finds no stall, the
release port idle 0 to 17 cycles of each window, and no engine queue above 26
(seed 2; 16 to 24 on the others). The four-engine block with the frozen RTL
gives 1000, 1000, 999, 999, 1000, 1000, 999 and 1000 on seeds 1 to 8 at one
in eight, and 1000 on all eight with the same queues of 32.

The chosen change
-----------------

``e3/units.patch`` gives the copies of ``tre_distributor`` and
``tre_engine_queue`` in ``build/e3/rtl`` a parameter ``QUEUE_DEPTH`` of 32,
sizes the router's credit count from it (6 bits) and asserts that the count
never exceeds the depth. The sign-off command's function checks on the
changed RTL (``signoff run --only lock,design,bench,coverage,mutants``):
bench 16 of 16 items, 1000 descriptors per 1000 cycles and 996 with one
segment in eight, 99.2% of lines and 98.6% of branches covered, and 28 of 30
and 18 of 20 mutants caught, with the same survivors as in r14 (the clock
gates' test enable, the bank choice, the ``DROP_COUNT`` 2 carry and the flag
of the full upper half of ``DROP_COUNT`` 8).

Synthesis of the derivative: 63,514 cells (23,029 registers) against r14's
56,923 (18,409), and 11,037.7 um2 of standard cells against 9,385.3.

Layout
------

The layout keeps r14's floorplan, pins, spare rule and settings on the
frozen outline. Each run below started from the floorplan or the placement
and ran to detailed routing, about five minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks, edges)
     - Routed setup / hold (ps)
     - Port registers from the mean, SS (ps)
     - Result
   * - A
     - r14's settings on the RTL with queues of 32
     - 5, 3
     - +39.1 / +8.3
     - -19.8 to +31.1
     - dropped: the distributor's input registers at the west pins past
       30 ps in the flow's estimate
   * - B
     - A, with port registers more than 15 ps from the mean moved to a
       nearer net once the tree is built (``PORT_CLOCK_WINDOW``)
     - 5, 3
     - +12.7 / +10.4
     - -21.5 to +29.3
     - dropped: one register moved, setup lost
   * - C
     - A, with port registers still late after routing moved one at a
       time to a nearer ungated net (a new stage)
     - 5, 3
     - +38.9 / +8.3
     - -19.8 to +25.6 (28 moved)
     - signed off whole: ``SIGNOFF FAIL``, clock slew at TT 69.7 ps on 29
       clock pins of the moved registers against 60; the stage was removed
   * - D
     - A, with no cell within 30 um east of the band's end and 40 um of the
       north edge (``EAST_BANK_KEEPOUT``)
     - 3, 3
     - +25.0 / +12.0
     - -22.0 to +15.2
     - signed off whole with ``--record``

Slack is the flow's, on its own extraction after the post-route repair.

The queues add 4,608 registers, and the cells of the distributor's queues for
engines 0 and 1 spread along the whole south strip west of the centre, with
engine 2's queue and the drop path in the east. Placement then put the
distributor's input registers farther from the clock root, and after routing
their three leaves at the west pins came 31.1 ps after the mean arrival in
run A. The stage that hangs a late branch one buffer higher found no buffer
whose bypass would land them within half its window, because a buffer stage
there is worth about 40 ps. Runs B and C moved single registers instead.
Run C brought them within 25.6 ps but put up to four more registers on each
leaf, whose clock slew then passed the 60 ps limit at TT (sign-off's
``clocks`` check).

In run A, two of the three overflowed edges lay in the 1 um row between
engine 2's east bank and the north edge, on M2 and M4. Engine 2's logic had
filled the empty corner east of its east bank up to the north edge, and its
wires to the channel crossed the bank in that row, because the bank blocks
M1 to M4 below it. Run D keeps cells out of that corner, a floorplan change
at that cause. The two edges went, and with them the late clock leaves at
the west pins, since the placement shifted as a whole: no port register lay
more than 22.0 ps from the mean, and no move was needed. Three single-track
edges remain, on M2 below the through stage (145, 31 um), on M2 at the
north-east corner of engine 1's context table (153, 67 um) and on M3 below
engine 2's context table (239, 31 um). Each lies where the queues' wires
pass east along the south strip. The routed setup slack fell from +39.1 to
+25.0 ps in the flow's estimate. The row ``e3_route_overflow`` stays in
``signoff/pending`` with 3 tracks. The detailed router ended every run with
no violation.

.. image:: r15-e3-placement.png

Run D's placement by unit. The corner east of engine 2's east bank is empty
down to 40 um below the north edge, and the distributor (violet) takes the
south strip from the west pins to the east edge.

.. image:: r15-e3-congestion.png

The congestion map of run D, with its three edges.

.. image:: r15-e3-layout.png

The routed layout of run D (``flow/picture.tcl``, reduced).

Sign-off
--------

Run C was signed off whole at commit 7b2d103 and failed on the clock slew of
the registers that its post-route stage had moved, beside the goal check,
which found the workload row in the pending list with nothing left to cover,
and the record check, which held the new design to r14's figures::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 69.698 ps (at most 60), u_distributor.skid_data_q[82]$_DFFE_PP_/CLK; 29 of 23109 pins over
   FAIL  goals        2 of 3 items passed
           fail pending/bench_descriptors_per_kcycle: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL funchal_tre_e3 (not signed off): 26 passed; failed: clocks, goals, record

The stage was removed, the row left the pending list, and run D, which needs
no move, was signed off whole with ``--record`` at commit 387f95a::

   PASS  clocks       16 of 16 items passed, 1969 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS funchal_tre_e3: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Run r15 D against run r14 G
   :header-rows: 1

   * - Item
     - r14 G, queues of 16
     - r15 D, queues of 32
   * - sign-off
     - SIGNOFF OPEN, 27 passed (the workload goal)
     - SIGNOFF PASS, 29 passed
   * - workload, one in ten / one in eight
     - 998 / 990
     - 1000 / 996
   * - synthesized cells (buffers and ties aside), registers
     - 56,914 (56,843), 18,409
     - 63,505 (63,393), 23,029
   * - placed cells
     - 74,800
     - 85,593
   * - standard-cell area
     - 11,989 um2
     - 14,302 um2 (+2,313)
   * - utilization of the frozen core
     - 50.1%
     - 54.0%
   * - setup, func / shift at SS
     - +48.8 / +328.0 ps
     - +38.7 / +367.8 ps
   * - hold, FF
     - +10.6 ps
     - +11.8 ps
   * - ``clk`` insertion delay, SS
     - 409.8 ps (the flow's estimate)
     - 421.9 ps
   * - port registers from the mean, SS / TT / FF
     - 16.7 / 13.1 / 10.3 ps
     - 17.2 / 14.0 / 13.9 ps
   * - worst clock pin slew, TT
     -
     - 49.0 ps
   * - power at TT, workload (estimate)
     - 69.5 mW (55.1 in the macros)
     - 71.0 mW (55.1 in the macros)
   * - static IR drop (estimate)
     - 1.51%
     - 1.51% (10.6 mV), at engine 2's context table
   * - global route overflow
     - 1 track on 1 edge
     - 3 tracks on 3 edges
   * - SLVT share
     - 2.7%
     - 6.6%
   * - spare cells
     - 2.11%, reach 24.81 um, flip-flops on 40 leaves
     - 1.77%, reach 24.81 um, flip-flops on 51 leaves
   * - DRC beyond stock, LVS
     - 0, passed
     - 0, passed
   * - coverage, mutants
     - 99.2% / 98.6%; 28 of 30, 18 of 20
     - 99.2% / 98.6%; 28 of 30, 18 of 20

The power and IR drop rest on the SRAMs' stated power and typical-only views,
so they are estimates. Placement's timing-driven pass saw +43.9 ps of worst
slack with ideal clocks, and the routed flow +25.0 ps on its own extraction,
where sign-off measured +38.7 ps.

The derivative's own checks on run D (``make LEVEL=funchal_tre_e3
e3-checks``) passed::

   route overflow: e3_route_overflow: 3 tracks before detailed routing, not met, open in signoff/pending: ...
   check_floorplan: 386.4 x 156.1 um, 52.7% utilization, 9 macros, 1479 pins, 16 scan chains: all targets met
   e3: LEF CHECK PASS: pins equal the DEF's, M1 to M7 blocked over the die, M8 blocked along the grid, M9 pins open
   e3 slow: TIMING CHECK PASS: 32 figures of the model within 5 ps of flat timing
   e3 fast: TIMING CHECK PASS: 32 figures of the model within 5 ps of flat timing
   spares: reach: worst 24.81 um from PHY_EDGE_ROW_293_1_Right_1935 to module spare_71, bound 30 um, ...
   spares: area: 1.77% (253.11 um2 of spare cells, ties included, in 14301.65 um2 of placed standard cells, ...), bound 1 to 3%
   spares: clocks: 80 of 80 spare flip-flops on ungated clk leaf nets (51 nets)
   scan shift: 16 chains, longest 1530 flops, 5554 bits checked, 0 errors
   reset: 757 control samples, 0 unknown
   cells 85593: R 72260, L 7652, SL 5681 (6.6% SLVT, limit 28%)

The placed and final netlists are proved equal to the derivative's RTL, the
patched copies included (``make LEVEL=funchal_tre_e3 equivalence
final-equivalence``). The derivative's views were written by ``make views
LEVEL=funchal_tre_e3``, each corner's model in a session of its own, and
committed under ``views/e3``. The Liberty check passes at both corners.

Worst paths by group, timed again by sign-off's timer on sign-off's wires
(``make worst-paths WORST_PATHS_SIGNOFF=build/signoff/e3-record
WORST_PATHS_BUDGETS=eco``), run D:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup slack at SS (ps)
     - Limited by
   * - engine search loop
     - +38.7
     - logic 920 ps in 30 stages, in engine 0
   * - SRAM read
     - +86.9 (+38.7 from any start)
     - SRAM clock-to-output 240 ps, logic 816 ps
   * - SRAM write
     - +53.8
     - logic 781 ps, skew -125 ps from the SRAM clock lead
   * - distributor to engine
     - +420.0 (+203.1 from any start)
     - logic 565 ps
   * - release merge
     - +99.7
     - the 55% budget of ``rel_out_ready``
   * - ports, inputs and outputs
     - +43.6 and +111.9
     - the 50% and 55% budgets
   * - through stage, in and out
     - +183.3 and +253.7
     - the 50% budgets
   * - shift
     - +9,378.9
     - the 10 ns shift clock

The deeper queues left the distributor's paths to the engines with more than
200 ps to spare. The worst path is again the search loop, now in engine 0,
which lost 10 ps against r14 G with its logic spread over a fuller south
strip. The worst hold path is a scan hop in engine 0 at +11.8 ps at FF.

CI (``.ci/run`` in a fresh clone of b8433a8 with an empty HOME), which now
runs the derivative's early sign-off run on its synthesized netlist (1 minute
42 seconds alone), passed in 1,772 s (29.5 minutes) beside the layout builds
of a release run, past the 25 minutes that CI is kept to.

Not done
--------

The four-engine layouts were not built again in this run; their scripts take
the derivative's new setting (``EAST_BANK_KEEPOUT``) only where it is set.
The release run of b8433a8 (release 1.4) then rebuilt all five from a fresh
clone: the four-engine views equal release 1.3's by checksum, and the
derivative's equal this run's.
The rate of the derivative was measured on seeds 1 to 24 of the workload run
in the bench's window of 20,480 cycles; a longer window is not measured,
because the bench is locked.
