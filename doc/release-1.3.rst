Release 1.3
===========

Release 1.3 of Funchal-TRE puts spare cells into every layout and adds the
revision ``metal``, the block's first metal-only change, made on the routed
database of ``eco``. The base, eco and 1 GHz grade layouts are rebuilt from
the RTL frozen at commit 9135ec7, whose files and synthesized netlists are
unchanged. Their DEF and GDS differ from release 1.2, because 92 spare
modules now stand in the rows, the 830 MHz scan outputs have buffers of their
own and the 830 MHz flow keeps no M6 reserve, and placement and routing move
around all of that. The metal revision changes two registers (``ID`` reads
0x5452_4502, and a ``PENDING_CAP`` of 0 acts as 448), in M1 to M7 alone, with
17 spare gates. The figures come from run r13 (``runs/r13-spares-metal.rst``),
built by the flow at commit e4e49f9 and recorded at commit 29ccc16 on a
rebuild from an empty build folder, the base's at commit d0bc541 on a build
with the same figures. The release commit is a60d6cf, tagged ``v1.3``.

Changes from 1.2
----------------

* Spare cells: the floorplan stage places 92 modules of 32 cells (inverters,
  buffers, 2- and 3-input NAND and NOR, AND2, OR2, AND-OR and OR-AND gates,
  an XOR, a scan flip-flop and their tie cells, in RVT) on a grid over the
  standard-cell area, with their inputs tied and their outputs open (``flow/spare_cells.tcl``, :doc:`metal`). Every later
  stage leaves them alone. ``make spares`` checks the distance, area, tie,
  chain and clock rules on each final layout, and CI runs it on the placed
  base.
* The metal revision: the patch ``eco/metal/rtl.patch`` and the revision's
  design file, the bench's ``+revision=metal`` with five revision runs
  (``make metal-bench``, ``make metal-cases``), the stage on the routed eco
  database (``eco/metal/metal.tcl``, ``make metal``), its sign-off
  configuration ``signoff/funchal_tre_metal.toml``, its views under
  ``views/metal``, ``make metal-wires`` and ``make metal-diff``.
* The 830 MHz flow gives each scan output a buffer of its own and keeps no
  M6 reserve in the global route, as the grade does. The base's global route
  has no overflow, so ``base_route_overflow`` is closed.
* The port buffer stage gives an input whose buffer placement removed a
  buffer like the others, and names its buffers without brackets.
* The congestion map accepts a global route that ends without overflow, for
  which the router writes no congestion report, and the metal sign-off names
  its power workload by the bench's run name.
* ``make signoff`` builds and signs off all four, one sign-off run at a time,
  with every own check. CI also runs the metal revision's lock, design and
  bench checks, ``make metal-diff`` and ``make spares`` on the placed base.
* Placement pictures by unit with the spare modules marked
  (``make pictures``), and a picture of the metal revision's changed nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco
     - metal
     - 1 GHz grade
   * - recording run (``--record``)
     - SIGNOFF PASS, 29 checks passed (build of d0bc541)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL: 28 checks passed, power and IR stopped on the workload's name; both passed alone after the fix
     - SIGNOFF PASS, 29 checks passed
   * - core clock
     - 830 MHz
     - 830 MHz
     - 830 MHz
     - 1 GHz
   * - port budgets
     - base
     - eco
     - eco
     - base shares of 1.000 ns
   * - setup WNS func / shift at SS (ps)
     - +39.9 / +329.5
     - +39.9 / +329.5
     - +39.9 / +329.8
     - +43.7 / +173.7
   * - hold WNS at FF (ps)
     - +9.4
     - +9.4
     - +9.4
     - +9.9
   * - clock insertion at SS / TT / FF (ps)
     - 416.4 / 298.9 / 232.7
     - 416.7 / 299.1 / 232.8
     - 416.7 / 299.1 / 232.8
     - 388.8 / 278.7 / 217.2
   * - port registers from the mean at SS / TT / FF (ps)
     - 14.1 / 12.4 / 11.2
     - 14.3 / 12.6 / 11.3
     - 14.4 / 12.6 / 11.4
     - 12.8 / 7.3 / 7.7
   * - placed cells, cell area (um2)
     - 91,019, 14,755
     - 91,019, 14,757
     - 91,019, 14,757
     - 93,263, 14,927
   * - spare cells (``make spares``)
     - 2,944 in 92 modules, 1.97%
     - the same
     - 17 used, the rest tied
     - 2,944, 1.95%
   * - SLVT share (``make vt-share``)
     - 3.9%
     - 3.9%
     - 3.9%
     - 13.0%
   * - power at TT on the workload (mW), an estimate
     - 89.0
     - 89.6
     - 89.6
     - 106.9
   * - static IR drop, worst rail, an estimate
     - 2.17% (15.2 mV)
     - 2.17% (15.2 mV)
     - 2.17% (15.2 mV)
     - 2.60% (18.2 mV)
   * - global route overflow before detailed routing (tracks)
     - 0
     - not checked (freed nets alone)
     - not checked (changed nets alone)
     - 4 (open)
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - models against flat timing (``make views-check``)
     - within 5 ps at SS and FF
     - within 5 ps at SS and FF
     - within 5 ps at SS and FF
     - within 5 ps at SS and FF

