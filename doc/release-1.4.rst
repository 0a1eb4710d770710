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
release commit is b8433a8, tagged ``v1.4``.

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

Release run
-----------

A fresh clone of the release commit b8433a8, beside the repository so that
the sign-off command compared the locked files, with an empty build folder,
ran ``make -j2 signoff SIGNOFF_FLAGS=--release`` as one command (226
minutes). It built base, eco, metal, the grade and the derivative with their
views, ran the sign-off command with the release bars on each, one after the
other, and every own check, and ended with status 0.

::

   SIGNOFF PASS funchal_tre-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS funchal_tre-metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS funchal_tre_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre_e3: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks all passed: both 830 MHz layouts at the eco budgets, the eco's
pins, clock trees and rerouted nets, the metal revision's RTL difference,
wires and cases, the spare cells of base, eco, metal, the grade and the
derivative, the views of all five, the route overflow check (0 tracks on the
base, the grade's 4 and the derivative's 3 tracks as rows of
``signoff/pending``), the gate-level scan shift and reset simulations and the
SLVT share of each final netlist, and the derivative's floorplan check. The
40 built views of the four-engine configurations equal by checksum those
listed in release 1.3, and the derivative's 10 equal those of the build of run
r15 D, listed below. The tag ``v1.4`` was set on b8433a8 after this run.
This section was added in a later commit, which changes only documents.

CI (``.ci/run``) passed on b8433a8 in a fresh clone with an empty HOME in
29.5 minutes, beside the release run's layout builds: ``1 passed, 0 failed``.

Views
-----

The derivative's built views (sha256, bytes). Those of base, eco, metal and
the grade are release 1.3's.

::

   adcd8cff118f4852a943fadc6571c30db7068538022785d8f809b0ebb9a670f5   135778319 e3/funchal_tre_e3.def
   b458f0406af1dc9929fd61883f5066f836873933691acb2f31b56debe556c809   147764126 e3/funchal_tre_e3.gds
   99d74ffae73319be1158eadc91f7e3b014209b049de63f8b715394468fae3725      272803 e3/funchal_tre_e3.lef
   4cf1a13be6fe9e302b5f95122dfdca82d02a94d75ca8c2040b01fd689aa51d25   225714380 e3/funchal_tre_e3.odb
   a0b445342e0f46f80014d97fc2a0db58b0abdd2848ae2df510eede925cf60177    81176483 e3/funchal_tre_e3.spef
   8c9dbb70cf7eaee8334568d928dd59569dd71c15641c8b1081604e6bb9776e66    12295915 e3/funchal_tre_e3.v
   8d5cd07d069da0ac3f132cc8b451b4b4ad492a7623d351c037911df116f3405b     3904886 e3/funchal_tre_e3_fast.lib
   2b8770c4f7ce84b57ccc4ad13c3b2035a9b7b8aa8f6a277482517dec51bbe59d      686237 e3/funchal_tre_e3_func.sdc
   894d72aad91b3251d13650244049278f7d0aa7a8117513c5115c9ec62ffd5db6      687627 e3/funchal_tre_e3_shift.sdc
   0847266656f380f3ff4dd022de270ceb02892ee5e517a92be2e9eea1013f871f     3894806 e3/funchal_tre_e3_slow.lib

Rebuild
-------

From a clone at the release commit, with the tools named in
``tools/README.rst`` installed, ``make signoff SIGNOFF_FLAGS=--release``
builds all five from the RTL to GDS with their views, signs each off with the
release bars, one run after the other, and runs the project's own checks.
