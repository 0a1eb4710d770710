Design review
=============

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. Each finding below is a concrete failing case.
The table gives its severity, the fix now in the specification (or the reason
for none) and the test or run that covers it. A second review of the plan
added S1 and S2. The plan of the three-engine derivative had a review of the
same kind.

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

Three-engine derivative
-----------------------

The review of the plan of :doc:`derivative` found four serious faults and
three minor ones. Run r14 made every check named below. CI took 19
minutes on commit 0144229 and 21 on c96997e with the derivative's lock,
design and bench checks, and the derivative's flow stays out of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The size estimate leaves out the reason-7 drop path that three engines
       build: the distributor's drop register and the release merge's drop
       queue of 8 x 104 bits with its crossing registers, about 1,150
       registers. The standard cells then come to about 12,150 um2, not
       11,600, and a die limit locked at 60,300 um2 fails the outline that
       the derivation at 50% gives, about 60,400 um2.
     - serious
     - The estimate is restated at about 58,000 cells and 12,150 um2. No die
       limit is locked from the estimate. The die area joins the locked
       limits when the derivative's outline is frozen from its own first
       route. The statement in :doc:`units` that the drop path adds 10
       gates now gives its registers and cells as well.
     - cells and area of the trial synthesis against the estimate (``make
       synth-breakdown LEVEL=funchal_tre_e3``, run r14); the outline
       derivation in :doc:`derivative` (Frozen outline)
   * - D2
     - The budgets are described as those of the top after its eco, while the
       bus outputs stay centred. A top after its eco finds them 80 um west of
       where it expects them.
     - serious
     - The derivative takes the tighter budget set, so it meets the port
       timing of either top, and its pins follow the requirements, with both
       bus groups centred.
     - sign-off port budgets at the tighter set (sign-off of
       ``funchal_tre_e3``, run r14); the pin rules of the floorplan check
   * - D3
     - Of the band offsets first offered, an offset of 27 um, which puts the
       bus over one bank, runs the 36.8 um M7 pin group past both edges of a
       33.25 um bank and over engine 1's pins. An offset to the east puts
       engine 1 east of the centre, where its descriptors cross 234 um in one
       cycle, because the distributor registers only engines 2 and up.
     - serious
     - The band lies 43.25 um west of the centre, and the bus crosses over the
       abutting backs of engine 1's east bank and engine 2's west bank
       (66.5 um). The west-edge pins sit below the band.
     - the floorplan check (engines 0 and 1 west of the centre, three engines
       and nine macros, west pins below the band), with a written case that
       must fail; global route overflow on M5 to M7; slack from the
       distributor to the engines (run r14)
   * - D4
     - Clocked spare flip-flops fail the spare check, which requires every
       spare to be on no clock net, and the insertion stage ties their clock
       pins low.
     - serious
     - The derivative's spare rule is written down: clock on an ungated
       ``clk`` leaf, data, scan input and scan enable tied, output open, off
       the chains with the reason. The insertion stage and the spare check
       apply it to the derivative alone.
     - ``make spares`` on the derivative, with written cases of a spare
       flip-flop on a gated or a missing clock that must fail (run r14)
   * - D5
     - The die centre, where the clock root was planned, lies about 7 um
       inside the band, over the macros.
     - minor
     - The root buffer sits just south of the band, below the centre.
     - clock tree report; port register arrival within 30 ps (run r14)
   * - D6
     - CI already takes 22 minutes against an aim of 20, and the derivative
       adds a synthesis, a flow to placement, an equivalence check and a
       bench. The release run, at 188 minutes, gains a fifth layout.
     - minor
     - CI adds the derivative's lock, design and bench checks. Its flow
       through placement joins CI only if CI stays within about 25 minutes,
       and the README says what CI leaves out. The release run is started
       early.
     - CI time on the landing commit
   * - D7
     - A cell limit of 110,000, with a bound of 1.5 times that (165,000),
       would pass a derivative that built four engines.
     - minor
     - The limits plan 80,000 cells (bound 120,000), on the same basis as the
       block's 100,000. Four engines would also show in the macro count, in
       ``STATUS`` and in the reason-7 runs.
     - sign-off size; the testbench's reason-7 run

Derivative's engine queues
--------------------------

