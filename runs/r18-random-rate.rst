r18: the sustained rate with the early segments at random
=========================================================

Run r18 changes only the workload run of the testbench. Until run r17 it put
exactly every eighth generated descriptor ahead of its predecessor (every
tenth with three engines). The requirements rate the block on real traffic,
in which the early segments fall at random, so each new segment of a context
is now early with chance 1/7 (1/9 with three engines), which makes one
descriptor in eight (ten) early on average. The fill still follows the next
time its context is drawn. The run fills for 3,000 cycles, measures over
102,400 cycles on both levels and prints the worst 1000-cycle window. The
evenly spaced pattern follows over 20,480 cycles as
``descriptors_per_kcycle_evenly_spaced``, for comparison. The RTL and every
layout are those of run r16 (the grade's of run r17).

Result
------

The rate falls below the goal of 1000 on every level. ``make rate-seeds``
runs the workload on seeds 1 to 24:

.. list-table:: Descriptors per 1000 cycles over 102,400 cycles, seeds 1 to 24
   :header-rows: 1

   * - Level
     - Early segments
     - Range
     - Mean
     - Printed on seed 1
     - Worst 1000-cycle window
   * - four engines (base, eco, metal, grade)
     - every eighth descriptor (run r16)
     - 999.3 to 1000.0
     -
     - 1000 (over 20,480 cycles)
     -
   * - four engines
     - at random, one in eight (run r18)
     - 997.83 to 999.27
     - 998.64
     - 998
     - 929
   * - derivative
     - every tenth descriptor (run r16)
     - 999.59 to 1000.00
     - 999.85
     - 999
     - 975
   * - derivative
     - at random, one in ten (run r18)
     - 996.77 to 999.03
     - 998.10
     - 998
     - 932

The sign-off command's bench check gives the same 998 on the design file's
seed for every configuration::

   figures: bench_descriptors_per_kcycle=998 bench_descriptors_per_kcycle_evenly_spaced=999
   fail bench_descriptors_per_kcycle: 998 (at least 1000) [open: 998 descriptors per 1000 cycles ...]

The goal stays at 1000, so the four-engine levels gain pending rows
(``funchal_tre-*`` for base, eco and metal, and ``funchal_tre_1ghz``) beside
the derivative's.

Cause
-----

The offered rate equals the release port's one descriptor per cycle. An
early segment gives no release when it arrives and its fill gives two or
more, so the releases of one engine come in bursts, and the round-robin merge
gives the engine only its share of the port while the others have work. Every
cycle in which the port idles leaves one more descriptor inside the block, and
once the engine queue that holds the backlog is full it comes back as a cycle
with ``desc_in_ready`` low. Early segments at random come in longer runs in one
engine than evenly spaced ones. ``make e3-rate-trace`` on the derivative:

.. list-table:: Derivative, 24 windows of 102,400 cycles
   :header-rows: 1

   * - Early segments
     - Port idle (cycles)
     - Input stalled (cycles)
     - Engine queue at a stall
   * - every tenth (run r16)
     - 819
     - 354
     - 31 or 32
   * - at random (run r18)
     - 4,957
     - 4,673 in 1,696 events
     - 31 or 32

The slow units are busy 43 to 47% of cycles, so the engines themselves are
not the limit.

Trials
------

``make rate-seeds RATE_QUEUE_DEPTH=N`` builds the bench with the derivative's
distributor and engine queue units at N operations a queue in place of the
level's own, and gives what deeper queues would buy:

.. list-table:: Engine queue depth, early segments at random, seeds 1 to 24
   :header-rows: 1

   * - Level
     - Queue depth
     - Range
     - Mean
     - Seeds printing 1000
     - Worst window
     - Registers added
   * - four engines
     - 16 (frozen)
     - 997.83 to 999.27
     - 998.64
     - 0
     - 929
     -
   * - four engines
     - 32
     - 999.60 to 1000.00
     - 999.92
     - 6
     - 972
     - 6,144
   * - four engines
     - 64
     - 1000.00 to 1000.00
     - 1000.00
     - 24
     - 1000
     - 18,432
   * - derivative
     - 32 (its own)
     - 996.77 to 999.03
     - 998.10
     - 0
     - 932
     -
   * - derivative
     - 64
     - 998.65 to 999.90
     - 999.45
     - 0
     - 940
     - 9,216
   * - derivative
     - 128
     - 999.33 to 1000.00
     - 999.97
     - 22
     - 974
     - 27,648

Queues of 64 meet the rate in the four-engine block. They add about 8,700 um2
of standard cells, so at 50% utilization the core would need about 94,000
um2 against the frozen 77,176 um2. Meeting the rate is therefore a new RTL
freeze, a new outline and a new layout of every configuration, with the eco
and the metal change made again on the new base. That was not done in this
run, and the miss is listed in ``signoff/pending`` with these figures.

Sign-off on the new workload
----------------------------

Every level was signed off whole again with ``--record`` on its run r16
layout (the grade's of run r17), one run at a time after two started together were
stopped by the machine running out of memory (the longer workload's
gate-level activity takes more of it). Only the workload figures and its
power moved::

   SIGNOFF OPEN funchal_tre-eco (not signed off): 29 passed; open: goals
   SIGNOFF OPEN funchal_tre_e3 (not signed off): 28 passed; open: goals
   SIGNOFF OPEN funchal_tre-metal (not signed off): 29 passed; open: goals
   SIGNOFF OPEN funchal_tre_1ghz (not signed off): 28 passed; open: goals
   SIGNOFF OPEN funchal_tre-base (not signed off): 28 passed; open: goals
   fail bench_descriptors_per_kcycle: 998 (at least 1000) [open: ...]

.. list-table:: Whole sign-off, run r16 (evenly spaced) against run r18 (at random)
   :header-rows: 1

   * - Level
     - Verdict r16
     - Verdict r18
     - Power r16 (mW)
     - Power r18 (mW)
   * - base
     - PASS, 29
     - OPEN, 28 passed, goals open
     - 89.0
     - 89.1
   * - eco
     - PASS, 30
     - OPEN, 29 passed, goals open
     - 89.5
     - 89.7
   * - derivative
     - OPEN, 28 passed, goals open (999)
     - OPEN, 28 passed, goals open (998)
     - 71.5
     - 71.4
   * - metal (r16 layout, signed off in run r17)
     - PASS, 30
     - OPEN, 29 passed, goals open
     - 89.5
     - 89.7
   * - grade (run r17 layout)
     - PASS, 29 (run r17)
     - OPEN, 28 passed, goals open
     - 107.3
     - 107.5

Setup, hold, port register arrival, IR drop, coverage (99.4% of lines and
98.6% of branches) and mutants (93.3% of all, 95.0% of control on base, eco and metal;
90.0% and 90.0% on the derivative) are as in run r16. CI passed on f697069 in 37.2
minutes in a fresh clone with an empty HOME, its mutants unchanged.

The eco budgets tool row
------------------------

The ``eco_port_budgets`` row was tried a fifth time with signoff 1.6d, on a
copy of commit cbc40af whose eco SDC keeps the base budgets (40% and 45%).
The command passed it (``signoff run signoff/funchal_tre.toml -D variant=eco
--only sdc``)::

   PASS  sdc          23 of 23 items passed, 3188 s

so the row stays, with this try added.

Not checked
-----------

The layouts are those of run r16 (``runs/r16-base-placement.png``) and
r17 (``runs/r17-1ghz-layout.png``); no picture is new.

The four-engine block has no queue trace like the derivative's, so its cause
is inferred from the derivative's trace and from the trials above. The
trials were run at the bench only, with no synthesis, so their register
counts are the queue storage alone.
