r09: first closure build (eco FAIL: electrical)
===============================================

The base revision built from an empty build folder at commit 9fcfb98 (RTL of
9135ec7) on the frozen outline, the eco on its routed database, the views of
both, and a whole sign-off of each revision with ``--record``. The base run
was stopped by the machine's memory limit while both runs went side by side
(the kernel ended it after its crossings check), so only the eco revision was
signed off whole. The build folder was emptied for r10, and no picture was
kept.

Changes from r06
----------------

* Scan chains are ordered by clock leaf after the tree
  (``flow/scan_order.tcl``). Each chain keeps its flops, and its first and
  last flops are taken from the leaves nearest the mean arrival. Of 22,381
  hops, 2,088 change leaf.
* Hold is repaired to 7 ps after the tree and 8 ps after routing (2 ps in
  r06).
* The eco band is a partial blockage at 30% during global placement, where
  it had been empty. A trial with partial blockages round the context tables
  instead raised the global route overflow from 213 to 371 tracks, because it
  pushed the logic outward, and was dropped.
* M6 keeps a 10% reserve in global routing (25% before). The congested
  edges lay over the context tables, where M1 to M4 are blocked. 15% left
  30 tracks, 10% left 8, and 5% gave exactly the same routes as 10%.
* A stage on the routed database (``flow/port_arrival.tcl``) hangs late port
  register branches one buffer higher in the tree. It moved the leaf buffers
  of the release registers at the east edge (three cells).
* Each revision's SDC is read with its own port budgets.

Trials on the frozen outline, judged at global route (overflow in tracks after
the global router's last pass). The last global route before these changes,
with r07's stitching, had 213 (142 on M6), nearly all under and beside the
context tables of engines 0, 2 and 3 and over the strip between the eco band
and the tables.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers after the tree
     - Overflow
   * - partial blockages round the context tables, chains by location, hold margin 2 ps
     - 7,726 (3,726 endpoints)
     - 371
   * - eco band at 30%, chains by leaf, hold margin 7 ps
     - 1,444 (897 endpoints)
     - 105 (M6 90)
   * - the same, M6 reserve 15%
     - 1,444
     - 30 (M6 25)
   * - the same, M6 reserve 10% (adopted)
     - 1,444
     - 8 (M6 6)

Sign-off of the eco revision
----------------------------

::

   FAIL  electrical   4 of 13 items passed
     fail slew/func/SS: 3 pins over; worst output1786/Y 0.4885 ns (at most 0.32)
     fail capacitance/func/SS: 3 pins over; worst output1786/Y 25.95 fF (at most 23.04)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: rel_out_ready
   SIGNOFF FAIL funchal_tre-eco (not signed off): 29 passed; failed: electrical

Every other check passed: setup +42.7 ps (func, SS), hold +10.7 ps (FF),
port registers within 24.9 ps of the mean at SS (12.6 TT, 10.6 FF), clock
skew 61.8 ps, 89,799 placed cells and 14,574 um2 of cell area (99,901 and
15,236 in r06), power 89.6 mW at TT, IR drop 2.17%, DRC 0 beyond stock,
disturbance 0 cells.

Diagnosis and fix
-----------------

* Timing-driven global placement had hung an OR2 on ``rel_out_ready``'s net
  beside its port buffer, on the critical path into the release skid buffer.
  After global placement, loads beside a port buffer now move behind it, and
  the port nets are held from repair (``flow/port_buffers.tcl``). This holds
  the base too, which has the same netlist.
* In the eco, three through-bus port buffers drove the wires to the eastern
  third. The eco's repair ran only when timing missed, and timing was met.
  The eco now frees its moved outputs' nets and always runs one repair round.

The same build showed that the sign-off command does not hold a revision's
SDC to budgets other than the locked ones. A copy whose eco SDC kept
descriptors at 40% passed ``signoff run -D variant=eco --only sdc``. That
stands as a ``tool:`` row in ``signoff/pending``, and ``make eco-budgets``
now times the eco database after its change as well.
