r07: scan chain ends in the south band (not adopted)
====================================================

An attempt at the specification's bound on port register arrival (within
30 ps of the mean at every corner), which r06 missed by 0.1 ps at SS on the
head of scan chain 11, in engine 3's north channel.

Change
------

Commit a2304b8 stitched each chain north through the west half of its stripe
and back south through the east half, so that both ends of every ``clk``
chain lie in the south band. In r06 the south band's registers arrived
between 21 ps before and 20 ps after the mean at SS, and the channels between
the north banks up to 35 ps after it.

Run
---

The base revision from global placement to GDS in a worktree at a2304b8, the
rest as r06. The repair on extracted wires ended at setup +40.4 ps and hold
+8.7 ps. The sign-off command ran only its ``clocks`` and ``slack`` checks
(``--only clocks,slack``); both passed. No picture was made.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - r06
     - r07
   * - setup WNS func (ps)
     - +40.8
     - +53.6
   * - hold WNS, worst corner (ps)
     - +4.2
     - +7.8
   * - clock skew (ps)
     - 56.8
     - 94.4
   * - port register farthest from the mean (ps)
     - 30.1 (scan chain 11 head)
     - 55.6 (``u_through_stage.data_q[16]``)

Every chain end landed in the south band, between 24.2 ps before and 15.9 ps
after the mean, as meant. But the tree builder clocked the through stage's
registers, a gated branch at the south edge, 55.6 ps after the mean, where
r06 had them 5 ps before it. The tree builder does not hold port registers
to the mean, so a change in placement moves them either way.

Outcome
-------

Reverted (f1d2bc9); r06 stands. A fix has to act after the tree: hang each
port register that is more than a margin from the mean on a tree net whose
arrival suits it, gated branches included. That has not been built.
