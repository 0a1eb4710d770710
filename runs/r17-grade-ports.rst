r17: the 1 GHz grade's through-bus inputs, and the metal revision's sign-off
===========================================================================

Run r17 lays out the 1 GHz grade again with one change to its routed repair,
and finishes the sign-off runs that run r16 left open. The RTL is the one
frozen at 37b928c. The base, the eco, the metal revision and the derivative
keep their run r16 layouts.

Cause of the grade's setup miss
-------------------------------

In run r16 the grade failed setup at SS on 33 through-bus inputs::

   fail setup/func/SS: -0.016038 ns (at least 0), through_in_data[161] to u_through_stage.data_q[161]$_DFF_P_/D; 33 of 47246 endpoints miss, by 0.1815 ns in all

The path ran through a port buffer that the repair at global route had sized
down to HB1xp67 (154 ps) and two hold buffers (136 and 55 ps), while sign-off
read +101.9 ps of hold on it at FF. The run r16 record put the miss down to the
through stage's gated clock branch. That was wrong: the 44 ps between the
capture clock and the reference register is the 5% derate on some 450 ps of
latency, early capture against late launch, and every port path carries it.

The cause lay in the flow's timing of the routed layout. The port delays count
from a reference register that the SDC picks as the one nearest the mean clock
arrival, and the route stage reads the SDC before any wire is extracted. The
routed repair then kept that register. The same path, timed by the layout
tool at SS alone on the routed grade of run r16:

.. list-table::
   :header-rows: 1

   * - Wires
     - SDC read before the wires
     - SDC read after the wires
   * - the layout tool's extraction
     - +36.3 ps
     - +6.9 ps
   * - sign-off's SPEF
     - +18.2 ps
     - -16.3 ps (sign-off: -16.0)

Read before the wires, the reference register lay 34.6 ps before the one that
sign-off chose (``u_distributor.main_data_q[83]``, 469.9 ps at SS). The layout
tool's extraction also read the input wire at 23.6 fF against sign-off's 25.6
fF and the path 23 ps faster. A second reading of the SDC replaces the first
reference register, so the two-corner session keeps one set of port delays.

Fix
---

For the grade, the routed repair now extracts the wires and reads the SDC
again before each of its two passes (``ROUTED_PORT_REFERENCE``), and keeps
30 ps of setup in hand for the difference in extraction
(``ROUTED_SETUP_MARGIN``). Both are off unless set, so the route stage of the
830 MHz flow runs as before: rebuilt with the new script, the base's routed
database equals run r16's by checksum.

The first pass began at -13.7 ps and ended at +14.4 ps, the port register
stage found the same branches as in run r16, and the second pass ended at
+19.5 ps with hold +10.7 ps on the layout tool's extraction (run r16: +4.5 ps
and +10.2 ps). Floorplan, placement, clock tree and global route are run r16's,
so the 9 tracks of global route overflow stay.

.. list-table:: The 1 GHz grade, sign-off figures
   :header-rows: 1

   * - Figure
     - Run r16
     - Run r17
   * - setup at SS, ``func`` (ps)
     - -16.0, TNS -181.5, 33 endpoints
     - +26.9, TNS 0
   * - setup at SS, ``shift`` (ps)
     - not reached
     - +190.2
   * - hold at FF (ps)
     - not reached
     - +10.0
   * - worst setup endpoint
     - ``through_in_data[161]``
     - ``through_in_data[364]``
   * - placed cells, SLVT share
     - 101,172, 12.8%
     - 100,206, 13.1%
   * - global route overflow
     - 9 tracks
     - 9 tracks

The worst input path now runs through an HB1xp67 port buffer (139 ps) and two
hold buffers (125 and 38 ps) with +26.9 ps.

.. image:: r17-1ghz-layout.png

The metal revision's sign-off
-----------------------------

The metal revision's whole sign-off with ``--record``, which run r16 left
running, was run again alone on its run r16 layout::

   SIGNOFF PASS funchal_tre-metal: 30 passed; not applicable: antenna, levels, faults, record
   port_skew/func/SS/clk: 0.027571 ns (at most 0.0602), u_release_merge.out_data_q[84]$_DFFE_PP_/CLK at 0.4017, mean 0.4293; 0 of 1014 port registers over

with setup +38.7 ps (``func``) and +401.2 ps (``shift``) at SS, hold +10.4
ps at FF, IR drop 1.79% and 2.17%, 89.5 mW, mutants 93.3% and 95.0%, and the
``frozen`` check at 0 changes in each of its 11 items (r13: +39.9 ps, +9.4 ps).
