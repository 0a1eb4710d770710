r01: trial synthesis and first placement
========================================

The first full-size synthesis of the RTL at commit bd85e91 with 4 engines, at
1.204 ns against the SS libraries, and its placement on the planned floorplan
(scan flops swapped after the floorplan, 16 chains stitched after global
placement). Clocks are ideal, with placement parasitics.

.. image:: r01-trial.png

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - cells
     - about 50,000
     - 79,992
   * - registers
     -
     - 23,212
   * - standard-cell area (um2)
     - about 8,000
     - 12,350
   * - SLVT share of cells
     - at most 28%
     - 6.2%
   * - core outline (um)
     - about 395 x 158
     - 434.0 x 173.6 at 50.0%

About 12,400 of the registers are queue storage in the distributor (four
queues of 16 descriptors) and the release merge (four queues of 8), at the
plan's depths. Each engine came to about 13,300 cells, of which about 2,700
are registers (tower read, predecessor and head words). ASAP7 flip-flops drive
only an inverted output, so most registers also cost an inverter.

The engine count stays at 4. The locked cell limit is 100,000, and 4 engines
keep the planned 12 SRAMs and the one-in-eight out-of-order rate. Three
engines would have given about 61,000 cells, nearer the estimate, but with 9
SRAMs and a one-in-ten rate. The outline grows with the cell area, to about
434 x 174 um at 50% utilization and 2.5:1.

Timing after placement
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
   * - func, base budgets
     - -75.2
     - -1,056.6
   * - func, eco budgets
     - -75.2
     - -1,084.7
   * - shift
     - +275.9
     - 0

The worst paths are internal to the engines' slow units, from the predecessor
node registers to the new node's length (``g_engine[3].u_engine.u_slow``),
and the engine's ``op_ready`` reaches the distributor's queue pop through the
classify stage's compares. Both are being restructured in the RTL: ``op_ready``
now comes from a one-entry skid register, and the write words are built once
per bank.

Not checked in this run: clock tree, routing, hold and power. The early
sign-off run on this placement failed only its ``sdc`` item, for the scan
ports' functional-mode delays, which the configuration now lists.
