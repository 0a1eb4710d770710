Release 1.2
===========

Release 1.2 of Funchal-TRE adds the 1 GHz speed grade of the base revision,
``funchal_tre_1ghz``, to the two 830 MHz revisions of release 1.1. All three
come from the RTL frozen at commit 9135ec7. The grade has the base's outline,
pins, layers, scan chains and clock gates, and its own cells, wires and
timing (:doc:`speed_grade`). The base and eco revisions are those of release
1.1, equal by checksum. The grade's figures come from run r12
(``runs/r12-speed-grade.rst``), recorded at commit 40b4457. The release
commit is ec9a83a, tagged ``v1.2``.

Changes from 1.1
----------------

* The 1 GHz grade: ``make SPEED_GRADE=1ghz`` builds it in
  ``build/flow_1ghz``, the sign-off configuration
  ``signoff/funchal_tre_1ghz.toml`` signs it off against its locked limits,
  and its views are committed under ``views/1ghz``.
* The functional SDC reads the core clock period from ``CLOCK_PERIOD_PS``
  (1204 ps by default), and the crossing bound follows it (1.2 ns at
  830 MHz, 1.0 ns for the grade). The flow settings of the grade alone are in
  ``flow/config_1ghz.mk``: a buffer of its own for each scan output, a 20 ps
  setup margin in every repair and no M6 reserve in the global route.
* The sign-off configurations share their modes, scan ports, macros and
  crossings in ``signoff/common.toml``.
* ``make eco-wires`` also derives the nets that the eco may reroute from the
  two DEFs alone, so a net freed without a moved pin or a changed cell on it
  fails.
* ``make route-overflow`` checks the global route overflow before detailed
  routing. A miss passes only as a row of ``signoff/pending``, where the
  base's and the grade's stand.
* ``make signoff`` builds and signs off all three, one sign-off run at a
  time, with each one's own checks. CI also runs the grade's lock, design and
  bench checks and its flow through placement with equivalence, the early
  check, the floorplan check and the SLVT share.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base (r11)
     - eco (r11)
     - 1 GHz grade (r12)
   * - release run (``--release``, fresh clone of ec9a83a)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - recording run
     - r10's figures, unchanged
     - SIGNOFF PASS (commit 768e66b)
     - SIGNOFF PASS (commit 40b4457)
   * - core clock
     - 830 MHz
     - 830 MHz
     - 1 GHz
   * - setup WNS func / shift at SS (ps)
     - +26.2 / +299.9
     - +26.2 / +299.9 (eco budgets)
     - +38.6 / +259.9
   * - hold WNS at FF (ps)
     - +10.4
     - +10.4
     - +8.4
   * - clock insertion at SS / TT / FF (ps)
     - 398.7 / 285.7 / 222.1
     - 399.0 / 285.9 / 222.3
     - 459.0 / 331.4 / 259.5
   * - port registers from the mean at SS / TT / FF (ps)
     - 21.7 / 21.3 / 20.0
     - 21.4 / 21.1 / 19.8
     - 23.7 / 22.5 / 19.9
   * - placed cells, cell area (um2)
     - 88,760, 14,529
     - 88,760, 14,529
     - 92,382, 14,756
   * - SLVT share
     - 4.9%
     - 4.9%
     - 13.5%
   * - power at TT on the workload (mW), an estimate
     - 89.2
     - 89.7
     - 107.3
   * - static IR drop, an estimate
     - 2.17% (15.2 mV)
     - 2.17%
     - 2.60% (18.2 mV)
   * - global route overflow before detailed routing (tracks)
     - 11 (open)
     - as base
     - 3 (open)
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - models against flat timing (``make views-check``)
     - within 5 ps at SS and FF
     - within 5 ps at SS and FF
     - within 5 ps at SS and FF

Power, IR drop and the SRAM paths rest on the SRAMs' typical-only views and
stated power, so they are estimates. The grade's stated SRAM power is scaled
to 1 GHz.

Closed and open
---------------

Every target of the specification that the sign-off command measures is met
by all three. Open at release, each a row of ``signoff/pending``:

