Release 1.4
===========

Release 1.4 of Funchal-TRE adds the derivative ``funchal_tre_e3``, the block
with three engines and 9 SRAMs as a level of its own (:doc:`derivative`), to
the four configurations of release 1.3. The base, eco, metal and 1 GHz grade
layouts are those of release 1.3, rebuilt from the same RTL and scripts. The
derivative's engine queues hold 32 operations, by a patch over copies of the
frozen distributor and queue unit, so that its sustained workload reaches one
descriptor per cycle. The derivative's figures come from run r15 D
(``runs/r15-derivative-rate.rst``), built by the flow at commit 387f95a and
recorded at commit b8433a8, and those of the other four from run r13. The
release run of commit b8433a8 from a fresh clone was started and has not yet
ended, so no commit is tagged ``v1.4`` yet.

Changes from 1.3
----------------

* The derivative ``funchal_tre_e3``: its locked limits with the frozen die
  area (at most 60,310 um2), its top and unit patches in ``e3/``, its design
  file, its flow settings (``flow/config_e3.mk``) on the block's stages, its
  sign-off configuration, its views under ``views/e3`` with their rebuilt
  entries, and its own checks (``make LEVEL=funchal_tre_e3 e3-checks``).
* The derivative's engine queues of 32 operations (``e3/units.patch``), after
  a trace of the workload's stalls (``make e3-rate-trace``), and a keep-out
  east of its band's end (``EAST_BANK_KEEPOUT``).
* ``make signoff`` builds and signs off all five, one sign-off run at a time,
  with every own check. CI adds the derivative's lock, design and bench
  checks and its early sign-off run on its synthesized netlist.
* The block's scripts take the derivative's settings where they are set
  (pins below the band, the clock root below it, spare flip-flops on clock
  leaves, the context-table halo, the keep-out), and leave the four-engine
  layouts as they were.

Figures
-------

The four-engine configurations keep the figures of release 1.3. The
derivative's, from its recording run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``funchal_tre_e3``
   * - recording run (``--record``)
     - SIGNOFF PASS, 29 checks passed
   * - core clock, port budgets
     - 830 MHz, the eco budgets (descriptors 50%, releases 55%)
   * - workload, one segment in ten / one in eight out of order
     - 1000 / 996 descriptors per 1000 cycles
   * - setup WNS func / shift at SS (ps)
     - +38.7 / +367.8
   * - hold WNS at FF (ps)
     - +11.8
   * - clock insertion at SS / TT / FF (ps)
     - 421.9 / 301.1 / 232.8
   * - port registers from the mean at SS / TT / FF (ps)
     - 17.2 / 14.0 / 13.9
   * - synthesized cells, placed cells, cell area (um2)
     - 63,505, 85,593, 14,302
   * - die, utilization
     - 386.424 x 156.060 um (60,305 um2), 54.0%
   * - spare cells (``make spares``)
     - 2,560 in 80 modules, 1.77%, flip-flops on 51 ungated leaves
   * - SLVT share (``make vt-share``)
     - 6.6%
   * - power at TT on the workload (mW), an estimate
     - 71.0
   * - static IR drop, worst rail, an estimate
     - 1.51% (10.6 mV)
   * - global route overflow before detailed routing (tracks)
     - 3 (open)
   * - DRC beyond stock, LVS
     - 0, pass
   * - models against flat timing (``make views-check``)
     - within 5 ps at SS and FF

Closed and open
---------------

Open at release, each a row of ``signoff/pending``:

* The eco's port budgets, a fault of the sign-off command (a ``tool:`` row),
  as in release 1.3.
* The global route overflow of the 1 GHz grade, 4 tracks on 4 gcell edges of
  M3, as in release 1.3.
* The global route overflow of the derivative, 3 tracks on 3 gcell edges of
  M2 and M3. The detailed router ends with no violation.

The four-engine block's sustained rate has no margin (999 on three of eight
seeds of its workload run), a listed weakness of its frozen RTL.
