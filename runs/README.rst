Runs
====

One row per run of the layout flow. Slack figures are at SS with 5% OCV and
the mode's uncertainty. Hold is the worst hold slack at FF. Area is the
standard-cell area in um2 (macros add 23,280 um2, 17,460 um2 in the three-engine derivative). A dash marks a figure that
the stage does not produce.

``signoff.csv`` holds the figures of the last whole sign-off of each
revision; ``signoff run --record`` writes it, and the command's ``record``
check holds later runs to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / shift (ps)
     - TNS func (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - :doc:`r01-trial`
     - bd85e91
     - global and detailed placement
     - -75 / +276
     - -1,057
     - \-
     - \-
     - \-
     - 79,992
     - 12,350
   * - :doc:`r02-cts`
     - 838074e
     - clock tree (five runs, the last shown)
     - +25.8 (estimated) / \-
     - 0 (estimated)
     - +4.4 (estimated)
     - \-
     - \-
     - \-
     - \-
   * - :doc:`r03-route` run 1
     - f9a7236
     - detailed routing, final report stopped
     - \-
     - \-
     - \-
     - 5,111
     - 353
     - \-
     - \-
   * - :doc:`r03-route` run 2
     - 7587cbd
     - GDS, sign-off slack and electrical
     - +27.5 / +4,096
     - 0
     - +3.2
     - 1,847
     - 0
     - 99,010
     - 15,847
   * - :doc:`r04-signoff`
     - abaf835
     - GDS, whole sign-off (FAIL: structure, slack, drc, record)
     - +51.3 / +377.8
     - 0
     - -0.9
     - 1,710
     - 7,515 deck markers
     - 94,172
     - 14,884
   * - :doc:`r05-signoff`
     - 47f89b8
     - GDS, eco, whole sign-off of both revisions
     - +53.6 / +316.3
     - 0
     - +6.3
     - \-
     - 14,752 (M5.W.3)
     - 97,773
     - 15,071
   * - :doc:`r06-signoff`
     - 05e54a4
     - GDS on the frozen outline, eco, whole sign-off of both revisions
     - +40.8 / +323.3
     - 0
     - +4.2
     - \-
     - 0
     - 99,901
     - 15,236
   * - :doc:`r07-stitch` (not adopted)
     - a2304b8
     - GDS, base only, sign-off clocks and slack
     - +53.6 / \-
     - 0
     - +7.8
     - \-
     - \-
     - \-
     - \-
   * - :doc:`r08-port-clock` (not adopted)
     - 24909e3
     - GDS, base only, sign-off clocks and slack
     - +28.8 / \-
     - 0
     - +4.2
     - \-
     - \-
     - \-
     - \-
   * - :doc:`r09-closure-first`
     - 9fcfb98
     - GDS, eco, views; whole sign-off of the eco (FAIL: electrical); the base run stopped by the memory limit
     - +42.7 / +305.5
     - 0
     - +10.7
     - 8
     - 0
     - 89,799
     - 14,574
   * - :doc:`r10-closure`
     - 6505a25
     - GDS, eco, views; whole sign-off of both revisions, SIGNOFF PASS
     - +26.2 / +299.9 (eco +25.2)
     - 0
     - +10.4
     - 11
     - 0
     - 88,760
     - 14,529
   * - :doc:`r11-eco-wires`
     - 768e66b, d46ccf8
     - GDS, eco, views from a fresh clone; whole sign-off of the eco with ``--record``, SIGNOFF PASS; release run of both with ``--release``
     - +26.2 / +299.9 (eco +26.2)
     - 0
     - +10.4
     - 11
     - 0
     - 88,760
     - 14,529
   * - :doc:`r11-eco-wires` (base at 93dfe5c, r09's flow)
     - 93dfe5c
     - GDS, base only, sign-off slack alone
     - +59.7 / +305.5
     - 0
     - +10.7
     - 8
     - \-
     - \-
     - \-
   * - :doc:`r12-speed-grade` run 1 (1 GHz grade)
     - 3feda2a
     - GDS, sign-off slack and electrical (FAIL: a scan output without its buffer)
     - +29.7 / \-
     - 0
     - +6.3
     - 5
     - 0
     - \-
     - \-
   * - :doc:`r12-speed-grade` run 2 (1 GHz grade)
     - 7c84112
     - GDS, whole sign-off (FAIL: power, ir, sdc, views, record)
     - +39.8 / +464.6
     - 0
     - +4.3
     - 20
     - 0
     - \-
     - 14,764
   * - :doc:`r12-speed-grade` run 3 (1 GHz grade)
     - 7c84112 with an unweighted global route
     - GDS, sign-off slack and electrical (FAIL: a port without its buffer)
     - +9.9 / \-
     - 0
     - +5.8
     - 0
     - 0
     - \-
     - \-
   * - :doc:`r12-speed-grade` run 4 (1 GHz grade)
     - 215ca2c
     - GDS, views, whole sign-off, then with ``--record``
     - +38.6 / +259.9
     - 0
     - +8.4
     - 3
     - 0
     - 92,382
     - 14,756
   * - :doc:`r12-speed-grade` release run (all three)
     - ec9a83a
     - fresh clone, all three to GDS with views, whole sign-off of each with ``--release``, every own check; SIGNOFF PASS on all three
     - +26.2 / +299.9 (base), +38.6 / +259.9 (grade)
     - 0
     - +10.4 (base), +8.4 (grade)
     - 11 (base), 3 (grade)
     - 0
     - 88,760 (base), 92,382 (grade)
     - 14,529 (base), 14,756 (grade)
   * - :doc:`r13-spares-metal` run A (base)
     - f5d30e1 with a 10% M6 reserve and without the port buffer change
     - GDS, sign-off slack and electrical (FAIL: ``rel_out_ready`` without its buffer)
     - +43.7 / \-
     - 0
     - +11.3
     - 9
     - 0
     - \-
     - \-
   * - :doc:`r13-spares-metal` run B (base)
     - as run A, no M6 reserve
     - GDS, sign-off slack and electrical (the same failure)
     - +43.6 / \-
     - 0
     - +11.4
     - 1
     - 0
     - \-
     - \-
   * - :doc:`r13-spares-metal` first grade run
     - as run B, 1 GHz grade
     - GDS, sign-off slack and electrical (the same failure)
     - +34.1 / \-
     - 0
     - +10.3
     - 1
     - 0
     - \-
     - \-
   * - :doc:`r13-spares-metal` runs C and D (all four)
     - f5d30e1, f604d85
     - GDS, whole sign-off (FAIL: gate-level simulation on tie names, then parasitics on bracketed buffer names)
     - \-
     - \-
     - \-
     - 0 (base), 4 (grade)
     - \-
     - \-
     - \-
   * - :doc:`r13-spares-metal` run E (all four)
     - flow e4e49f9, recorded at 29ccc16 (base at d0bc541)
     - GDS, views, every own check, whole sign-off of each with ``--record``; SIGNOFF PASS on base, eco and grade; metal 28 checks passed, power and IR stopped on the workload's name and passed alone after the fix (f30e971)
     - +39.9 / +329.5 (base), +39.9 / +329.5 (eco), +39.9 / +329.8 (metal), +43.7 / +173.7 (grade)
     - 0
     - +9.4 (base), +9.4 (eco), +9.4 (metal), +9.9 (grade)
     - 0 (base), 4 (grade)
     - 0
     - 91,019 (base), 93,263 (grade)
     - 14,755 (base), 14,757 (eco and metal), 14,927 (grade)
   * - :doc:`r13-spares-metal` release run (all four)
     - a60d6cf
     - fresh clone, all four to GDS with views, whole sign-off of each with ``--release``, every own check; SIGNOFF PASS on all four
     - as run E
     - 0
     - as run E
     - 0 (base), 4 (grade)
     - 0
     - as run E
     - as run E
   * - :doc:`r14-derivative` run A (derivative)
     - 3fb0e0e
     - GDS on the outline sized from the netlist; sign-off without the function, power and project checks (19 passed)
     - +54.6 / +341.5 (sign-off)
     - 0
     - +7.5
     - 8
     - 0
     - 74,238
     - 11,923
   * - :doc:`r14-derivative` runs B to D (derivative)
     - cac5f26 and settings
     - route on the frozen outline
     - +38.0, +21.9 (flow)
     - 0
     - +11.3, +10.3
     - 1, 2, 18
     - 0
     - \-
     - \-
   * - :doc:`r14-derivative` run E (derivative)
     - 02c4654
     - GDS, whole sign-off (FAIL on the record check before its recording run; goal of the workload open), every own check; its recording run gave SIGNOFF OPEN
     - +60.0 / +341.4
     - 0
     - +10.1
     - 2
     - 0
     - 75,216
     - 11,996
   * - :doc:`r14-derivative` run F (derivative)
     - 02c4654 and settings
     - route without the eco band
     - +49.4 (flow)
     - 0
     - +13.2
     - 2
     - 0
     - \-
     - \-
   * - :doc:`r14-derivative` run G (derivative)
     - 4eae86b
     - GDS, whole sign-off with ``--record`` (SIGNOFF OPEN: the goal of the workload), every own check
     - +48.8 / +328.0
     - 0
     - +10.6
     - 1
     - 0
     - 74,800
     - 11,989
   * - :doc:`r15-derivative-rate` runs A and B (derivative, queues of 32)
     - 1ce3879 and settings
     - route on the frozen outline
     - +39.1, +12.7 (flow)
     - 0
     - +8.3, +10.4
     - 5, 5
     - 0
     - \-
     - \-
   * - :doc:`r15-derivative-rate` run C (derivative)
     - 7b2d103
     - GDS, whole sign-off (FAIL: clock slew at TT on the moved port registers, and the goal and record checks before the recording run)
     - +53.0 / +342.8
     - 0
     - +7.8
     - 5
     - 0
     - 82,501
     - 14,123
   * - :doc:`r15-derivative-rate` run D (derivative)
     - 387f95a
     - GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 29 checks), every own check
     - +38.7 / +367.8
     - 0
     - +11.8
     - 3
     - 0
     - 85,593
     - 14,302
   * - :doc:`r16-repairs` run A (base, repaired RTL, r13 settings)
     - 37b928c
     - GDS; sign-off's slack only
     - +24.4 / \-
     - 0
     - +12.1
     - 17
     - 0
     - \-
     - \-
   * - :doc:`r16-repairs` run B (base, 2^31 end matched after the select)
     - 37b928c and the slow unit changed
     - global route
     - \-
     - \-
     - \-
     - 6
     - \-
     - \-
     - \-
   * - :doc:`r16-repairs` base
     - b7ad344
     - GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 29 checks), own checks
     - +47.4 / +401.5
     - 0
     - +10.4
     - 1
     - 0
     - 93,866
     - 15,041
   * - :doc:`r16-repairs` 1 GHz grade, r13 settings
     - 37b928c
     - GDS
     - \-
     - \-
     - \-
     - 27
     - \-
     - \-
     - \-
   * - :doc:`r16-repairs` 1 GHz grade
     - b7ad344
     - GDS, whole sign-off with ``--record``, stopped after its slack check (FAIL: setup -16.0 ps on 33 through-bus inputs)
     - -16.0 / \-
     - -181.5
     - \-
     - 9
     - \-
     - \-
     - \-
   * - :doc:`r16-repairs` derivative, r15 D settings
     - 37b928c
     - GDS; sign-off's slack only
     - +31.3 / \-
     - 0
     - +11.3
     - 8
     - 0
     - \-
     - \-
   * - :doc:`r17-grade-ports` 1 GHz grade, first layout
     - 1ffc75a
     - GDS, sign-off's slack check; whole sign-off stopped after electrical failed (``rel_out_ready``)
     - +26.9 / +190.2
     - 0
     - +10.0
     - 9
     - \-
     - 100,206
     - \-
   * - :doc:`r17-grade-ports` 1 GHz grade, second layout
     - 84ed4a0
     - GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 29 checks, after a run whose SS constraint audit timed out)
     - +16.5 / +186.1
     - 0
     - +10.1
     - 8
     - 0
     - 100,209
     - 15,459
   * - :doc:`r17-grade-ports` metal revision, run r16 layout
     - b7ad344
     - whole sign-off with ``--record`` (SIGNOFF PASS, 30 checks)
     - +38.7 / +401.2
     - 0
     - +10.4
     - \-
     - 0
     - 93,866
     - 15,042
   * - :doc:`r18-random-rate` base, run r16 layout
     - cbc40af
     - whole sign-off with ``--record``, the early segments at random (SIGNOFF OPEN, 28 passed, the workload goal open at 998)
     - +47.4 / +401.5
     - 0
     - +10.4
     - \-
     - 0
     - 93,866
     - 15,041
   * - :doc:`r18-random-rate` eco, run r16 layout
     - cbc40af
     - whole sign-off with ``--record``, the early segments at random (SIGNOFF OPEN, 29 passed, the workload goal open at 998)
     - +38.5 / +401.5
     - 0
     - +10.4
     - \-
     - 0
     - 93,866
     - 15,042
   * - :doc:`r18-random-rate` derivative, run r16 layout
     - f697069
     - whole sign-off with ``--record``, the early segments at random (SIGNOFF OPEN, 28 passed, the workload goal open at 998)
     - +43.7 / +354.3
     - 0
     - +10.7
     - \-
     - 0
     - 86,919
     - 14,476
   * - :doc:`r18-random-rate` metal revision, run r16 layout
     - cbc40af
     - whole sign-off with ``--record``, the early segments at random (SIGNOFF OPEN, 29 passed, the workload goal open at 998)
     - +38.7 / +401.2
     - 0
     - +10.4
     - \-
     - 0
     - 93,866
     - 15,042
   * - :doc:`r18-random-rate` 1 GHz grade, run r17 layout
     - a3cefbf
     - whole sign-off with ``--record``, the early segments at random (SIGNOFF OPEN, 28 passed, the workload goal open at 998)
     - +16.5 / +186.1
     - 0
     - +10.1
     - \-
     - 0
     - 100,209
     - 15,459
