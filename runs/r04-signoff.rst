r04: first whole sign-off
=========================

A run from synthesis to GDS at commit abaf835 (RTL of 3b19a0d), with the
delay cells free for hold repair and the M8 straps carried over the macros,
followed by the whole sign-off run (``-j 4``, 62 minutes, at most about 18 GB).

.. image:: r04-signoff.png

Layout
------

The delay cells took the hold buffers from 14,521 to 10,157 (6,176 after the
tree, 3,981 at global route) and the cell area from 15,847 to 14,884 um2.
An attempt to narrow the via arrays under the M9 straps (``-max_columns 2``)
freed vertical tracks but left the horizontal overflow where it was (1,506
tracks), and was not kept.

The global route still exceeds the adjusted capacity by 1,710 tracks on 1,673
edges, all with free tracks, over the south strip between x = 200 and 300 um,
just north of the eco's low-density band. The router ended with no violations.

Sign-off
--------

::

   FAIL  structure    fail unread_input: ... apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  slack        fail hold/func/FF: -0.000875 ns (at least 0), desc_in_data[39] to u_distributor.skid_data_q[39]$_DFFE_PP_/D
   FAIL  drc          fail rule/M7.W.2: 7467 of 'Max. horizontal width of M7 : 640nm'
                      fail rule/M5.W.3: 48 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   ERROR record       runs/signoff.csv has no row for funchal_tre
   SIGNOFF FAIL funchal_tre (not signed off): 25 passed; failed: structure, drc, slack, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup WNS func SS / TT / FF (ps)
     - +51.3 / +266.6 / +341.6
     - 0
   * - setup WNS shift SS (ps)
     - +377.8
     - 0
   * - hold WNS FF / SS / TT (ps)
     - -0.9 / +6.6 / +3.7
     - 0
   * - clock skew, port skew (ps)
     - 78.9, 46.1
     - clocks check passed
   * - clock-pin slew at TT (ps)
     - 45.0
     - 60
   * - static IR drop VDD / VSS
     - 1.47% / 1.94% (13.6 mV)
     - 3%
   * - power at TT (mW)
     - 89.2, of which 73.4 in the macros
     -
   * - placed cells, SLVT share
     - 94,172, 3.7%
     - 28%
   * - cell area, utilization
     - 14,884 um2, 52.3%
     -
   * - router violations, deck markers beyond stock
     - 0, 7,515
     - 0
   * - sustained workload
     - 1,000 descriptors per 1,000 cycles
     - 1,000

Passed as well: lock, size, placement, design, grid, crossings, equiv, lvs,
macros, rtl, coverage, bench, mutants, gatesim, electrical, parasitics,
corners, power, ir, routing, exceptions, clocks, constrained and sdc. The deck
ran on 159 of the die's 792 windows.

Cause and fix
-------------

The M7.W.2 markers lie on the via stacks under the M9 straps: each stack takes
the strap's 0.8 um width on M7, where the deck allows 0.64 um. The M5.W.3
markers are stack pads in engine 0's channel. The straps are now 0.544 um, a
width that M7 allows.

The hold miss is a port path whose register lies late in the tree, against an
input delay of 0 from the mean arrival. Hold was repaired at global route with
2 ps in hand, and the routed wires took 2.9 ps of it. A hook after detailed
routing now repairs timing on extracted wires and routes again.

The unread APB inputs and the missing record row are not the layout's. They
stand in ``signoff/pending``.
