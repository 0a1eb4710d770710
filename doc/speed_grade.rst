1 GHz speed grade
=================

The 1 GHz grade is the base revision of Funchal-TRE built again with ``clk``
at 1.000 ns. It has the frozen RTL, outline (441.234 x 177.930 um), pin sides
and order, layers, scan chains and clock gates of the 830 MHz base, and every
other target of the specification is unchanged. Its sign-off configuration is
``funchal_tre_1ghz``. The stated macro power is scaled from 830 MHz to 1 GHz
(4.82 mW per tower bank and 1.21 mW per context table) for the IR drop
analysis.

``make SPEED_GRADE=1ghz`` builds the grade in ``build/flow_1ghz``. The
functional SDC reads the period from ``CLOCK_PERIOD_PS`` (1204 by default,
1000 for the grade), and the flow settings that differ by grade are in
``flow/config_1ghz.mk``, which only the grade reads. The 830 MHz revisions
keep their settings and rebuild to the DEF and GDS checksums of release 1.1.

Budgets
-------

The port budgets are the base shares of the period, counted from the mean
clock arrival at the registers as at 830 MHz. Like the 830 MHz base, the
grade's layout is repaired against the tighter eco shares (the flow's
``PORT_BUDGETS``), and sign-off times it at the base shares.