Power, IR drop and the SRAM paths rest on the SRAMs' typical-only views and
stated power, so they are estimates. The grade's stated SRAM power is scaled
to 1 GHz. The metal revision is timed at the eco's port budgets.

Closed and open
---------------

Every target of the specification that the sign-off command measures is met
by all four, and every own check passes. Open at release, each a row of
``signoff/pending``:

* The eco's port budgets, a fault of the sign-off command (a ``tool:`` row).
  It holds each revision's constraints only to the locked base budgets. The
  eco's and the metal revision's SDC are read at the eco budgets, and ``make
  eco-budgets`` times both 830 MHz layouts at them.
* The global route overflow of the 1 GHz grade, 4 tracks on 4 gcell edges of
  M3, one track each, against none. The detailed router ends with no
  violation.

Release run
-----------

A fresh clone of the release commit a60d6cf, beside the repository so that
the sign-off command compared the locked files, with an empty build folder,
ran ``make -j2 signoff SIGNOFF_FLAGS=--release`` as one command (188
minutes). It built base, eco, metal and the grade with their views, ran the
sign-off command with the release bars on each, one after the other, and every
own check, and ended with status 0.

::

   SIGNOFF PASS funchal_tre-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS funchal_tre-metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS funchal_tre_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks all passed: both 830 MHz layouts at the eco budgets, the eco's
