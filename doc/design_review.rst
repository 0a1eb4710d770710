Design review
=============

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. Each finding below is a concrete failing case.
The table gives its severity, the fix now in the specification (or the reason
for none) and the test or run that covers it. A second review of the plan
added S1 and S2.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - E = 2000, [3000,4000) pending, retransmission [2000,4500) arrives in
       order. Clipped at 3000, bytes 4000 to 4500 are lost and the flow
       stops.
     - serious
     - Superseded by S2. The requirement's first-arrival rule applies to
       in-order arrivals too, so the retransmission is clipped at 3000, status
       bit 4 reports the loss, and a context close recovers the flow.
     - bench run ``trims``, case R1
   * - R2
     - Head word 5 holds power-up bits, and a level-2 first insert links
       another context's node into context 5.
     - serious
     - The clear sweep zeroes every head word after each core reset, and open
       writes the head word as an operation of its context.
     - bench run ``core_reset``, case R2; gate-level runs from
       random and all-ones starts
   * - R3
     - Two contexts pop and push one free list a cycle apart, and a node leaks.
     - serious
     - Only the engine's serial slow unit touches the free lists, through a
       free-list unit per bank that takes one push or one pop a cycle. Bank
       port priority is fixed.
     - pipeline model in ``murphi/``; bench run ``capacity``, case R3
   * - R4
     - After one loss every later segment is appended by a search, and a
       quarter of them exceed eight reads.
     - serious
     - Head words keep tail pointers and the tail end, and an arrival at or
       after the tail end is appended with no search.
     - bench run ``hops``, case R4
   * - R5
     - The through-bus valid flop is gated by the valid, so one beat repeats.
     - serious
     - Only the 576 data flops are gated.
     - bench run ``core_reset``, case R5
   * - R6
     - Five predecessors in one bank make an insert take 28 cycles.
     - minor
     - The new node goes to the bank with fewer writes. With S1 an insert can
       still need five writes in one bank, which the pipeline fits into 26
       cycles.
     - bench run ``latency``, case B2
   * - R7
     - A node dropped at head release after an inexact front clip reports
       another length than received.
     - minor
     - Every insert clips exactly to its gap, and with S2 head release never
       trims, so a covered node cannot occur (reason 2 is never produced).
       Nodes flushed by a close carry their stored fields.
     - bench run ``trims``, cases R7, L3 and close_flush

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``rst_n`` pulsed alone with nodes pending leaves stale pending counts,
       and a node enters two lists.
     - serious
     - A 64-cycle clear sweep after every core reset, with ``desc_in_ready``
       low and core register accesses ending in ``apb_pslverr`` until it ends.
     - bench run ``core_reset``, case L1; gate-level run from all ones
   * - L2
     - A context reopened with nodes pending delivers the old flow's payload,
       and an APB write that lands mid-insert is lost.
     - serious
     - Context commands enter the distributor as operations of their context
       under the same hold. An open of an open context is refused, and a
       close flushes every pending node first.
     - bench run ``apb``, case L2
   * - L3
     - P [100,200) reached by a level-1 hop, S [150,180) inserted unclipped,
       then U [120,250) clipped to [120,150) loses bytes 200 to 250.
     - serious
     - Each node stores its own length, so every insert clips exactly.
     - bench run ``trims``, case L3
   * - L4
     - ``rst_n`` falls between edges with a transfer pending, and the
       synchronously reset ready is still high at the next edge.
     - serious
     - The handshake outputs are gated after their registers by the
       asynchronously asserting reset synchronizer output.
     - bench run ``core_reset``, case L4
   * - L5
     - With 3 engines a descriptor for context 200 has no release path.
     - minor
     - A drop queue in the distributor feeds the release merge.
     - not simulated: the bench cannot override ``ENGINES``, and the default
       build has 4 engines
   * - L6
     - A pop and a push on one free list collide (as R3).
     - minor
     - As R3.
     - as R3

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The bank row and a 60 um bus corridor need 406 um in a 395 um die.
     - serious
     - No corridor. The bus crosses the band on M5 and M7 over the pin-free
       backs of the two middle banks, with its register stage south of the
       band.
     - floorplan check script; global route overflow report
   * - B2
     - The worst uncontended insert takes 28 cycles.
     - serious
     - The head read goes with the context read, and the queues of engines 2
       and 3 sit east of the centre.
     - bench run ``latency``, case B2
   * - B3
     - The eco's low-density band ends inside engine 2's channel mouth.
     - minor
     - A band about 25 um high along the south edge from the register stage
       to the east end of the eco pin group.
     - base global route congestion map; eco run
   * - B4
     - With all registers under the channel mouth, about 900 nets run the
       whole 84 um channel.
     - minor
     - Read registers at the read pins, predecessor registers and write
       multiplexers at the write pins.
     - placed congestion map of the channels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - E = 1000, A [2000,2100) pending. B [2050,2200) is searched, clipped
       to [2100,2200) and linked after A, but the head's tail still names A.
       C [2200,2300) is then appended after A, and B is lost.
     - serious
     - The head word is kept through the search and rewritten whenever the
       new node becomes last at any level, including in an empty list. An
       insert may then need five writes in one bank.
     - bench run ``trims``, case tail_shortcut
   * - S2
     - E = 1000, P [1100,1200) pending, D [1000,1150) in order. Released whole,
       D replaces bytes 1100 to 1149 that P supplied first.
     - serious
     - An in-order arrival is clipped to the first pending start, with status
       bit 4 set, and E moves to the clipped end.
     - bench run ``trims``, case inorder_clip; message model in ``murphi/``

