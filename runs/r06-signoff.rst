r06: frozen outline, both revisions, whole sign-off
===================================================

The base revision rebuilt from synthesis to GDS on the frozen outline
(439.074 x 175.770 um core) at commit 05e54a4 (RTL of 9135ec7), the eco
stage on its routed database, then a whole sign-off run of each revision
(``-D variant=base`` and ``-D variant=eco``, one after the other at ``-j 8``),
from ``make signoff``.

.. image:: r06-signoff.png

Changes from r05
----------------

* M9 straps 0.456 um wide (were 0.544). The via stacks' pads on M5 take the
  strap's width up to M5's maximum, 0.48 um, which is an even multiple of
  M5's minimum width and broke rule M5.W.3 at every stack (14,752 markers in
  r05). At 0.456 um the stacks carry four cuts a row and their M5 pads are
  0.366 um wide.
* The macro grids' M8 straps are drawn from each macro's lower edge at the
  core grid's heights, and the 0.04 um gaps left where a core strap meets its
  continuation over a bank are closed. On the frozen outline the bank straps
  had missed the core's by 4.27 um, and a via stack pad at engine 3's bank
  edge made five minimum-step violations that stopped the eco's pin route
  (first try at 6367b90).
* The base layout is built against the eco port budgets. At 6367b90 the base
  missed the eco budget on ``desc_in`` by 76.7 ps.

Flow
----

The repair on extracted wires kept its first round: setup +25.6 ps, hold
+4.6 ps, no pin at or over a limit. The router ended with no violations. The
eco stage timed the base at the eco budgets before any change (all +24.7 ps
setup, +4.4 ps hold; ``desc_in`` +37.3, ``rel_out`` +75.1, ``through_out``
+127.7 ps), moved the 577 through-bus outputs 92.16 um east and rerouted their
nets, and added, resized and moved no cell.

Sign-off
--------

::

   base: FAIL  drc     fail pending/rule/M5.W.3: nothing fails under the pending row
                       funchal_tre:drc:rule/M5.W.3: remove the row
         SIGNOFF FAIL funchal_tre-base (not signed off): 27 passed; failed: drc; open: record
   eco:  FAIL  drc     (the same pending row)
         PASS  frozen  7 of 7 items passed
         SIGNOFF FAIL funchal_tre-eco (not signed off): 28 passed; failed: drc; open: record

The only failures are the M5.W.3 pending row, which nothing fails under any
more, and the open record. Both rows are removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco
     - Limit
   * - setup WNS func SS / shift SS (ps)
     - +40.8 / +323.3
     - +40.8 / +323.3
     - 0
   * - hold WNS, worst corner (ps)
     - +4.2 (FF)
     - +4.2 (FF)
     - 0
   * - clock skew, port skew at SS (ps)
     - 56.8, 30.1
     - 56.8, 30.1
     - port skew 60.2 (the command's); 30 (specification)
   * - static IR drop
     - 2.17% (15.2 mV)
     - 2.17%
     - 3%
   * - power at TT (mW)
     - 89.3, of which 73.4 in the macros
     - 89.7
     - \-
   * - placed cells, utilization
     - 99,901, 50.2%
     - 99,901, 50.2%
     - 100,000
   * - deck markers beyond stock
     - 0
     - 0
     - 0
   * - eco cells added or moved
     - \-
     - 0
     - 3,000

Passed in both: lock, size, placement, structure, bench, design, grid,
crossings, coverage (lines 99.2%, branches 98.6%), equiv, rtl, electrical,
parasitics, corners, lvs, macros, power, routing, gatesim, ir, mutants (93.3%
all, 95.0% control), exceptions, clocks, slack, constrained, sdc, goals; in
the eco run also frozen. The deck ran on 162 of the die's 810 windows.

The project's own checks, run by ``make signoff`` or by hand on the same
build: the scan shift through all 16 chains (longest 1,488 flops) and the
reset check (757 control samples, none unknown) pass on both final netlists,
and fail on both damaged copies; the SLVT share is 4.6% (4,575 of 99,901
cells); the base layout meets the eco budgets (figures above). The shift
check first stopped on both netlists, since repair had put twelve buffers and
inverters ahead of ``scan_out[12]`` and the trace walked at most eight; it
was widened to 64 and run again.

Open
----

The specification bounds port register arrival to 30 ps from the mean at
every corner. The command measured 30.1 ps at SS (22.3 ps TT, 22.8 ps FF), on
the head of scan chain 11 in engine 3's north channel, where the clock comes
up to 35 ps after the mean. It stands in ``signoff/pending`` as
``port_register_arrival``.

Recording runs
--------------

With the M5.W.3 and record rows removed from the pending list (8b653ce), the
same build was signed off again, base then eco, each with ``--record``, which
wrote ``runs/signoff.csv``::

   SIGNOFF PASS funchal_tre-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS funchal_tre-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals the first runs', but the RTL simulation time.
