Release 1.0
===========

Release 1.0 of Funchal-TRE contains both revisions of the block, ``base`` and
``eco``, built from the RTL frozen at commit 9135ec7 with the flow of commit
6505a25. The figures below come from run r10, which built both revisions from
an empty build folder and signed each off whole (``runs/r10-closure.rst``).
The release commit is the one that carries this file, tagged ``v1.0``. It
adds documents, run records and the pending list to the commit that r10 was
signed off at (569f429), and changes nothing that the flow reads.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, testbench, reference model, protocol models
     - ``rtl/``, ``tb/``, ``model/``, ``murphi/``
   * - constraints by mode
     - ``constraints/``
   * - synthesis, floorplan, power grid, placement, scan, clock tree, routing
     - ``tools/``, ``flow/``
   * - the eco, a script on the routed base database
     - ``eco/`` (described in the eco description)
   * - sign-off configuration, locked limits, pending list
     - ``signoff/``
   * - abstracts, SS and FF timing models, SDC of each mode
     - ``views/base/``, ``views/eco/``
   * - specification, interface, design review, integration and hand-off notes
     - ``doc/``

Routed databases, GDS, netlists and SPEF are built by ``make signoff`` (or
``make views``) and not kept in the repository.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (run r10)
     - base
     - eco
   * - sign-off verdict (recording run, commit 569f429)
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup WNS func / shift at SS (ps)
     - +26.2 / +299.9
     - +25.2 / +299.9 (eco budgets)
   * - hold WNS at FF (ps)
     - +10.4
     - +10.4
   * - clock insertion at SS / TT / FF (ps)
     - 398.7 / 285.7 / 222.1
     - 398.8 / 285.8 / 222.2
   * - clock skew, port registers from the mean at SS (ps)
     - 49.5, 21.7
     - 49.6, 21.6
   * - placed cells, cell area (um2)
     - 88,760, 14,529
     - 88,760, 14,529
   * - power at TT on the workload (mW), an estimate
     - 89.2
     - 89.6
   * - static IR drop, an estimate
     - 2.17% (15.2 mV)
     - 2.17%
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass
   * - cells added or moved by the eco
     - \-
     - 0
   * - models against flat timing (``make views-check``)
     - within 5 ps at SS and FF
     - within 5 ps at SS and FF

Power, IR drop and the SRAM paths rest on the SRAMs' typical-only views and
stated power, so they are estimates.

Closed and open
---------------

Every target of the specification that the sign-off command measures is met
in both revisions, and so is the specification's port register arrival
(within 30 ps of the mean at every corner). Open at release:

* The eco's clock wires. Clock cells, connections and leaves are identical in
  both revisions, and the sign-off command's frozen check finds no clock tree
  change, but the eco's detailed route redrew the wires of two clock nets
  beside the moved bus (``make eco-clocks`` fails). The eco script does not
  hold clock wires yet.
* The eco's port budgets, a fault of the sign-off command. It holds each
  revision's constraints only to the locked base budgets. The eco's SDC is
  read at the eco budgets, so its slack is timed there, and ``make
  eco-budgets`` times both layouts at the eco budgets.
* The global route overflow: 11 tracks on 11 edges, one track each, against
  none. The router's first pass cleared them.

Release runs
------------

The sign-off command ran with ``--release`` on the r10 build of each
revision, the base at commit d14a1f6 and the eco at fd5366d. Neither commit
changes what the command reads from the one r10 was recorded at, except the
pending list.

::

   SIGNOFF PASS funchal_tre-base: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS funchal_tre-eco: 31 passed; not applicable: antenna, levels, faults

Both runs list nothing as open. The two rows of ``signoff/pending`` are under
the project's own keys, which the command does not judge, so they stand open
in this file and the README only.

Views
-----

The built views of r10, from ``make views-manifest`` (sha256, bytes). The
netlist is the same in both revisions, since the eco adds and moves no cell.

::

   7f01043158877e21b51815e2886b6676b5317c1eceb9bc29c4d68123ee34793f   247656481 base/funchal_tre.odb
   d770bc3bd4d2191c17c37acdbd7b24e2cd8b4bcac4bbe3033168ce7b0dee9b54   146349426 base/funchal_tre.def
   89631d5b3c2ae5d386c6d2bad58248df4549b876358deddd701ef05791f91764   156695774 base/funchal_tre.gds
   c9fb94043c5ffc01082ce2b7f19f5130caa355891c4e16f1a369bc992b2b39a0    12803206 base/funchal_tre.v
   396bce7ab47ff44c216b9515869684671e5c9e34cedfc127eaaae3589875cfcb    83691775 base/funchal_tre.spef
   456ef8d76c18990dde64c759c147e8f6c29f35b2c28d27728c82f761974500ba      272191 base/funchal_tre.lef
   5f466088cd95bc273f1a36895d7e638defbf515098348c69a0b782fba6049431     3899123 base/funchal_tre_slow.lib
   0ea97c6bd76a48bd00c4ebed526313fc6087a718246f5f77408dc44f6119d70d     3972159 base/funchal_tre_fast.lib
   502e4866aef64bfabf8484d8670ac7f0b5709137aa482b28a8fbcfe6d342c8b1      708442 base/funchal_tre_func.sdc
   876c0e97078519437a0f1b974118fb17428f05b9cd54b44ec3abc78f7c14677c      709832 base/funchal_tre_shift.sdc
   559c46c00e37eb9cd765dfaf9ba434fec25d01d8a7498b8f1b9cda5666870b70   249237585 eco/funchal_tre.odb
   2b51d5869add7983b5513833d64ff2c4ff90ffc6ee9112eb53c74793fd607be5   148167588 eco/funchal_tre.def
   ddc229864bb83d1a567055eefc0c7243ab6c371eb2231682edf9e01eb24e0e49   159577284 eco/funchal_tre.gds
   c9fb94043c5ffc01082ce2b7f19f5130caa355891c4e16f1a369bc992b2b39a0    12803206 eco/funchal_tre.v
   c92c9ef35903b4ad7e91f37e7ae012a88b8d520a4ec64daa4db35d905a73a97c    85343961 eco/funchal_tre.spef
   e3f6cc61cd72fdbd19670394abb8381a1e3c95a4c86a934b2d47aed9346ff0ea      272192 eco/funchal_tre.lef
   c87a58d98de35c66a4eca47dc61e1d4ba6b0c684c521cf2a8100941a68fe2f4d     3736281 eco/funchal_tre_slow.lib
   c6f8ceffbdc79391859fe2718bc515676c57f56597b5647c0c703a2c682ad375     3753931 eco/funchal_tre_fast.lib
   a849f30e0cc5862184da4843f3fa38450df44d7cec13a59136d0a77e6e866648      708442 eco/funchal_tre_func.sdc
   876c0e97078519437a0f1b974118fb17428f05b9cd54b44ec3abc78f7c14677c      709832 eco/funchal_tre_shift.sdc

Rebuild
-------

From a clone at the release commit, with the tools named in
``tools/README.rst`` installed, ``make signoff`` builds both revisions from
the RTL to GDS with their views, signs each off and runs the project's own
checks. r10 ran the same steps as separate make targets, because the
committed views must equal the built ones before sign-off:

::

   make final eco eco-equivalence views build/flow/final.v build/flow/eco/funchal_tre.v
   make views-commit
   signoff run signoff/funchal_tre.toml -j 14 -D variant=base --record --out build/signoff/base-record
   signoff run signoff/funchal_tre.toml -j 14 -D variant=eco --record --out build/signoff/eco-record

The two sign-off runs need about 20 GB of memory each and were run one after
the other.