.. list-table:: Port budgets at 1.000 ns
   :header-rows: 1

   * - Ports
     - Share
     - Outside the block (ps)
     - Repaired against (ps)
   * - ``desc_in_*``
     - 40%
     - 400
     - 500 (50%)
   * - ``rel_out_*``
     - 45%
     - 450
     - 550 (55%)
   * - ``through_in_*``, ``through_out_*``
     - 50%
     - 500
     - 500
   * - ``apb_*``
     - 50% of ``pclk``
     - 5,000
     - 5,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` in ``func``
     - 50%
     - 500
     - 500

The raw resets and the ``clk`` to ``pclk`` crossings are bounded to one core
period, 1.000 ns in both modes (1.2 ns at 830 MHz, the period rounded down). Uncertainty,
derates and corners are those of the 830 MHz base. Hold is repaired to 7 ps
inside the block at both corners, as at 830 MHz, because flat timing at the
chip top reads hold 4 to 6 ps worse than the block alone.

Gap at 1 GHz
------------

An estimate from r10's worst paths, which scaled each group's logic delay to
the shorter period, put the engine groups 150 to 180 ps short, the release
merge about 90 ps and the distributor about 50 ps, and let the port groups
pass. The r11 base layout itself was timed at 1.000 ns to check it, with the
flow's extraction at SS and the base budgets (``CLOCK_PERIOD_PS=1000`` on
``build/flow/final.odb``). 199 endpoints failed, all in the engines.

.. list-table:: The 830 MHz layout (r11 base) timed at 1.000 ns
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ps)
   * - engine, context read
     - context table ``rclk`` (240 ps clock-to-output) to ``c_deliver``,
       847 ps of logic in 32 stages
     - -134.9
   * - engine, search loop
     - ``c_entry[1]`` to ``release_data[38]``, 946 ps of logic in 29 stages
     - -126.8
   * - engine, tower bank input
     - ``u_slow.starting`` to bank 1 ``addr_in[0]``, bank clock 126 ps ahead
       of the launching register
     - -20.7
   * - release merge
     - to ``out_data_q[96]``
     - +106.7
   * - distributor
     - to a lane queue's ``stored_count[3]``
     - +114.2
   * - through bus, APB, registers
     - 
     - +207 or more
   * - ports
     - ``through_out_valid``
     - +215.9

The engines are 127 to 135 ps short, somewhat less than the estimate. The
release merge and the distributor do not fail at all: timed on the layout,
their worst paths have over 100 ps to spare at 1.000 ns.

What the flow does
------------------

Synthesis
  Synthesis runs at the 1.000 ns target with the same script and cell
  choice. It mixes RVT, LVT and SLVT and keeps SLVT off flip-flops and clock
  gates. At 1 GHz it gave 73,629 cells with 11.2% SLVT (8,277), against
  71,827 cells and 5.4% at 830 MHz, and estimated the clock missed by 41 ps.

Threshold voltage
  No cone is fixed to a flavour by hand. Synthesis picks LVT and SLVT where
  the 1.000 ns target needs them, and the repair after the clock tree sizes
  cells for slack and area together, swapping them between RVT, LVT and SLVT
  (31,507 swaps in the grade's first run). Slow paths therefore end on RVT and
  the engine cones on LVT and SLVT, while flip-flops and clock gates stay off
  SLVT. The SLVT share is measured on the final netlist by ``make vt-share``
  against the 28% limit, and sign-off reports leakage with the power.
  In run r17 the grade's final netlist has 12.6% SLVT of 100,209 cells,
  against 4.1% of 93,866 at 830 MHz in run r16.

Placement
  The outline, macro placement and pins are those of the base. No path at
  placement called for a macro move. With ideal clocks, the worst functional
  path of the grade's placed design is 20.8 ps short (run r12) (``make place
  SPEED_GRADE=1ghz`` writes ``place_timing.txt``), within 5% of the period.
  Every scan output gets a buffer of its own at the stitching
  (``SCAN_OUTPUT_BUFFER``), because each chain's last flop also drives logic
  and sign-off wants a buffer between a port and its logic. The 830 MHz flow
  does the same since run r13.

Clock tree
  The tree, the SRAM clock taps and their 35 ps lead at FF are unchanged.
  The lead gives the SRAM read paths, the worst group at 1 GHz, 35 ps or more,
  and takes it from the address and write paths into the banks, which at
  -20.7 ps were the smaller gap. The same window after routing aims to hold
  the port registers within 30 ps of the mean arrival. In run r17 it left
  them between -32.8 and +49.1 ps of the mean at SS, on the layout tool's
  extraction.

Setup repair
  Every repair after the clock tree keeps 20 ps of setup slack in hand
  (``SETUP_SLACK_MARGIN``), where the 830 MHz flow repairs to zero. Run r11
  showed that a change early in the flow can cost 33 ps by what the later
  steps place, size and clock, and a repair to zero leaves nothing for it.
  After routing, the repair extracts the wires and reads the SDC again
  before each pass (``ROUTED_PORT_REFERENCE``), so that the port budgets
  count from the register that sign-off takes as its reference, and aims at
  30 ps (``ROUTED_SETUP_MARGIN``). Read before extraction, that register lay
  34.6 ps before sign-off's, and the layout tool's extraction read a
  through-bus input path 23 ps faster than sign-off's. Together they had
  the layout tool read that path at +36.3 ps at SS where sign-off read
  -16.0 ps (run r16).

Hold
  Hold is repaired at FF to 7 ps, with the same delay cells, which keeps 6 ps
  for flat timing at the top.

Routing
  M6 keeps no reserve for the detailed router (``M6_ADJUSTMENT = 0.0``).
  Half of the grade's overflowed gcell edges in its first run lay on M6 over
  the context tables, where the supply via stacks leave 3 to 8 tracks in a
  gcell and no cell pin needs a reserve. The 830 MHz flow has had the same
  setting since run r13. Nets keep
  their timing weights in the global route. Without them the route had no
  overflow, but sign-off setup fell by 30 ps (run r12).
  The port buffer stage runs again before global routing
  (``PORT_NETS_AT_ROUTE``). The placement stage leaves free an input whose
  only load is an inverter, and in the grade the repair after the clock tree
  hung an OR2 on ``rel_out_ready`` beside its buffer, which sign-off's
  electrical check refused (run r17).

Power and IR drop
  Power at 1 GHz, with the workload's activity and the scaled macro power,
  and static IR drop per rail are sign-off's figures (``power`` and ``ir``),
  estimates because the SRAM views are typical only. The workload runs at
  the grade's period (``+period_ns=1.0``).

The floorplan and the clock structure are those of the base revision, so the
grade needs no new design review.

Result
------

Run r17 rebuilt the grade with the flow at commit 84ed4a0 from the RTL at
commit 37b928c, and its whole sign-off with ``--record`` gave SIGNOFF PASS
(29 checks): setup +16.5 ps at SS in ``func`` and +186.1 ps in ``shift``, hold
+10.1 ps at FF, port registers within 47.5, 45.5 and 43.0 ps of the mean at
SS, TT and FF (sign-off's bound at 1.000 ns is 50 ps), IR drop 2.15% and
2.60%, 107.3 mW. A first run ended SIGNOFF FAIL because the constraint audit
at SS ran past its time-out while CI ran beside it, so the configuration
doubles the time-outs (``patience = 6``). That run's workload had exactly every eighth
descriptor early. Run r18 signed it off whole again with the early segments
at random: SIGNOFF OPEN, 28 checks passed and the workload goal open like the
block's, at 998 descriptors per 1000 cycles (the specification's "Size"
section), with 107.5 mW of workload power.
The global route overflow before detailed routing is 8 tracks on M3, not
zero, and stays open.
