r11: eco that routes only the nets it frees
============================================

The base revision built again from an empty build folder in a fresh clone of
commit 768e66b (flow of 6505a25, RTL of 9135ec7), the eco on its routed
database with the changed eco script, the views of both, and the own checks of
``make signoff``. The eco was then signed off with ``--record`` on that build,
and release 1.1 was built from a fresh clone of d46ccf8, which adds the
renewed record, with one ``make signoff SIGNOFF_FLAGS=--release``.

.. image:: r11-eco-bus.png

The picture shows the through-bus output wires of the eco between x 150 and
350 um in the south 50 um of the die (``make build/flow/eco/bus.png``). They
leave the register stage and its port buffers at the centre and run east to
the pin group in the eastern third, 23 mm of their length on M4, 21 mm on M6
and 11 mm on M2.

Which nets moved in r10
-----------------------

r10's eco freed the 577 nets of the moved outputs, and the sign-off command
counted 588 rerouted. A comparison of the two final DEFs net by net (the check of ``make
eco-wires``, run on r10's DEFs with the 577 freed nets listed) names the 11
others. None was moved by a repair
cell, since the repair round changed no cell. None was moved by the global
router either. A copy of the r10 eco script, run on r10's base database with
the same thread count, saved every other net's guides and wires before the
incremental global route and found none of the 92,316 changed after it,
although the router reported that it rerouted the freed nets with the nets
around the congestion. That copy reproduced r10's eco exactly (73 violations
at the first detailed route iteration, the same 11 nets), and a DEF that it
wrote right after the pin stage's detailed route, before the repair round,
already held all 11 changes. The detailed router moved them. It loads the
wires already in the design and may move them to make way for new ones.

.. list-table:: Nets redrawn by r10's eco beyond the freed ones
   :header-rows: 1

   * - Nets
     - Kind
     - Where the wires changed
   * - ``clknet_0__024803_``
     - clock, feeds nine leaf buffers
     - vias to ``clkbuf_leaf_5__024803_`` at x 286.0 um, y 4.2 um
   * - ``clknet_leaf_6__024804_``
     - clock leaf
     - M6 and M7 at x 308.5 um, y 11.7 to 21.6 um
   * - ``_021130_``, ``_021231_``, ``_021390_``
     - logic, three pins each
     - M3 to M5 at x 208 to 223 um, y 14 to 30 um
   * - ``net2376``, ``net2451``, ``net2641``, ``net2649``, ``net2865``
     - repair buffer outputs, two pins each
     - M3 to M7 at x 222 to 230 um, y 29 to 36 um
   * - ``net9062``
     - repair buffer output, 17 pins
     - M1 to M4 at x 261 um, y 5 to 6 um

Every one of them lies in the south strip, beside the port buffers of the
moved outputs or along the bus's new path east. Dont-touch does not hold a
net's wires. In a copy of the eco's pin stage without its timing steps, the
detailed route redrew 8 other nets with dont-touch set on all 92,316 and the
same 8 without it.

The fix
-------

The eco now marks every net that keeps its wires as a special net for the
incremental global route and the detailed route, and clears the mark after
them. The router routes no special net, and it treats their wires as fixed
shapes, so the freed nets must find room between them. The script then checks
the whole layout for design-rule violations with every net back to normal,
and stops on any. Repair rounds free the nets of every added, resized or moved
cell in the same way.

The router's own help describes the detailed route as loading the wires
already in the design and moving them where that makes way, and offers no
option that keeps a named net's wires. Its option for nets routed first only
makes them give way last. Wire type FIXED was not tried, because the machine's
notes say that it stalls the router and the sign-off command's notes say that
it holds nothing in an incremental route.

The router needed no route guide or corridor for the bus. The incremental
global route of the 577 nets first left 87 tracks of overflow. With every
other net held, its later passes could only move the freed nets, and it ended
with one gcell edge one track over its adjusted capacity, with free tracks
left, on the bus's path east. The detailed router started from 57 violations
and closed them among the freed nets alone, in 5.4 s against r10's 4.6 s, so
holding 92,316 nets did not stall it. The base layout needed no change.

