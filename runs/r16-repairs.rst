r16: RTL repairs and a new layout of every configuration
=========================================================

Run r16 rebuilds base, eco, metal, ``funchal_tre_1ghz`` and
``funchal_tre_e3`` from a new RTL freeze (commit 37b928c) that repairs three
faults of the RTL frozen at 9135ec7, and measures the derivative's workload
over a sustained window. The outline, pins, SRAM placement, clock structure
and power grid are those of run r13 (and r15 D for the derivative). Every
layout was built by the flow at commit b7ad344 with the default thread count.

The repairs
-----------

Three faults were found at the ports:

- After ``presetn`` alone cut a core access that the core had not yet
  answered (a ``COMMAND`` write waiting for a full engine queue, or a read
  that a slow core had not yet seen), the next core access took the cut
  access's acknowledge and response. On the frozen RTL an ``OPEN_SEQ`` read
  after such a cut returned 0 with no error, and 9 of 150 random cuts were
  answered wrongly.
- A core reset cleared the register file's response words at the same edge
  as its acknowledge, while the APB slave could still see the old
  acknowledge for two ``pclk`` edges and take words that were changing.
- The engine tested "old" as not bit 31 of (E - end), which differs from the
  interface's definition (bit 31 of end - E) exactly at a distance of 2^31: a
  descriptor ending 2^31 after E was held until a close instead of dropped.

The handshake became two-phase. The slave toggles a request phase that
``presetn`` does not reset and that follows the acknowledge phase while the
synchronized core ready is low, so a new core access waits until the answer
owed to a cut one has come. The register file writes its response words and
a response phase only in the cycle that toggles its acknowledge phase, never
under the core reset, and the slave ends an access whose response phase is
not its own with ``apb_pslverr``. Every sequence compare of the engine and
the slow unit now uses bit 31 of (a - b) for "a before b". The handshake was
reviewed once before layout (design review H1 to H4). Its review moved the
window of normal ends after ``rst_n`` one edge later (edges 1 to 3 normal,
edge 4 either) and the response write of a ``COMMAND`` to the cycle that
toggles the acknowledge phase.

The search step's 2^31 end is matched on the head and read words before their
select. Matching it after the select, four compares fewer per slow unit, gave
a synthesis slack of -159 ps on the search hop's bank address against -111
ps, so it was not kept. Each repair has a bench case that fails on the frozen
RTL: ``apb_cut_stalled``, ``apb_cut_random`` and ``apb_cut_slow_core`` in the
APB reset run, ``reset_sweep`` in the core reset run (with L4 held to the same
rule), ``old_at_2_31`` in the wrap run.

Global route overflow
---------------------

The first layouts of the repaired RTL, on r13's settings, left more overflow
than r13 and r15:

.. list-table::
   :header-rows: 1

   * - Layout
     - r13 / r15 D
     - Repaired RTL, r13 settings
     - Channels at 50% (kept)
   * - base
     - 0
     - 17
     - 1
   * - 1 GHz grade
     - 4
     - 27
     - 9
   * - derivative
     - 3
     - 8
     - 6

