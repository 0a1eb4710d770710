r10: closure run, both revisions
================================

The base revision built from an empty build folder at commit 6505a25 (RTL of
9135ec7) on the frozen outline, the eco on its routed database, the views of
both (committed at 569f429), and a whole sign-off of each revision with
``--record``, one after the other at ``-j 14``, from commit 569f429.

.. image:: r10-closure.png

Changes from r09
----------------

* After global placement, any load that hangs on an input port's net beside
  its port buffer moves behind the buffer, and the port nets are held from
  repair (``flow/port_buffers.tcl``). One load moved (the OR2 on
  ``rel_out_ready``), and 767 port nets are held.
* The eco frees the nets of the outputs that it moves and always runs one
  repair round. In r10 that round found nothing to repair.

Flow
----

::

   scan order: 22381 hops, 2131 of them between leaves; 28 buffers removed
   after the tree:   Found 667 endpoints with hold violations.  Inserted 1155 hold buffers.
   global route:     Found 105 endpoints with hold violations.  Inserted 2972 hold buffers.
   Overflow: 11 tracks on 11 gcell edges, 0 edges short of tracks.
   after routing:    Routed: setup slack 11.669, total 0.000, hold slack 2.629
                     Round 1 kept: setup slack 11.668, total 0.000, hold slack 10.890
   port arrival: mean register arrival 424.7 ps at SS, port registers -19.7 to +20.9 ps
   port arrival: 0 cells moved up
   eco disturbance: cells added 0, removed 0, resized 0, moved 0, nets rerouted 577

The global route left 11 tracks of overflow on 11 edges (M6 6, M5 4, M2 1),
one track each. Six horizontal edges lie over or beside the context tables of
engines 2 and 3, where the supply stacks leave 4 to 8 M6 tracks in a gcell,
four vertical ones on M5 in engine 3's channel, and one in the south strip. The router's first pass started from them and ended
with no violation. The overflow was not brought to zero (see Open).

.. image:: r10-congestion.png

Sign-off
--------

