r02: clock tree
===============

Five runs of the clock-tree stage on the placed layout of r01's flow, with the
engine RTL of commit 838074e (the last run took the tree as it is now built,
from the same placement). Each run builds the tree, reads the SDC again with
the tree built, and repairs setup and then hold, on placement parasitics at
SS and FF.

.. image:: r02-cts.png

The picture is the tree stage of r03's run, which rebuilt the tree in the same
way on later RTL.

Cause
-----

The first run inserted 20,746 hold buffers, reached the repair's buffer cap,
and left hold at -307 ps and setup at -167 ps. Three causes were found in the
reports.

Three SRAMs near the die centre had been hung on the root net (clknet_0), so
they were clocked about 200 ps before the registers. Their read data, whose
clock-to-output is the same at every corner, then reached the tower read
registers before their hold window, and hold repair padded every read bit.

With ``scan_en`` and ``test_mode`` left free for hold repair, their setup into
every scan enable and clock-gate test enable was held to the 1.204 ns clock.
These were the 200 worst setup ends (``u_b_gate.u_icg/SE`` at -194 ps), and
the setup repair that chased them sized 61,000 cells.

The hold margin of 10 ps padded every scan hop, since nearly every hop meets
hold at FF by less than 10 ps (before repair 1,299 scan inputs missed hold, at
worst by 18 ps, and about 11,000 met it by under 10 ps).

A fourth cause showed in the third run: an SRAM hung on a leaf net 120 um away
got 134 ps of wire after the net's buffer, since the bank clock pins lie at
the north end of the band.

::

   [INFO RSZ-0046] Found 11866 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20746 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 20746 buffers

Fix
---

The flow's SDC branch now takes the test pins' setup out with a setup-only
false path (sign-off reads the case-analysis branch). The hold margin is 2 ps.
Each SRAM clock pin gets its own buffer at the pin, fed from the latest
ungated net that keeps the pin 35 ps (FF) ahead of the mean register arrival;
candidates are tried from the latest down, and the pin's arrival is measured
after each connection. The tree is built below a root buffer fixed at the die
centre.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS after setup repair (ps)
     - Hold ends found
     - Hold buffers
     - Hold WNS after (ps)
   * - a
     - first tree
     - -167
     - 11,866
     - 20,746 (cap)
     - -307
   * - b
     - test pins' setup at the shift clock, SRAM taps 45 to 90 ps early
     - +22.6
     - 11,442
     - 19,326 (cap)
     - -80
   * - c
     - hold margin 2 ps
     - +22.6
     - 5,771
     - 19,283
     - -57
   * - d
     - a buffer at each SRAM clock pin
     - +24.0
     - 3,353
     - 9,366
     - +4.4
   * - e
     - root buffer fixed at the die centre
     - +25.8
     - 2,683
     - 9,102
     - +4.4

In run e the tree had 447 to 462 ps of latency at SS and 15 ps of skew by the
tree builder. ``make cts`` reports each group of sinks (``cts_clock.txt``):

.. list-table::
   :header-rows: 1

   * - Group (run e)
     - Sinks
     - Skew SS / TT / FF (ps)
     - Farthest from the register mean, SS / TT / FF (ps)
     - Worst clock-pin slew at TT (ps)
   * - SRAM clock pins
     - 16
     - 87 / 63 / 50
     - 154 / 106 / 79 (early)
     - 23
   * - gated registers
     - 18,384
     - 45 / 38 / 36
     - 27 / 24 / 23
     - 53
   * - ungated registers
     - 3,927
     - 36 / 32 / 30
     - 20 / 17 / 15
     - 42
   * - port registers
     - 1,012
     - 38 / 33 / 34
     - 22 / 20 / 20
     - 44

What was not checked here: routing, extraction and sign-off, which r03 covers.
The SRAMs' lead is measured on placement parasitics only.
