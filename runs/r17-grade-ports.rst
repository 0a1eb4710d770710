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

First fix: the reference register
---------------------------------

For the grade, the routed repair now extracts the wires and reads the SDC
again before each of its two passes (``ROUTED_PORT_REFERENCE``), and keeps
30 ps of setup in hand for the difference in extraction
(``ROUTED_SETUP_MARGIN``). The first pass began at -13.7 ps and ended at +14.4
ps, and the second ended at +19.5 ps with hold +10.7 ps on the layout tool's
extraction (run r16: +4.5 ps and +10.2 ps). Sign-off's slack check then
passed every item, setup +26.9 ps at SS in ``func`` and hold +10.0 ps at FF,
but its electrical check failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rel_out_ready

After placement the only load of ``rel_out_ready`` was an inverter, which the
port buffer stage does not count as a buffer, so it left the port net free.
The repair after the clock tree then hung an OR2 on the net beside a new
buffer. In run r16 the routed repair had happened to move that OR2 behind a
buffer, and this time it did not.

Second fix: port nets held before global routing
------------------------------------------------

For the grade, the port buffer stage runs again before global routing
(``PORT_NETS_AT_ROUTE``): it moved the OR2 behind the buffer and held 991
port nets. The global route overflow fell from 9 tracks to 8, all on M3. The
routed repair's second pass began at -1.4 ps after the port register stage
and ended at +0.7 ps, short of its 30 ps aim, on paths from the descriptor
inputs to ``u_distributor.skid_data_q``.

.. list-table:: The 1 GHz grade, sign-off figures
   :header-rows: 1

   * - Figure
     - Run r16
     - r17, first layout
     - r17, second layout
   * - setup at SS, ``func`` (ps)
     - -16.0, TNS -181.5, 33 endpoints
     - +26.9, TNS 0
     - +16.5, TNS 0
   * - setup at SS, ``shift`` (ps)
     - not reached
     - +190.2
     - +186.1
   * - hold at FF (ps)
     - not reached
     - +10.0
     - +10.1
   * - worst setup endpoint
     - ``through_in_data[161]``
     - ``through_in_data[364]``
     - ``through_in_data[203]``
   * - electrical
     - passed
     - failed (``rel_out_ready``)
     - passed
   * - global route overflow (tracks)
     - 9
     - 9
     - 8
   * - placed cells, SLVT share
     - 101,172, 12.8%
     - 100,206, 13.1%
     - 100,209, 12.6%

The worst input path of the second layout runs through a port buffer and two
hold buffers, as in run r16, and keeps +16.5 ps.

The whole sign-off of the second layout with ``--record`` passed 25 checks,
among them slack, electrical, IR drop, power (107.3 mW at TT), DRC, LVS,
bench and mutants, and ended::

   SIGNOFF FAIL funchal_tre_1ghz (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions
   run openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

The four failed checks share one constraint audit at SS in ``func``, which
ran past its time-out while CI ran beside it. The grade's configuration now
doubles every time-out (``patience = 6``), and the whole sign-off, run again
alone, passed (its audit took 4,765 s)::

   SIGNOFF PASS funchal_tre_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   port_skew/func/SS/clk: 0.047535 ns (at most 0.05), u_distributor.skid_data_q[50]$_DFFE_PP_/CLK at 0.489, mean 0.4414; 0 of 1014 port registers over

with IR drop 2.15% and 2.60% and 107.3 mW. The port registers lie within
47.5 / 45.5 / 43.0 ps of the mean, against 12.8 ps in run r13: the
descriptor input registers hang on late leaves, which the port register
stage did not move. This is within sign-off's bound and was not pursued.

.. image:: r17-1ghz-layout.png

The other layouts
-----------------

Both switches are off unless set, so the 830 MHz flow runs as before. Its
route stage was run again with each new script on copies of the base's and
the derivative's databases, and each routed database equals run r16's by
checksum. The base, the eco, the metal revision and the derivative therefore
keep their run r16 layouts and sign-off.

Equivalence of the routed netlists
----------------------------------

The project's own proof of the routed four-engine netlists straight from the
RTL ended undecided in run r16. Its report named one register of the
reference without a partner, ``u_release_merge.mask_q[4]``, which synthesis
leaves out of every netlist, while the same proof of the placed netlist
passed. The proof now goes by steps, each against a netlist already proved:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Proved against
     - Result
   * - base, placed
     - the RTL
     - equivalent
   * - base, final
     - base, placed
     - equivalent
   * - eco
     - base, final
     - equivalent
   * - metal, synthesized
     - the patched RTL
     - equivalent
   * - metal, final
     - metal, synthesized
     - equivalent
   * - grade and derivative, final
     - their placed netlists
     - equivalent

The steps after the placed netlist took 3 to 61 s of the checker's time. The base's final netlist with
one AND2 changed to an OR2 (``make equivalence-selftest``) gives::

   Verdict: NOT-EQUIVALENT (exit 1)

The ``routed_equivalence`` row was removed from ``signoff/pending``.

The eco budgets tool row
------------------------

The ``eco_port_budgets`` row was tried a fourth time with signoff 1.6d, on a
copy of commit 1ffc75a whose eco SDC keeps the base budgets (40% and 45%,
481.6 ps on ``desc_in_data``). The command passed it
(``signoff run signoff/funchal_tre.toml -D variant=eco --only sdc``)::

   PASS  sdc          23 of 23 items passed, 6451 s

so the row stays, with this try added.

The metal revision's sign-off
-----------------------------

The metal revision's whole sign-off with ``--record``, which run r16 left
running, was run again alone on its run r16 layout::

   SIGNOFF PASS funchal_tre-metal: 30 passed; not applicable: antenna, levels, faults, record
   port_skew/func/SS/clk: 0.027571 ns (at most 0.0602), u_release_merge.out_data_q[84]$_DFFE_PP_/CLK at 0.4017, mean 0.4293; 0 of 1014 port registers over

with setup +38.7 ps (``func``) and +401.2 ps (``shift``) at SS, hold +10.4
ps at FF, IR drop 1.79% and 2.17%, 89.5 mW, mutants 93.3% and 95.0%, and the
``frozen`` check at 0 changes in each of its 11 items (r13: +39.9 ps, +9.4 ps).