::

   base: SIGNOFF PASS funchal_tre-base: 29 passed; not applicable: frozen, antenna, levels, faults, record
         slack setup/func/SS 0.026193 ns, g_engine[0].u_engine.c_entry[1] to g_engine[0].u_engine.release_data[38]/D
         slack hold/func/FF 0.010363 ns, apb_pwdata[31] to u_apb.request_wdata[31]/D
         clocks port_skew/func/SS/clk 0.021731 ns (at most 0.0602); 0 of 1013 port registers over
         clocks port_skew/func/TT/clk 0.021307 ns; port_skew/func/FF/clk 0.020018 ns
   eco:  SIGNOFF PASS funchal_tre-eco: 30 passed; not applicable: antenna, levels, faults, record
         slack setup/func/SS 0.02517 ns, rel_out_ready to u_release_merge.out_data_q[96]/D (released out at 55%)
         frozen clock_tree, outline, ports, pins, pin_order, logic: 0 changes
         eco_cells_disturbed 0 (cells added 0, moved 0; 588 nets rerouted)

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 base
     - r10 base
     - r10 eco
     - Limit
   * - setup WNS func SS / shift SS (ps)
     - +40.8 / +323.3
     - +26.2 / +299.9
     - +25.2 / +299.9
     - 0
   * - hold WNS, FF (ps)
     - +4.2
     - +10.4
     - +10.4
     - 0 (hand-off margin 6)
   * - port registers from the mean, SS / TT / FF (ps)
     - 30.1 / 22.3 / 22.8
     - 21.7 / 21.3 / 20.0
     - 21.6 / 21.2 / 19.9
     - 30 (specification), 60.2 (the command's)
   * - clock skew (ps)
     - 56.8
     - 49.5
     - 49.6
     - \-
   * - placed cells / cell area (um2)
     - 99,901 / 15,236
     - 88,760 / 14,529
     - 88,760 / 14,529
     - \-
   * - power at TT, workload (mW)
     - 89.3
     - 89.2 (73.4 in the macros, an estimate)
     - 89.6
     - \-
   * - static IR drop
     - 2.17%
     - 2.17% (15.2 mV)
     - 2.17%
     - 3%
   * - global route overflow (tracks)
     - not recorded
     - 11
     - \-
     - 0 before detailed routing
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0

The worst hold path of the base is an APB input (+10.4 ps). The worst
register-to-register hold path is a scan hop at +11.3 ps (worst paths below),
against the hand-off margin of 6 ps.

The same build was signed off again with ``--release`` (base at d14a1f6,
eco at fd5366d): ``SIGNOFF PASS funchal_tre-base: 30 passed`` and ``SIGNOFF
PASS funchal_tre-eco: 31 passed``, with nothing listed as open. The own
checks on the build passed: gate-level scan shift and reset on both final
netlists (16 chains, 5,507 bits, 0 errors; 757 control samples, 0 unknown),
SLVT 4.9%, both layouts at the eco budgets, the eco's pins, and the views
(models within 5 ps of flat timing at SS and FF). The comparison of the two
clock trees failed on the wires of two clock nets (see Not run or not met).

Cells by cause
--------------

From ``make cell-causes`` on the final databases against the floorplan's
synthesized cells (71,825 cells, 426 tie cells aside). The r06 column was
counted on r06's final DEF.

.. list-table::
   :header-rows: 1

   * - Cells
     - r06
     - r10
   * - hold repair, scan hops (with functional loads)
     - 13,316 (74)
     - 2,497 (11)
   * - hold repair, flop D pins
     - 1,349
     - 1,720
   * - hold repair, SRAM inputs, logic gate inputs
     - 31
     - 99
   * - hold repair, port paths
     - 832
     - 449
   * - setup repair, buffers (rebuffer, split, clone)
     - 9,549
     - 9,224
   * - setup repair, rebuilt logic
     - 1,446
     - 1,513
   * - design repair, buffers
     - 124
     - 117
   * - clock tree buffers, root and SRAM clock buffers
     - 1,693
     - 1,815
   * - tie cells
     - 409
     - 409
   * - port buffers
     - 934
     - 933
   * - synthesized cells kept (resized)
     - 70,144 (14,966)
     - 69,973 (15,053)
   * - placed cells
     - 99,901
     - 88,760

Of the scan hops, 3,101 had launch and capture on one clock net in r06 and
20,250 in r10. No hop on one clock net carries a hold cell in either run. The
2,508 scan-hop hold cells of r10 sit on 1,721 of the 2,131 hops that change
leaf. The flop D pins carry more hold cells than in r06 because hold is now
repaired to 7 and 8 ps where it was 2.

Worst paths
-----------

The sign-off timing reports of run r10 (``build/signoff/base-record``) list only the few worst paths of each clock group: 15 setup paths in func at SS (engine search loop 5, other 5, ports 5), and 9 of the ten worst hold paths at FF. This is too few for the groups below, so the worst path of each group was timed again by sign-off's own timer (flow/worst_paths.tcl) on the layout, extracted wires and constraints that sign-off read. Its worst slack in each mode and corner agrees with sign-off's within 1 ps, and the sign-off column gives sign-off's worst slack at the same endpoint, from any start. Slacks are in ps. The last column gives the largest stage kinds of the data path (delay in ps, stages in parentheses) and the clock skew from launch to capture. The SRAM timing rests on the macros' typical views and is an estimate.

.. list-table:: Worst setup path by group, SS (func mode, shift mode for the shift group)
   :header-rows: 1

   * - Group
     - Start
     - End
     - Slack
     - Sign-off
     - Limited by
   * - engine search loop
     - ``g_engine[0].u_engine.c_entry[1]$_DFF_P_``
     - ``g_engine[0].u_engine.release_data[38]$_DFFE_PP_/D``
     - +26.2
     - +26.2
     - logic 988 (28), clock-to-output 91, wire 0; skew -60
   * - SRAM read
     - ``g_engine[0].u_engine.u_context.u_ram``
     - ``g_engine[0].u_engine.c_deliver$_DFF_P_/D``
     - +54.2
     - +54.2
     - logic 875 (27), SRAM clock-to-output 240, wire 0; skew +17
   * - SRAM write
     - ``g_engine[0].u_engine.u_slow.segment_start[0]$_DFFE_PP_``
     - ``g_engine[0].u_engine.u_bank0.u_ram/wd_in[108]``
     - +39.8
     - +39.8
     - logic 754 (19), clock-to-output 100, repair buffers 83 (2); skew -151
   * - distributor to engine
     - ``u_distributor.g_lane[1].g_present.u_queue.op_valid$_DFF_P_``
     - ``g_engine[1].u_engine.read_issued[0]$_DFF_P_/D``
     - +437.7
     - +156.3
     - logic 548 (8), clock-to-output 107, wire 2; skew -56
   * - release merge
     - ``u_release_merge.g_source[1].g_present.u_queue.head_valid$_DFFE_PP_``
     - ``u_release_merge.out_data_q[5]$_DFFE_PP_/D``
     - +114.2
     - +114.2
     - logic 466 (11), repair buffers 315 (5), hold cells 130 (3); skew -31
   * - ports, inputs
     - ``rel_out_ready``
     - ``u_release_merge.out_data_q[96]$_DFFE_PP_/D``
     - +145.1
     - +145.1
     - port budget 542, hold cells 166 (4), logic 120 (4); skew -40
   * - ports, outputs
     - ``u_distributor.g_lane[3].g_present.u_queue.u_queue.g_entry[1].stored[56]$_DFF_P_``
     - ``scan_out[12]``
     - +173.8
     - +173.8
     - port budget 602, repair buffers 295 (5), clock-to-output 87; skew -34
   * - through stage, in
     - ``through_in_data[257]``
     - ``u_through_stage.data_q[257]$_DFF_P_/D``
     - +178.3
     - +178.3
     - port budget 602, repair buffers 189 (3), port 54; skew -64
   * - through stage, out
     - ``u_through_stage.data_q[207]$_DFF_P_``
     - ``through_out_data[207]``
     - +291.4
     - +291.4
     - port budget 602, clock-to-output 140, port buffers 79 (1); skew -34
   * - shift
     - ``g_engine[3].u_engine.u_slow.segment_handle[12]$_DFFE_PP_``
     - ``g_engine[3].u_engine.u_slow.segment_start[13]$_DFFE_PP_/SI``
     - +9376.9
     - +9376.9
     - clock-to-output 157, hold cells 122 (3), wire 0; skew -43

.. list-table:: Ten worst hold paths, FF (func and shift)
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Sign-off
     - Limited by
   * - ``apb_pwdata[31]``
     - ``u_apb.request_wdata[31]$_DFFE_PP_/D``
     - +10.4
     - +10.4
     - port buffers 14 (1), logic 14 (1), port 0; skew +6
   * - ``g_engine[2].u_engine.u_slow.head_word[0]$_DFF_P_``
     - ``g_engine[2].u_engine.u_slow.head_word[7]$_DFF_P_/SI``
     - +11.3
     - +11.3
     - clock-to-output 30, wire 0; skew +29
   * - ``g_engine[1].u_engine.read_word[221]$_DFF_P_``
     - ``g_engine[1].u_engine.read_word[222]$_DFF_P_/SI``
     - +11.7
     - +11.7
     - clock-to-output 30, wire 0; skew +36
   * - ``g_engine[0].u_engine.read_word[228]$_DFF_P_``
     - ``g_engine[0].u_engine.read_word[224]$_DFF_P_/SI``
     - +11.8
     - +11.8
     - clock-to-output 30, wire 0; skew +33
   * - ``g_engine[2].u_engine.u_slow.segment_start[6]$_DFFE_PP_``
     - ``g_engine[2].u_engine.u_slow.expected[5]$_DFFE_PP_/SI``
     - +11.8
     - +11.8
     - clock-to-output 30, wire 0; skew +31
   * - ``apb_pwdata[10]``
     - ``u_apb.request_wdata[10]$_DFFE_PP_/D``
     - +11.8
     - +11.8
     - port buffers 16 (1), logic 15 (1), port 0; skew +7
   * - ``g_engine[2].u_engine.u_slow.segment_start[15]$_DFFE_PP_``
     - ``g_engine[2].u_engine.u_slow.segment_start[16]$_DFFE_PP_/SI``
     - +12.1
     - +12.1
     - clock-to-output 30, wire 0; skew +31
   * - ``apb_pwdata[7]``
     - ``u_apb.request_wdata[7]$_DFFE_PP_/D``
     - +12.1
     - +12.1
     - port buffers 16 (1), logic 15 (1), port 0; skew +6
   * - ``scan_in[15]``
     - ``u_apb.request_wdata[10]$_DFFE_PP_/SI``
     - +12.1
     - +12.1
     - hold cells 32 (1), port 4, wire 0; skew +7
   * - ``g_engine[0].u_engine.read_word[220]$_DFF_P_``
     - ``g_engine[0].u_engine.read_word[223]$_DFF_P_/SI``
     - +12.2
     - +12.2
     - clock-to-output 30, wire 0; skew +33

Not run or not met
------------------

* The eco's detailed route redrew the wires of ``clknet_0__024803_`` and
  ``clknet_leaf_6__024804_`` beside the moved bus, so ``make eco-clocks``
  fails, although clock cells, connections and leaves are identical and the
  command's frozen check finds no clock tree change. It stands in
  ``signoff/pending``.

* The global route overflow is 11 tracks, not zero. Every edge is one track
  over, at the context tables of engines 2 and 3 and in engine 3's channel.
* The sign-off command does not hold the eco's SDC to the eco budgets (a
  ``tool:`` row, see r09). The eco's SDC is read at 50% and 55%, so the eco's
  slack above is timed there, and ``make eco-budgets`` times both layouts at
  the eco budgets on the eco stage's extraction.
* The ten worst paths come from a timing session on sign-off's parasitics,
  not from the sign-off command's own reports, which keep five paths a clock
  group.
