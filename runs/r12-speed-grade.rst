r12: the 1 GHz speed grade
==========================

The base revision built again with ``clk`` at 1.000 ns (``make final
SPEED_GRADE=1ghz``) from the frozen RTL of 9135ec7, on the frozen outline,
pins, layers, scan chains and clock gates. Four runs were made. The fourth is
the grade's layout, and it is signed off as ``funchal_tre_1ghz``.

.. image:: r12-speed-grade.png

The picture is the routed layout of run 4, drawn by ``flow/picture.tcl``
from ``build/flow_1ghz/final.def`` with ``LAYOUT_AREA`` set to the die and
``LAYOUT_RESOLUTION=0.49`` (um a pixel). It has the floorplan of the
830 MHz base: the tower banks along the north edge, the context tables below
their channels, and the through bus down the centre.

Gap at the start
----------------

The 830 MHz layout of release 1.1, timed at 1.000 ns on the flow's extraction,
failed on 199 endpoints, all in the engines (see the specification of the
grade, "Gap at 1 GHz"). The worst were the context table read to
``c_deliver`` at -134.9 ps (240 ps of macro clock-to-output, then 847 ps of
logic in 32 stages) and the search loop from ``c_entry[1]`` to
``release_data[38]`` at -126.8 ps. The release merge and the distributor met
1.000 ns with over 100 ps to spare.

Run 1: the 830 MHz flow at 1.000 ns
-----------------------------------

Synthesis at 1.000 ns mapped 73,629 cells, 11.2% of them SLVT, and estimated
the clock missed by 41 ps. With ideal clocks the placed design missed by
2.8 ps on a functional path. The repair after the clock tree took the worst
setup slack from -300 to +20.5 ps, mostly by swapping cells to faster
flavours (31,507 of them), and left 10.2% of the cells SLVT. Sign-off's slack
and electrical checks on the routed layout gave setup +29.7 ps and hold
+6.3 ps, and one failure::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]

The stitching connects each scan output to the last flop's output net, which
also drives logic. At 830 MHz a repair buffer had happened to land between
port and logic, and at 1 GHz none did. The global route ended with 5 tracks of
overflow.

Run 2: scan output buffers and a setup margin
---------------------------------------------

Three changes, all in the grade's settings file:

* ``SCAN_OUTPUT_BUFFER``: the stitching gives every scan output a buffer of
  its own, held from repair. All 16 chains got one.
* ``SETUP_SLACK_MARGIN = 20``: every repair keeps 20 ps of setup slack in
  hand, where the 830 MHz flow repairs to zero.