* The eco's port budgets, a fault of the sign-off command (a ``tool:`` row).
  It holds each revision's constraints only to the locked base budgets. The
  eco's SDC is read at the eco budgets, and ``make eco-budgets`` times both
  layouts at them.
* The global route overflow of the base, 11 tracks on 11 edges, and of the
  grade, 3 tracks on 3 edges, one track each, against none. The detailed
  router ends with no violation on both.

Release run
-----------

A fresh clone of the release commit ec9a83a, with an empty build folder, ran
``make -j2 signoff SIGNOFF_FLAGS=--release`` as one command (109 minutes).
It built both revisions and the grade with their views, ran the sign-off
command with the release bars on each, one after the other, and every own
check, and ended with status 0.

::

   SIGNOFF PASS funchal_tre-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS funchal_tre_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks all passed: both layouts at the eco budgets, the eco's pins,
clock trees and rerouted nets (577, each reaching a moved pin), the views of
all three, the gate-level scan shift (16 chains, 0 errors) and reset
simulations and the SLVT share of each final netlist (4.9%, 4.9%, 13.5%), and
the grade's equivalence and floorplan checks. The route overflow check
reported both misses as rows of ``signoff/pending`` (11 and 3 tracks). The
final DEF and GDS of the base and eco equal release 1.1's by checksum, and the
grade's equal run r12's (listed below). The tag ``v1.2`` was set on ec9a83a
after this run. This file's verdicts were added in the commit after it, which
changes only documents.

CI (``.ci/run``) passed on ec9a83a in a fresh clone with an empty HOME in 22
minutes, at a lower priority beside the release run: ``1 passed, 0 failed``.

Views
-----

The built views, from ``make views-manifest`` and ``make views-manifest
SPEED_GRADE=1ghz`` (sha256, bytes). The base and eco files equal release
1.1's, listed in its notes. The grade's abstract equals the base's, since the
pins and blockages are the same.

::

   67804ea32ea2d5c40c81f863de9ddb96dd73493d1cbf56b61737055c97fb6d56   251064212 1ghz/funchal_tre.odb
   6fe5742446217d2b2c390ee79bc9c5b18cc744f893d5efef9aa07a85ecf934e9   147834471 1ghz/funchal_tre.def
   3f585206dc3a7c5350d696eeeee2a52a7aa748c99ce0206b53ffcc2e130d32f0   158288618 1ghz/funchal_tre.gds
   8ad8535ab14acd376074407098c5cdcdcfb76612b348a68ac8c917eaac8a2f94    13125938 1ghz/funchal_tre.v
   f44c654b06cf6334879e60fa8a8c659a09b2a6222eaa7f01eb35784e72f62b40    84709975 1ghz/funchal_tre.spef
   456ef8d76c18990dde64c759c147e8f6c29f35b2c28d27728c82f761974500ba      272191 1ghz/funchal_tre.lef
   1ac34b25b55bdf4a98d72218d48c4f242b507035671f8954be0b570295bad50a     3893096 1ghz/funchal_tre_slow.lib
   48d62140c2f28a8981e3c11edc4eff8e58ce7402ffb9a39904ece1e0fc46bb51     4007572 1ghz/funchal_tre_fast.lib
   27224b7a1d74936b1cc7a2bc5032ca7abb3a2f181beba5588c44f412f0fe2491      753854 1ghz/funchal_tre_func.sdc
   9a589c2635519628fb2f0e2d1bfc7ac00167e24bd53bdf699c0646374fab503b      755244 1ghz/funchal_tre_shift.sdc

Rebuild
-------

From a clone at the release commit, with the tools named in
``tools/README.rst`` installed, ``make signoff SIGNOFF_FLAGS=--release``
builds both revisions and the grade from the RTL to GDS with their views,
signs each off with the release bars, one run after the other, and runs the
project's own checks. The committed views must equal the built ones, so a
change that moves the views needs ``make views-commit`` (with
``SPEED_GRADE=1ghz`` for the grade) first.
