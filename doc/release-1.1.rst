Release 1.1
===========

Release 1.1 of Funchal-TRE contains both revisions of the block, ``base`` and
``eco``, built from the RTL frozen at commit 9135ec7 with the flow of commit
6505a25. The base layout is the one of release 1.0. The eco revision now
routes only the nets that it frees, so both revisions have the same clock
cells, clock nets and clock wires, and the eco's final DEF differs from the
base's only in the 577 through-bus output nets and their pins. The figures
below come from run r11 (``runs/r11-eco-wires.rst``). The release commit is
the one that carries this file, tagged ``v1.1``.

Changes from 1.0
----------------

* The eco marks every net that keeps its wires as a special net while the
  global and detailed routers run, so neither router moves it, and then
  checks the whole layout for design-rule violations. In 1.0 the detailed
  router redrew the wires of 11 other nets beside the moved bus, two clock
  nets among them.
* ``make eco-wires``, part of ``make signoff``, checks from the two final
  DEFs that every net whose wires differ is one that the eco freed.
* The GDS of each revision is written with fixed dates, so that a rebuild
  matches it by checksum. In 1.0 only the header dates differed between
  rebuilds.
* The eco's timing models were renewed (commit 768e66b), since the through-bus
  outputs have other wires. The base views are unchanged.
* ``make signoff SIGNOFF_FLAGS=--release`` runs the release bars in the one
  command.
* The testbench notes list the mutant with ``scan_en`` stuck at 0 in the clock
  gates' test enable as an equivalent survivor.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (run r11)
     - base
     - eco
   * - release run (``--release``, fresh clone of d46ccf8)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - recording run
     - r10's figures, unchanged
     - SIGNOFF PASS, 30 checks passed (commit 768e66b)
   * - setup WNS func / shift at SS (ps)
     - +26.2 / +299.9
     - +26.2 / +299.9 (eco budgets)
   * - hold WNS at FF (ps)
     - +10.4
     - +10.4
   * - clock insertion at SS / TT / FF (ps)
     - 398.7 / 285.7 / 222.1
     - 399.0 / 285.9 / 222.3
   * - clock skew, port registers from the mean at SS (ps)
     - 49.5, 21.7
     - 49.6, 21.4
   * - placed cells, cell area (um2)
     - 88,760, 14,529
     - 88,760, 14,529
   * - power at TT on the workload (mW), an estimate
     - 89.2
     - 89.7
   * - static IR drop, an estimate
     - 2.17% (15.2 mV)
     - 2.17%
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass
   * - cells added or moved by the eco, nets rerouted
     - \-
     - 0, 577 (all freed by the eco)
   * - clock cells, nets and wires against the base
     - \-
     - identical
   * - models against flat timing (``make views-check``)
     - within 5 ps at SS and FF
     - within 5 ps at SS and FF

Power, IR drop and the SRAM paths rest on the SRAMs' typical-only views and
stated power, so they are estimates.

Closed and open
---------------

Every target of the specification that the sign-off command measures is met
in both revisions, and so are the specification's port register arrival and
the hand-off's identical clock cells and nets. Open at release:

* The eco's port budgets, a fault of the sign-off command. It holds each
  revision's constraints only to the locked base budgets, and its version
  1.6d still passes an eco SDC that keeps the base values. The eco's SDC is
  read at the eco budgets, so its slack is timed there, and ``make
  eco-budgets`` times both layouts at the eco budgets.
* The global route overflow of the base: 11 tracks on 11 edges, one track
  each, against none. The router's first pass cleared them.

Release run
-----------