In the base, 13 of the 17 edges lay in the channels of engines 0 and 3,
beside the banks' lower pins, where the slow units' new compares sit. A
partial blockage over each channel during global placement
(``CHANNEL_DENSITY`` 50, removed with the eco band's afterwards) spreads that
logic toward the south strip. The base keeps one edge on M3 beside engine 3's
context table. The grade's nine edges lie around the context tables and in
the south strip, and four of the derivative's six lie in the south strip below
the through stage, where its queues' wires pass east. Matching the 2^31 end
after the select instead gave the base 6 tracks. Detailed routing ends with
no violation in every layout. The three rows stay in ``signoff/pending``.

.. image:: r16-congestion.png

The derivative's sustained rate
-------------------------------

The derivative's design file now runs the workload over 102,400 cycles
(``+window_cycles``). ``make e3-rate-trace`` on seeds 1 to 24 gives 999.59 to
1000.00 descriptors per 1000 cycles (mean 999.85), 999 printed on 21 seeds and
1000 on seeds 8, 20 and 21, and a worst 1000-cycle window of 975. Seed 1::

   window 102400 cycles: 999.68 per 1000 cycles, 33 stall cycles in 19 events, release port idle 44 cycles

Over the 24 windows the release port idled 819 cycles and the input stalled
354. At every stall the head's engine queue held 31 or 32 operations and the
other two held 0 or 1 in 333 of the 354 cycles, while the slow units were busy
42 to 45% of cycles, which is their share of the work, and the same-context
hold never acted. The port is loaded to exactly its capacity, so a backlog
that a run of slow-unit jobs builds in one engine drains only when the other
engines send less than their third. Two checks of the cause, on copies of the
bench and units outside the tree: engine queues of 64 gave 1000 on all 24
seeds over 102,400 cycles but 999.94 to 999.98 on 3 of 8 seeds over 409,600
cycles, and the four-engine block, at one in eight, gave 999.3 to 1000.0 over
102,400 cycles (1000 printed on seed 8 alone, worst window 964). The goal
stays at 1000 and the miss stands in ``signoff/pending``.

Equivalence
-----------

The project's own proof against the RTL (``tools/equivalence.sh``) passes on
the base's placed netlist, the grade's final netlist and the derivative's
placed and final netlists. On the base's final netlist, the eco's and the
metal revision's it ends undecided::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same happened with the checker in settled mode, and in reset mode with
``rst_n`` and ``presetn`` named (out of budget at 1,407 s). The checker's runs
made paired registers differ with no port showing it, and the cause was not
found in this run. The sign-off command proves each final netlist equal to
its synthesized netlist register by register (``equiv``: 717 outputs, 22,406
next states, clocks and resets, 2,712 macro inputs on the base) and the
synthesized netlist equal to the RTL (``rtl``), so the gap is the project's
own check, which stands open in ``signoff/pending`` (``routed_equivalence``).

The 1 GHz grade
---------------

The grade's sign-off failed its slack check and was stopped there, to free
its place for the derivative, since the machine holds two whole sign-off runs
at a time::

   fail setup/func/SS: -0.016038 ns (at least 0), through_in_data[161] to u_through_stage.data_q[161]$_DFF_P_/D; 33 of 47246 endpoints miss, by 0.1815 ns in all

The through stage's gated clock branch reaches the data registers at 425.6
ps against the mean of 469.8 ps that the input budget counts from, so hold
repair hung two hold buffers (190 ps) behind each input's port buffer. The
flow's port arrival stage found no move that brings that branch within the
window (port registers -32.1 to +45.3 ps of the mean after the clock tree,
12.8 ps at SS in run r13). The checks before slack passed (design, size,
structure, placement, crossings, LVS, grid, electrical, parasitics, equiv,
rtl, corners). No second layout of the grade was made in this run.

Sign-off
--------

Each level was signed off whole with ``--record``, at most two runs at a
time, since three at once ran the machine out of memory and killed the
derivative's first run. The metal revision's run had not ended when this
record was written, and every check of it that had ended passed (slack
included). The derivative's ended open on its workload goal alone::

   SIGNOFF OPEN funchal_tre_e3 (not signed off): 28 passed; open: goals
   fail bench_descriptors_per_kcycle: 999 (at least 1000) [open: ...]

with setup +43.7 ps (func) and +354.3 ps (shift) at SS, hold +10.7 ps, port
registers within 21.3 / 11.1 / 12.2 ps, IR drop 1.51% / 1.27%, 71.5 mW
(r15 D: +38.7 / +367.8, +11.8, 17.2 / 14.0 / 13.9, 1.51%, 71.0 mW).

.. list-table:: Sign-off, run r16 against r13 (four engines) and r15 D (derivative)
   :header-rows: 1

   * - Item
     - Base r13
     - Base r16
     - Eco r13
     - Eco r16
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - setup at SS, func / shift (ps)
     - +39.9 / +329.5
     - +47.4 / +401.5
     - +39.9 / +329.5
     - +38.5 / +401.5
   * - hold at FF (ps)
     - +9.4
     - +10.4
     - +9.4
     - +10.4
   * - port registers from the mean, SS / TT / FF (ps)
     - 14.1 / 12.4 / 11.2
     - 26.9 / 25.4 / 23.9
     - 14.3 / 12.6 / 11.3
     - 27.6 / 25.9 / 24.2
   * - IR drop, VDD / VSS
     - 1.79% / 2.17%
     - 1.79% / 2.17%
     - 1.79% / 2.17%
     - 1.79% / 2.17%
   * - power at TT (mW)
     - 89.0
     - 89.0
     - 89.6
     - 89.5
   * - synthesized / placed cells
     - 71,827 / 91,019
     - 73,123 / 93,866
     - the base's / 91,019
     - the base's / 93,866
   * - eco: added or moved, resized, nets rerouted
     -
     -
     - 0, 107, 684
     - 0, 69, 646

Lines from the reports::

   SIGNOFF PASS funchal_tre-base: 29 passed; not applicable: frozen, antenna, levels, faults, record
   port_skew/func/SS/clk: 0.02687 ns (at most 0.0602), u_release_merge.out_data_q[84]$_DFFE_PP_/CLK at 0.4016, mean 0.4285
   SIGNOFF PASS funchal_tre-eco: 30 passed; not applicable: antenna, levels, faults, record
   goals: 1000 (at least 1000), 78509 (at most 78510), 0 (at most 3000)

The port registers sit nearer the 30 ps bound than in r13: the flow's port
arrival stage moved no cell, and after the clock tree they lay at -30.1 to
+15.1 ps of the mean on the layout tool's extraction.

Own checks, all passing: ``make eco-pins``, ``eco-clocks`` (1,890 clock
cells and 1,892 nets identical), ``eco-wires`` (608 nets differ, all among the
646 freed), ``eco-budgets`` (base +34.4 ps, eco +34.6 ps setup, +10.3 ps
hold), ``spares`` on base, eco and metal (1.94%, 25.95 um; 17 spares used in
the metal revision), ``metal-diff``, ``metal-wires`` (58 nets),
``metal-cases``, gate-level scan shift and reset on base, eco, metal, grade
and derivative, SLVT share (4.1%, grade 12.8%, derivative 3.3%), the
derivative's and the grade's own checks, and ``views-check``. CI on 299ebb3
passed in 42.5 minutes beside two sign-off runs.

Not checked in this run: the whole sign-off of the 1 GHz grade past its slack
check, the end of the metal revision's and the derivative's runs, and a new
try of the ``eco_port_budgets`` tool row (the command is still 1.6d, and the
check took about an hour of a sign-off slot when last tried).

.. image:: r16-base-placement.png

.. image:: r16-e3-placement.png

.. image:: r16-1ghz-placement.png
