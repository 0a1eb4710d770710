r03: first routed layouts
=========================

Two runs from synthesis to GDS. The first (flow of commit f9a7236, engine RTL
of 838074e) stopped in the final report. The second (commit 7587cbd, with the
restructured slow unit) reached GDS and passed sign-off's slack and electrical
checks.

.. image:: r03-route.png

Cause
-----

The power grid had M9 straps of 1.6 um every 3.6 um, each with a via stack to
every rail it crosses. The stacks took 26 to 34% of the tracks of every layer
from M2 to M7, and the global route overflowed by 5,111 tracks against the
adjusted capacity. One stack column ran 2 um from the M4 pins of engine 1's
bank 1, and the router could not finish there:

::

   [WARNING DRT-9910] 353 violations are left after 5 rounds; this layout does not close.
   Violations left: 183 Metal Spacing on M4, 116 Short on M4, 27 Lef58EolKeepOut on M4, ...
     10 at ( 182.83 95.03 ) - ( 182.91 96.14 ): pins or wires hemmed in by obstructions or supply wires
   [ERROR RCX-0577] 39 faults of the layout; no parasitics are kept.

Fix
---

The M9 straps are 0.8 um wide, and the rows end 2.7 um from each macro side,
so that no rail, and so no stack, comes nearer the SRAM pins. The block is fed
over the whole of each strap, so the narrower straps add no drop. The vertical
layers' derated capacity rose by a third (M3 from 1.03 to 1.46 million tracks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - global route overflow (tracks over the adjusted capacity)
     - 5,111
     - 1,847
   * - router violations
     - 353
     - 0
   * - hold buffers (tree stage + global route stage)
     - 9,102 + not reached
     - 10,667 + 3,854
   * - standard cells (no fill or taps)
     - \-
     - 99,010
   * - SLVT share of cells
     - \-
     - 6.3%
   * - standard-cell area (um2)
     - \-
     - 15,847
   * - setup WNS, func SS, sign-off extraction (ps)
     - \-
     - +27.5
   * - setup WNS, shift SS (ps)
     - \-
     - +4,096
   * - hold WNS, FF, both modes (ps)
     - \-
     - +3.2

Sign-off (``--only slack,electrical,clocks,sdc,constrained``) passed all 42
slack items and all 13 electrical items. TNS is 0 in every mode and corner.

The overflow that remains lies over the centre and east of the south strip
(x 200 to 300 um, y 20 to 60 um), just north of the low-density band. It is
horizontal (M6 854, M2 612, M4 440 tracks), and every such edge still has free
tracks, which is why the router closes. The descriptor and release buses of
engines 2 and 3 cross the die there, above the band that the eco keeps free.

Not checked in this run: IR drop, DRC, LVS, the function group and
equivalence, which wait for the whole sign-off run.