Spare cells and the metal revision
----------------------------------

The sections "Spare cells" and "Revision metal" of :doc:`metal` were reviewed
in the same way, for faults at limits, errors and mode changes. The review
found four serious faults and three minor ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The gates of the change assume that each register's data pin carries
       the RTL's next state and QN its complement. Were ``apb_prdata[1:0]``
       stored complemented, an ID read would still return 0x5452_4501, and
       were ``cap_q`` stored complemented, ``cap_zero`` would rise only for a
       cap of 511.
     - serious
     - Synthesis is set to keep the polarity of every register, and the
       stage's result is proved equal to the patched RTL before sign-off. A register stored complemented would fail that
       proof and stop the release, not reach the chip.
     - ``make metal-equivalence``; sign-off ``equiv`` and ``rtl`` of
       ``funchal_tre-metal``; ``make metal-cases`` on the metal netlist
   * - M2
     - A later change that needs a register cannot use a spare flip-flop
       without joining its clock pin to a ``clk`` leaf net, which the metal
       revision's frozen clock tree forbids, and the flip-flop is on no scan
       chain.
     - serious
     - No change of the cells. The plan keeps the spare flip-flops' clocks
       tied, so that they never load the tree. A change that takes one joins
       its clock pin to the nearest leaf net in metal and lists that net in its
       sign-off configuration's ``except`` with the reason, and leaves it off
       the chains, which lowers scan coverage by one flip-flop. The
       specification states this.
     - the specification's "Spare cells" section; no change of this release
       takes a flip-flop
   * - M3
     - Only ``eco`` gets the change. If the chip is built with ``base``, its
       ID reads 0x5452_4501 and a cap of 0 drops every out-of-order arrival.
     - serious
     - None in this release. The plan names ``eco`` as the revision that the
       chip takes. The stage finds everything by query and can run on the
       routed base database unchanged, should ``base`` need the change.
     - not covered; the integration notes state which revision carries it
   * - M4
     - The metal GDS ships with the eco's netlist, SPEF and models, so LVS at
       the top and the APB input loads no longer match.
     - serious
     - The metal revision has its own hand-off views, built and checked as
       those of ``base`` and ``eco`` are.
     - ``[[rebuilt]]`` views of ``funchal_tre-metal``; ``make views-check``
   * - M5
     - ``make spares`` fails on the metal layout, whose used spares are no
       longer tied, and the metal netlist had no scan shift or reset
       simulation.
     - minor
     - ``make spares`` reads the stage's list of used spares and holds them to
       a rule of their own. The gate-level scan shift and reset simulations
       run on the metal netlist.
     - ``make spares`` and ``make gate-checks`` on the metal layout, in
       ``make signoff``
   * - M6
     - Every spare input is tied low, so a NAND3 cannot serve as a NAND2
       without a tie-high cell, and each module has one OR2, so this change
       takes the OR2 of four modules.
     - minor
     - None. The change fits the modules beside the west edge, its farthest
       gate lies 39 um from its logic, and an OR2 can also be built from a NOR2
       and an inverter, of which each module has four.
     - the stage's report of spares and distances (run r13)
   * - M7
     - Four figures of the specification were wrong: the margin to the
       30 um bound, the count of tied pins, the gates on the cap path and the
       time left on the ID paths.
     - minor
     - Corrected: 5 um of margin, 5,428 tied pins, three gates, and 4.7 ns
       after the 5 ns input budget and 300 ps of uncertainty.
     - ``make spares`` (reach and tie figures); the stage's slack report
