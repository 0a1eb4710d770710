r08: port registers moved after the clock tree (not adopted)
============================================================

A second attempt at the specification's bound on port register arrival
(within 30 ps of the mean at every corner), which r06 missed by 0.1 ps at SS.

Change
------

Commit 24909e3 adds ``flow/port_clock.tcl``, a stage after the clock tree and
the SRAM clock taps, off unless ``PORT_CLOCK_WINDOW`` is set. It finds the
port registers of ``clk`` (the ends of paths from and to the ports, scan
ports included), and moves each one that is farther than the window from the
mean register arrival (slow corner, wires estimated from placement) to a
net of its own branch of the tree (the same clock gate or none, the same
polarity) within 80 um, keeping a move only when the register then lies
within the window.

Runs
----

The base revision from the floorplan to GDS in a worktree at 24909e3, with the
r06 stitching, twice: ``PORT_CLOCK_WINDOW=20`` and ``PORT_CLOCK_WINDOW=10``.
The sign-off command ran its ``clocks`` and ``slack`` checks on the second
(``--only clocks,slack``); both passed. No picture was made.

::

   window 20 ps: port clock: mean register arrival 477.5 ps, 1016 port registers, 3 farther than 20.0 ps
                 port clock: 0 of 3 moved
   window 10 ps: port clock: ... 7 farther than 10.0 ps
                 port clock: u_through_stage.valid_q$_DFF_P_ from clknet_leaf_180_clk_root (-10.7 ps)
                             to clknet_leaf_80_clk_root (+4.4 ps)
                 port clock: 1 of 7 moved

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - r06
     - r08 (window 10 ps)
   * - setup WNS func (ps)
     - +40.8
     - +28.8
   * - hold WNS, worst corner (ps)
     - +4.2
     - +4.2
   * - clock skew (ps)
     - 56.8
     - 56.9
   * - port register farthest from the mean (ps)
     - 30.1 (scan chain 11 head)
     - 31.1 (``g_engine[0].u_engine.u_slow.g_pred[0].word[170]``, a scan chain end)

Outcome
-------

After the tree, on estimated wires, no port register lay more than 21.7 ps
from the mean, and the scan chain ends that sign-off finds 30 ps late were
within 10 ps. The spread comes after the tree: from routing of the clock nets,
extraction and the repairs that follow. A stage at the tree cannot see it; a
fix has to act on the routed database, as an ECO stage on the extracted
timing. The stage stays in the flow, off; r06 stands.