A fresh clone of commit d46ccf8, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` as one command (68 minutes, ``-j 14``). It
built both revisions and their views, ran the sign-off command with the
release bars on each, and every own check, and ended with status 0.

::

   SIGNOFF PASS funchal_tre-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre-eco: 31 passed; not applicable: antenna, levels, faults

Both runs compared their figures with ``runs/signoff.csv`` (record: 16 and 17
items passed) and the committed views with the built ones (rebuilt: 5 of 5).
The eco's views were committed at 768e66b, from a build that the run
reproduced. The project's own checks all passed: both layouts at the eco
budgets, the eco's pins, clock trees and rerouted nets (577, all freed), the
views, the gate-level scan shift and reset simulations of both netlists and
the SLVT share. The row of ``signoff/pending`` is under the project's own key,
which the command does not judge, so it stands open in this file and the
README only.

The release commit itself was then cloned afresh and built by the same command
(60 minutes, ``-j 12``). It ended with status 0 and the same two verdicts, and
its DEF and GDS files of both revisions match the checksums below.

Views
-----

The built views of the release run, from ``make views-manifest`` (sha256,
bytes). The GDS files carry fixed dates, so a rebuild can be compared with
these checksums. The base files equal release 1.0's but for the GDS, whose
dates were the only difference. The netlist is the same in both revisions, since the eco adds and
moves no cell.

::

   7f01043158877e21b51815e2886b6676b5317c1eceb9bc29c4d68123ee34793f   247656481 base/funchal_tre.odb
   d770bc3bd4d2191c17c37acdbd7b24e2cd8b4bcac4bbe3033168ce7b0dee9b54   146349426 base/funchal_tre.def
   cd1d1e9ccf73aeb2cc624ad68e78e492d61093fe16e588bf32631ded6ac01bc5   156695774 base/funchal_tre.gds
   c9fb94043c5ffc01082ce2b7f19f5130caa355891c4e16f1a369bc992b2b39a0    12803206 base/funchal_tre.v
   396bce7ab47ff44c216b9515869684671e5c9e34cedfc127eaaae3589875cfcb    83691775 base/funchal_tre.spef
   456ef8d76c18990dde64c759c147e8f6c29f35b2c28d27728c82f761974500ba      272191 base/funchal_tre.lef
   5f466088cd95bc273f1a36895d7e638defbf515098348c69a0b782fba6049431     3899123 base/funchal_tre_slow.lib
   0ea97c6bd76a48bd00c4ebed526313fc6087a718246f5f77408dc44f6119d70d     3972159 base/funchal_tre_fast.lib
   502e4866aef64bfabf8484d8670ac7f0b5709137aa482b28a8fbcfe6d342c8b1      708442 base/funchal_tre_func.sdc
   876c0e97078519437a0f1b974118fb17428f05b9cd54b44ec3abc78f7c14677c      709832 base/funchal_tre_shift.sdc
   f4c69ed83f4526343d99585b004aa461d5a0a64fe01a19fd8a9ae0186ebc49ab   249208700 eco/funchal_tre.odb
   7ef7ddb6b571b95c4661e98f30b1399a356dae9910671eab28a25eeb0ffe441d   148122848 eco/funchal_tre.def
   b16d64ec310b046666dbbe66e50fb7b78a3798f4f612bf2236b823a56eefab8f   159507104 eco/funchal_tre.gds
   c9fb94043c5ffc01082ce2b7f19f5130caa355891c4e16f1a369bc992b2b39a0    12803206 eco/funchal_tre.v
   a5251d67d4c35a54778f17b6213766b51f427cb6caa9af819a485b0a92868616    85320138 eco/funchal_tre.spef
   e3f6cc61cd72fdbd19670394abb8381a1e3c95a4c86a934b2d47aed9346ff0ea      272192 eco/funchal_tre.lef
   c4c192650b25774015cd7d9d4ef3a840c072ec8d7367201520af846d4ec2c38d     3734818 eco/funchal_tre_slow.lib
   f0470fb9c5aa74d46f2bfb42a57764fe6c1f0508dbd9013324c1df85b56b7355     3755298 eco/funchal_tre_fast.lib
   a849f30e0cc5862184da4843f3fa38450df44d7cec13a59136d0a77e6e866648      708442 eco/funchal_tre_func.sdc
   876c0e97078519437a0f1b974118fb17428f05b9cd54b44ec3abc78f7c14677c      709832 eco/funchal_tre_shift.sdc

Rebuild
-------

From a clone at the release commit, with the tools named in
``tools/README.rst`` installed, ``make signoff SIGNOFF_FLAGS=--release``
builds both revisions from the RTL to GDS with their views, signs each off
with the release bars and runs the project's own checks. The committed views
must equal the built ones, so a change that moves the views needs ``make
views-commit`` first. The two sign-off runs run one after the other and need
about 20 GB of memory each.
