r05: both revisions, whole sign-off
===================================

The base revision rebuilt from synthesis to GDS at commit 47f89b8 (RTL of
9135ec7, with the repair on extracted wires after detailed routing and the
0.544 um M9 straps), the eco stage on its routed database, then a whole
sign-off run of each revision (``-D variant=base`` at ``-j 8`` and
``-D variant=eco`` at ``-j 4``, side by side).

.. image:: r05-signoff.png

Flow
----

The repair on extracted wires kept its first round: setup +38.3 ps, hold
+6.4 ps, no pin at or over a limit. The router ended with no violations. The
eco stage moved the 577 through-bus outputs 90.24 um east (the group's west
end from 196.864 to 287.104 um) and rerouted their nets. It added, resized and
moved no cell; its own report gave setup +11.6 ps and hold +6.3 ps against the
eco budgets.

Sign-off
--------

::

   base: FAIL  slack   fail pending/hold/func/FF: nothing fails under the pending row ... remove the row
         FAIL  drc     fail pending/rule/M7.W.2: nothing fails under the pending row ... remove the row
                       fail rule/M5.W.3: 14752 of 'M5 horizontal width may not be an even integer multiple
                       of its minimum width' at (63.28, 85.02) ...
         SIGNOFF FAIL funchal_tre-base (not signed off): 26 passed; failed: drc, slack; open: record
   eco:  FAIL  drc     fail rule/M5.W.3: 14787 of ...
         PASS  frozen  7 of 7 items passed
         SIGNOFF FAIL funchal_tre-eco (not signed off): 27 passed; failed: drc, slack; open: record

The slack failures are the two hold rows that the pending list no longer
needs, and the M7.W.2 failure is its row: all three rows are removed. What
remains is M5.W.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco
     - Limit
   * - setup WNS func SS / shift SS (ps)
     - +53.6 / +316.3
     - +53.6 / +316.3
     - 0
   * - hold WNS, worst corner (ps)
     - +6.3 (FF)
     - +6.3 (FF)
     - 0
   * - clock skew, port skew (ps)
     - 45.4, 18.1
     - 44.1, 17.7
     -
   * - static IR drop
     - 2.07% (14.5 mV)
     - 2.07%
     - 3%
   * - power at TT (mW)
     - 89.2, of which 73.4 in the macros
     - 89.6
     -
   * - placed cells, utilization
     - 97,773, 52.5%
     - 97,773, 52.5%
     - 100,000
   * - deck markers beyond stock
     - 14,752 (M5.W.3)
     - 14,787 (M5.W.3)
     - 0
   * - eco cells added or moved
     - \-
     - 0
     - 3,000

Passed in both: lock, size, placement, structure, bench, design, grid,
crossings, coverage (lines 99.2%, branches 98.6%), equiv, rtl, electrical,
parasitics, corners, lvs, macros, power, routing, gatesim, ir, mutants (93.3%
all, 95.0% control), exceptions, clocks, constrained, sdc, goals; in the eco
run also frozen. The deck ran on 159 of the die's 792 windows.

Open
----

The M5.W.3 markers rose from 48 in r04 to 14,752 once the M9 straps became
0.544 um; the first lie in engine 0's channel. Their cause has not been read
yet. The core of this run was sized from the netlist before scan and repair,
so it is 52.5% full; the frozen outline (439.074 x 175.770 um core) is derived
from this run in the specification, and a flow run on it reached final with
setup +25.7 ps and hold +5.1 ps after repair on extracted wires, but was not
signed off.