The change first specified for the derivative's throughput, engine queues of 32
and a release merge that served the fullest queue first with an aging rule,
was reviewed once against the requirements and :doc:`derivative` before its
RTL was written. The review found three serious faults and four minor ones.
The merge change was then dropped and the queues kept, so E3 to E5 no longer
apply.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``make e3-rtl`` patched only the top, so the built derivative kept the
       frozen queues and merge, and the testbench measured the old design.
       Editing the shared units instead would change the frozen RTL.
     - serious
     - The distributor and queue unit are copied into ``build/e3/rtl`` and
       patched there by ``e3/units.patch``, with their module and instance
       names kept. The design file lists the copies.
     - ``make e3-rtl``; the rate trace and sign-off's bench on the copies
       (run r15)
   * - E2
     - The queues add 4,608 registers, about 1,650 to 2,200 um2 after routing,
       so the outline frozen at 50% is filled to about 53%, two thirds of it
       in the crowded west half of the south strip.
     - serious
     - The die area is part of the locked limits, so the outline stays. The
       specification states the higher density, and the placement and route
       runs judge it.
     - utilization, global route overflow and setup of run r15
   * - E3
     - With the fullest queue served first, the last releases of a close in a
       quiet engine could each wait up to 19 merge moves while the other
       queues stay fuller, and miss the close rule of :doc:`interface`
       (within L edges of the read that shows busy clear).
     - serious
     - The merge change was dropped. The merge keeps round robin, under which
       each head waits at most three moves, so the rule holds as written.
     - the testbench's APB run (closes with pending segments)
   * - E4
     - The same merge would let a lone release wait up to 19 moves, beyond
       the 26 + L of a same-context follow-up.
     - minor
     - Dropped with E3.
     - the testbench's latency run
   * - E5
     - A merge count of queued releases leaves out releases in the crossing
       registers and returning credits, so it favours engine 2 over the
       engines with the longer credit round trip.
     - minor
     - Dropped with E3. A variant that counted credits in use was also tried
       at the bench (run r15).
     - run r15's trials
   * - E6
     - No widths were given. A 5-bit credit count loads 32 as 0, and the
       ring needs 5-bit pointers that wrap at 31.
     - minor
     - Widths and ranges are stated in :doc:`derivative`. The router's count
       is sized from the depth, and an assertion holds it at or below the
       depth, beside the queue's own assertion against a push into a full
       ring.
     - sign-off's bench with the RTL assertions (run r15)
   * - E7
     - The derivative's size, register share and clock-gate figures, and the
       first pass's results, predate the change, and no throughput after it
       was given.
     - minor
     - Size, layout and throughput are measured again and stated with run
       r15; the r14 figures are marked as those of the 16-entry queues.
     - run r15

APB handshake
-------------

The two-phase handshake between the APB slave and the core register file, which
replaced a four-phase one after faults under a reset of one domain alone, was
reviewed once against the requirements and the sections on clocks, resets and
register access of :doc:`spec`, :doc:`units` and :doc:`interface`, before its
layout. The review found one serious fault and three minor ones, all in the
documents or in the order of the response write.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - If ``presetn`` cleared the synchronized core ready, the request phase
       would follow the acknowledge phase during an APB reset and the two
       would swap while a cut write ran again and again; if instead the
       request phase were held during ``presetn``, a power-up with
       ``presetn`` released after the clear sweep would leave the phases
       unequal for ever.
     - serious
     - :doc:`units` states that ``presetn`` resets neither the request phase,
       its words nor the synchronizers from ``clk``, and that the phase
       follows the acknowledge phase whenever the synchronized core ready is
       low. The RTL was already built so.
     - the testbench's APB reset run (cuts of waiting core accesses)
   * - H2
     - The window of normal ends after ``rst_n`` falls was one edge early: a
       slave decision uses synchronizer samples taken two edges before it, so
       an access that ends at edge 3 is always normal and one that ends at
       edge 4 can be.
     - minor
     - :doc:`interface` gives edges 1 to 3 normal, edge 4 either and later
       ends with ``apb_pslverr``.
     - the testbench's core reset run (reset swept across core accesses)
   * - H3
     - A ``COMMAND`` write wrote its response at once but toggled the
       acknowledge phase only when queued, so a core reset that made the
       phases equal left a matching response phase and the write could end
       normally though the command was lost.
     - minor
     - The response registers are written only in the cycle that toggles the
       acknowledge phase, and never while the core reset is asserted.
     - the testbench's core reset run
   * - H4
     - "An access that starts after ``STATUS`` bit 0 has read 1" includes a
       read that sampled core ready before the reset.
     - minor
     - Reworded as "has read 0 and then 1".
     - :doc:`interface`