.. list-table:: Eco route, r10 against r11
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - nets routed by the eco
     - 577
     - 577
   * - other nets with other wires
     - 11 (2 clock nets)
     - 0
   * - global route overflow after the first pass (tracks)
     - 87
     - 87
   * - gcell edges over adjusted capacity at the end of the global route
     - 1
     - 1
   * - detailed route violations, first iteration / last
     - 73 / 0
     - 57 / 0
   * - violations in the check of the whole layout
     - not run
     - 0
   * - through-bus output setup slack at SS, the eco stage's extraction (ps)
     - +88.9
     - +84.5

The log lines behind these figures are kept with the tool notes in tools/.

Base revision
-------------

The base's inputs did not change, and its rebuild equals r10's by checksum.
The final DEF is the one of r10 (sha256 d770bc3b...). The GDS is now written
with fixed dates, and it equals r10's GDS with the same dates set
(cd1d1e9c...). The eco was first run on r10's database in the development
build, and the clean clone's eco gave the same GDS (b16d64ec...) and the same
DEF apart from the tool's header line, which the make target does not write.

Sign-off
--------

The recording run of the eco, at ``-j 12`` on the build of the clean clone of
768e66b:

::

   SIGNOFF PASS funchal_tre-eco: 30 passed; not applicable: antenna, levels, faults, record
   slack setup/func/SS 0.026193 ns, g_engine[0].u_engine.c_entry[1] to g_engine[0].u_engine.release_data[38]/D
   slack setup/func/SS 0.0267 ns on the worst port path, rel_out_ready to u_release_merge.out_data_q[96]/D
   slack hold/func/FF 0.010363 ns, apb_pwdata[31] to u_apb.request_wdata[31]/D
   clocks port_skew/func/SS/clk 0.02137 ns (at most 0.0602); 0 of 1013 port registers over
   frozen: 7 of 7 items passed; pins: frozen.except allows 577 changes; nets_rerouted 577

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
d46ccf8 from an empty build folder, ran 68 minutes at ``-j 14`` and ended with
status 0:

::

   SIGNOFF PASS funchal_tre-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre-eco: 31 passed; not applicable: antenna, levels, faults
   base: record 16 of 16 items passed; eco: record 17 of 17 items passed; rebuilt 5 of 5 each
   eco: setup/func/SS 0.026193 ns, frozen 7 of 7 items passed, nets_rerouted 577, eco_cells_disturbed 0

Its base and eco DEFs and GDS files equal those of the clean build of 768e66b
by checksum.

The tagged release commit feab1ac, which adds only documents and run records
to d46ccf8, was cloned afresh and built the same way (``-j 12``, 60 minutes).
It ended with status 0, ``SIGNOFF PASS funchal_tre-base`` (30 passed) and
``SIGNOFF PASS funchal_tre-eco`` (31 passed), and every own check passed. Its
DEFs and GDS files have the same checksums again. CI (``.ci/run``) passed on
feab1ac in a fresh clone with an empty HOME, in 10 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 eco
     - r11 eco
   * - setup WNS func SS / shift SS (ps)
     - +25.2 / +299.9
     - +26.2 / +299.9
   * - worst port path, ``rel_out_ready`` (ps)
     - +25.2
     - +26.7
   * - hold WNS, FF (ps)
     - +10.4
     - +10.4
   * - port registers from the mean, SS / TT / FF (ps)
     - 21.6 / 21.2 / 19.9
     - 21.4 / 21.1 / 19.8
   * - clock insertion at SS (ps), clock skew (ps)
     - 398.8, 49.6
     - 399.0, 49.6
   * - nets rerouted, by the sign-off command
     - 588
     - 577
   * - wire length (um)
     - 996,990
     - 997,020
   * - power at TT, workload (mW)
     - 89.6
     - 89.7
   * - static IR drop, DRC beyond stock, LVS
     - 2.17%, 0, pass
     - 2.17%, 0, pass

The port path from ``rel_out_ready`` gained 1.5 ps without any change of its
own cells or wires. Its input delay is counted from the clock arrival at a
register near the mean, and in r10 that register's clock ran through
``clknet_0__024803_``, one of the clock nets that r10's eco redrew, 1.5 ps
later than the one that r11 uses.