pins, clock trees and rerouted nets, the metal revision's RTL difference, wires
and cases (failing on the eco netlist, passing on the metal one), the spare
cells of base, eco and metal, the views of all four, the route overflow check
(0 tracks on the base, the grade's 4 tracks as a row of ``signoff/pending``),
the gate-level scan shift and reset simulations and the SLVT share of each
final netlist, and the grade's own checks. The 40 built views of the four,
the final DEF and GDS among them, equal the checksums listed below from the
build of run r13. The tag ``v1.3`` was set on a60d6cf after this run. This section was added in the commit after
it, which changes only documents.

CI (``.ci/run``) passed on a60d6cf in a fresh clone with an empty HOME in 22
minutes, at a lower priority beside the release run: ``1 passed, 0 failed``.

Views
-----

The built views, from ``make views-manifest`` and ``make views-manifest
SPEED_GRADE=1ghz`` on the build of run r13 (sha256, bytes). The metal
revision's abstract and SDC files equal the eco's, and the grade's abstract
equals the base's, since the pins and blockages are the same.

::

   62913f17bc41a428b25e9f7602f735650da06c3607eae23fc6dcf1d7f30a657e   248332958 base/funchal_tre.odb
   15ce16c12b12783561a81b792d72d2e76173b7296878040f4e2d24a5e2e7a560   146619865 base/funchal_tre.def
   d1386558f6fff5c6df7197c4dac59c5d2ebea71f1153e8c38865b7e4444f6aa1   156894118 base/funchal_tre.gds
   94e50d1fb1cffb33d13e1344c6c5a3ae45e232c62c46d556d48b5f6afc35de09    12986911 base/funchal_tre.v
   60b33421419d6c109362acad45a525a6d77643a63c4f2ee08c6199e490d88b37    83986813 base/funchal_tre.spef
   456ef8d76c18990dde64c759c147e8f6c29f35b2c28d27728c82f761974500ba      272191 base/funchal_tre.lef
   fb30ed2a4d5091fff174530ded8ddde9552d857fe6ed0fed7623df5fdef8e081     3858594 base/funchal_tre_slow.lib
   fa95eacf3fbec3de300a763ed74269942d5bfe228371e9c8734d8eb1f840034a     3911715 base/funchal_tre_fast.lib
   3b1533df59f50f4a4b441cda214c3bb61266d49798cf8bf039620008d06afd5c      774900 base/funchal_tre_func.sdc
   3d1c9daa0744350781ea87f4a24322a2dc8d507963b6688b58417b7e6b9f205e      776290 base/funchal_tre_shift.sdc
   76337561a4e620cb883352bc4ba36adc4987da769b4c139f13d35667d556b939   250034654 eco/funchal_tre.odb
   a04a06f562272fc1b1346d537602b604d8ed435eb3eb5c5a6413c87e6e4855ab   148384442 eco/funchal_tre.def
   30c7e8ced6d8736637674eac030f87428ec1426275166df6e1e98a7df71b9dbd   159698622 eco/funchal_tre.gds
   8c9eeff283eadf9b937ec62520fd26549a2834df5cecf1187063214550f4b6e7    12986687 eco/funchal_tre.v
   1df21f8aee5ebcab0b06424f3faf95a1282a95b8e310286f8d0a69635ef832e9    85764939 eco/funchal_tre.spef
   e3f6cc61cd72fdbd19670394abb8381a1e3c95a4c86a934b2d47aed9346ff0ea      272192 eco/funchal_tre.lef
   dcc438d4cdb9366b9e8107b70c973f227510b5c82f21487faa5914d182b2aef9     3694095 eco/funchal_tre_slow.lib
   ba889db8771655406dcbcfe17ee45d4b4242ecbe9dee9841e24af8457a2c2425     3718461 eco/funchal_tre_fast.lib
   faf7573982253c1fc3af6069dfab45f01387353238888251043c219d271a33c0      774900 eco/funchal_tre_func.sdc
   3d1c9daa0744350781ea87f4a24322a2dc8d507963b6688b58417b7e6b9f205e      776290 eco/funchal_tre_shift.sdc
   cbc8225e724691379da8e3614aa5b62e7b8be5aa73abfb344580ae2762cad66f   250070589 metal/funchal_tre.odb
   f24d99408c6c95a967e8b2ea06ccb39018ca75a295c7786ab54681411a16b1ad   148403773 metal/funchal_tre.def
   00a278a29f21b3fa2ffb326af1f0537c9aa580a3229c9bb3c5f35b2a698e3779   159724792 metal/funchal_tre.gds
   57a286df9ba32477821d962138e99661a4985c05e160cbb788ac873e209e5a67    12987321 metal/funchal_tre.v
   33e8f583e779cdea3ed17b0cd0ba678dc589e5efc0353808b481ce855b380d6e    85792794 metal/funchal_tre.spef
   e3f6cc61cd72fdbd19670394abb8381a1e3c95a4c86a934b2d47aed9346ff0ea      272192 metal/funchal_tre.lef
   3a5dd786b120caaef15479cd831ba96af601f4d99cf74c417f96de3193036999     3695520 metal/funchal_tre_slow.lib
   022f5799798048b52694f208bda7620f2fc159def6721605c1b213e1a0d3787f     3720468 metal/funchal_tre_fast.lib
   faf7573982253c1fc3af6069dfab45f01387353238888251043c219d271a33c0      774900 metal/funchal_tre_func.sdc
   3d1c9daa0744350781ea87f4a24322a2dc8d507963b6688b58417b7e6b9f205e      776290 metal/funchal_tre_shift.sdc
   0743a880958b10a22083f16ec6abcc7500db4c3c9d47cbf9f3ed15fc7a7272d5   250512600 1ghz/funchal_tre.odb
   2b00a54607beec498729e417724d9a2a09e479f37d7a429016c4ca1f7970629a   147474689 1ghz/funchal_tre.def
   98854efc2f406dfa8bd98eac3d97aae88443c6e3b5c97b81ef709b049ab756d9   157963376 1ghz/funchal_tre.gds
   daaa07d612a19873685ed0edc135a5ee35765c0cd559b15de66284810ee2347c    13171819 1ghz/funchal_tre.v
   06e45cdb42ef4e918b1bf18a7fd72e934f178aeab87b5c195e06159ce50cbfb4    84760276 1ghz/funchal_tre.spef
   456ef8d76c18990dde64c759c147e8f6c29f35b2c28d27728c82f761974500ba      272191 1ghz/funchal_tre.lef
   1974469b0cbd165d8d8bd9423344fa0ac8bdceb4a2407976e65e972686cc6cb0     3897822 1ghz/funchal_tre_slow.lib
   cc68adb7ae8c55b716b6cfd4ef5cc5a7ccd8a0d75c2ce0e6a5ba08c03029963d     3952711 1ghz/funchal_tre_fast.lib
   8c4f2de629e2e38b394c6d8cc1f34a4cc64335f39fbafce8325e3887bedaeead      730484 1ghz/funchal_tre_func.sdc
   94fc530caa4d924a08a1062350d2b5f7a0815a4a28c82cf543b601c0c873becc      731874 1ghz/funchal_tre_shift.sdc

Rebuild
-------

From a clone at the release commit, with the tools named in
``tools/README.rst`` installed, ``make signoff SIGNOFF_FLAGS=--release``
builds base, eco, metal and the grade from the RTL to GDS with their views,
signs each off with the release bars, one run after the other, and runs the
project's own checks. The committed views must equal the built ones, so a
change that moves the views needs ``make views-commit`` (with
``SPEED_GRADE=1ghz`` for the grade) first.