* 60 congestion rounds for the global route, where the overflow had still been
  falling. The router stopped after six, as before, with::

     [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.

  It ends its rounds once every overflowed edge has free tracks, so the
  number of rounds does not bear on the result.

The functional paths missed by 20.8 ps at placement with ideal clocks. The
whole sign-off run gave setup +39.8 ps and hold +4.3 ps (FF, from
``through_in_data[98]`` to its register), and failed on three items besides
the missing views and record:

* ``power`` and ``ir``: the workload ran at 1.204 ns. The grade's
  configuration now runs it with ``+period_ns=1.0``.
* ``sdc``: the crossing bound stayed 1.2 ns in ``shift``, against the grade's
  limit of 1.0 ns. The bound now comes from ``CLOCK_PERIOD_PS`` in both modes.

Run 3: a global route without timing weights
--------------------------------------------

Of run 2's 20 overflowed edges, ten were horizontal, on M6 over or beside the
context tables of engines 2 and 3, with 3 to 8 tracks left by the supply via
stacks, and the rest were vertical edges at macro corners. Global routes of
run 2's clock tree database, outside the flow, gave:

.. list-table::
   :header-rows: 1

   * - Global route of run 2's clock tree database
     - Overflow (tracks)
   * - as in the flow, nets weighed by slack, M6 reserve 10%
     - 18
   * - every net weighed alike
     - 2
   * - every net weighed alike, no M6 reserve
     - 0
   * - nets weighed by slack, no M6 reserve
     - 5

Run 3 took the third setting into the flow and reached zero overflow. The
repair after the global route then ended 40.8 ps short on 126 endpoints, the
routed layout met the flow's margin by only 1.1 ps, and sign-off read setup
+9.9 ps, hold +5.8 ps and a new electrical failure (``rel_out_ready`` meets
logic with no buffer). Critical nets routed around the crowded edges cost
30 ps, so run 3 was set aside.

Run 4: the M6 reserve alone
---------------------------

Run 4 is run 2 with no M6 reserve in the grade (``M6_ADJUSTMENT = 0.0``) and
the crossing bound of 1.0 ns in both modes. M6 carries no cell pin, and over
the context tables the supply stacks leave it few tracks. The global route
ended with 3 tracks of overflow, on three vertical edges at the corners of
the context tables of engines 2 and 3 and at x 146 um. The detailed route
ended with no violation.

.. list-table:: Runs of the grade
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
     - Run 4
   * - placed, ideal clocks, worst functional path (ps)
     - -2.8
     - -20.8
     - -20.8
     - -20.8
   * - global route overflow (tracks)
     - 5
     - 20
     - 0
     - 3
   * - routed setup, the flow's extraction (ps)
     - +18.3
     - +28.6
     - +1.1
     - +26.1
   * - sign-off setup WNS, SS (ps)
     - +29.7
     - +39.8
     - +9.9
     - +38.6
   * - sign-off hold WNS, FF (ps)
     - +6.3
     - +4.3
     - +5.8
     - +8.4
   * - sign-off
     - slack and electrical only
     - whole run
     - slack and electrical only
     - whole run

Sign-off
--------

The whole sign-off run on run 4's layout passed every check but ``record``,
which needs a recorded row. The views were then committed (2feafa1), and the
run with ``--record`` on the same build gave::

   SIGNOFF PASS funchal_tre_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off figures of the grade (run 4)
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, ``func``, SS / TT / FF (ps)
     - +38.6 / +166.2 / +199.8
   * - setup WNS, ``shift``, SS (ps)
     - +259.9
   * - hold WNS, FF / SS / TT (ps)
     - +8.4 / +9.3 / +11.6
   * - port registers farthest from the mean, ``clk``, SS / TT / FF (ps)
     - 23.7 / 22.5 / 19.9
   * - ``clk`` insertion delay, mean over the registers, SS / TT / FF (ps)
     - 459.0 / 331.4 / 259.5
   * - power at TT on the workload at 1 GHz, estimate (mW)
     - 107.3, of it 88.1 in the SRAMs, 4.4 clock, 9.2 sequential, 5.5
       combinational, 1.68 leakage
   * - static IR drop, ``VDD`` / ``VSS``, estimate
     - 2.15% (15.0 mV) / 2.60% (18.2 mV), at the context tables of engines
       0 and 3
   * - placed cells, SLVT share (``make vt-share``)
     - 92,382, 13.5% SLVT (12,478), 11.9% LVT (10,989)
   * - standard-cell area (um2)
     - 14,756

The worst setup paths are engine paths: ``u_slow.expected[10]`` to
``u_slow.new_length[10]`` of engine 0 at +38.6 ps, a fast-path decision of
engine 1 (``b_op[41]`` to ``c_fast``) and the release path of engine 3
(``c_op[88]`` to ``release_data[37]``) at +40.1 ps. Their data cells are
mostly SLVT and LVT (22 of 34 cells SLVT on the first, clock path included).
The worst hold path runs from an input port (``through_in_data[233]``) to its register at FF.

Against the 830 MHz base of release 1.1 the grade has 3,622 more placed cells
(92,382 against 88,760), 1.6% more standard-cell area, and an SLVT share of
13.5% against 4.9%. Power at TT rises from 89.2 to 107.3 mW, mostly in the
SRAMs, whose stated power is scaled to 1 GHz.

Release run
-----------

A fresh clone of ec9a83a ran ``make -j2 signoff SIGNOFF_FLAGS=--release`` as
one command (109 minutes) and ended with status 0::

   SIGNOFF PASS funchal_tre-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS funchal_tre_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, the two overflow misses reported as pending rows. The
grade's final DEF and GDS equal run 4's, and the base's and eco's equal
release 1.1's, by checksum. A first attempt with ``-j2`` had stopped at once,
because the flow's stage targets, run under a parallel make, started the
floorplan before synthesis had written its database; the flow's stages now run
one at a time (ec9a83a).

Open
----

* The global route overflow of the grade is 3 tracks, not zero, after the
  three changes above (run 2's congestion rounds, run 3's unweighted route,
  run 4's M6 reserve). It stands in ``signoff/pending``.
* The repair after the clock tree ends 323 ps short on scan output paths,
  because the scan output buffer sits at the last flop and its held port net
  runs to the west edge. The repair after the global route closes them, but
  the clock tree stage's report is not a measure of the grade.
* The grade's own checks were run on run 4's build: equivalence of the placed
  and final netlists with the RTL, the gate-level scan shift (16 chains, 5,507
  bits, 0 errors) and reset check (757 control samples, none unknown) on the
  final netlist and their failure on the damaged netlists, the floorplan
  check, the SLVT share and ``make views-check``.
* Run 1's synthesis ran on 6 threads and the later ones on 8, so run 1's
  netlist is not the one that the later runs placed.