The base's recorded figures did not move, since its layout is r10's, so only
the eco's rows of ``runs/signoff.csv`` were written again.

Own checks
----------

Every own check of ``make signoff`` passed in the clean build of 768e66b and
again in the release run:

::

   eco wires: 577 nets differ in wiring or connections, 577 of them among the 577 freed nets; 0 other differences
   clock trees: identical: 1966 clock cells by name, master and place, 1968 clock nets by connections and wiring, 22420 sinks by leaf net
   eco pins: 577 through_out pins on the south edge in base order, x 294.336 to 331.104 um, layers as in the base
   eco layout (repair_1) at eco budgets, all: setup +11.7 ps (slow), hold +10.6 ps (fast), met
   base and eco, slow and fast: TIMING CHECK PASS: 32 figures of the model within 5 ps of flat timing
   base and eco: scan shift: 16 chains, longest 1488 flops, 5507 bits checked, 0 errors
   base and eco: reset: 757 control samples, 0 unknown
   base and eco: cells 88760: R 76637, L 7776, SL 4347 (4.9% SLVT, limit 28%)

Each check also failed on its written bad cases, as it must. ``make
eco-wires`` fails on a copy whose DEF has a data net, or a clock net, rerouted
beside a freed net.

Setup margin from r06 to r10
----------------------------

r10 signed off the base with a setup WNS of +26.2 ps, against +40.8 ps in r06,
on the same RTL and outline. The worst path of r10 is engine 0's release path
from ``g_engine[0].u_engine.c_entry[1]`` to
``g_engine[0].u_engine.release_data[38]``, through 28 logic stages with no
repair cell on it, and the release paths of engine 1 from ``c_op[89]`` follow
it. r06 kept no worst path by group, so its path cannot be named from its
record.

To find the change, the base was rebuilt from an empty build folder at commit
93dfe5c, whose flow is r09's. It differs from r10's only in the port buffer
stage after global placement (``flow/port_buffers.tcl``, commit 6505a25). It
has the leaf-ordered chains, the hold repair at 7 and 8 ps, the eco band's
partial blockage and the M6 reserve. Only its timing was signed off
(``--only slack``), and nothing else was run on it.

.. list-table:: Base setup at SS, r09's flow rebuilt against r10
   :header-rows: 1

   * - Figure
     - r09's flow (93dfe5c)
     - r10 (6505a25)
   * - sign-off setup WNS, func (ps)
     - +59.7, engine 2's read word to its slow unit
     - +26.2, engine 0's release path
   * - the flow's own setup slack after routing (ps)
     - +41.8
     - +11.7
   * - engine 0's release path, the flow's timer (ps)
     - +57.9
     - +11.6
   * - of it, data path from the launch clock pin (ps)
     - 1,038.0
     - 1,093.5
   * - of it, clock skew against the path (ps)
     - 70.6
     - 58.8

The four changes named above cost no setup, since the build with all of them
and without the port buffer stage met +59.7 ps. The margin was lost to the
port buffer stage. It moves one load behind its port buffer and holds the 767
port nets from repair, and it touches no net of the engine paths. It changes
the netlist that the later steps place, size and clock, and the engine's
release paths came out 55 ps slower in their data. The flow repairs setup only
until its own timer reads positive, so no later step won the time back. This
is a side effect of a change that sign-off's port buffer check needed, not a
fault, and the base was not changed for it.

Not run or not met
------------------

* The base's global route overflow stays at 11 tracks on 11 edges, one track
  each, against none. The base was not changed here.
* The eco's port budgets remain a ``tool:`` row. The sign-off command, tried
  again at version 1.6d on a copy whose eco SDC kept the base budgets, passed
  its ``sdc`` check (23 of 23).
* The rebuild of r09's flow was signed off for timing alone (``--only
  slack``). Its other checks were not run, and it is not kept.
* The diagnostic copies of the eco script (with the guide and wire records,
  dont-touch on every net, and special wires copied from each net's wires)
  were scratch scripts, run once on r10's base database, and are not kept.
* The first ``make signoff`` of the clean clone was given ``--release
  --record`` together, which the sign-off command refuses, so its two runs
  stopped at once. The own checks of that run all passed, and the eco was then
  recorded in a run of its own.
