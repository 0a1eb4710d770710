# Funchal-TRE

Funchal-TRE is the TCP segment reassembly engine of one 400GbE port. It takes
segment descriptors at up to one per cycle, keeps out-of-order segments in
per-context skip lists held in SRAM, and releases every descriptor exactly once,
in sequence order within its context, delivered or dropped with a reason. A
576-bit bus passes through it with one register stage. It is implemented flat
in ASAP7 at 830 MHz as the level `funchal_tre`, with 4 engines and 12 SRAMs,
in two revisions (`base` and `eco`) from one frozen RTL, and the base
revision again as a 1 GHz speed grade (`funchal_tre_1ghz`).

![Routed base layout, run r10 (the same layout as r11)](runs/r10-closure.png)

**Both revisions and the 1 GHz grade are signed off: SIGNOFF PASS.** Run
r12 built the 1 GHz grade (`make SPEED_GRADE=1ghz`, flow of commit 215ca2c)
on the frozen RTL, outline and pins, and signed it off with `--record`
(`SIGNOFF PASS funchal_tre_1ghz`, 29 checks, commit 40b4457). The 830 MHz revisions are those of release
1.1: rebuilt with the grade's changes in place, their final DEFs and GDS equal
release 1.1's by checksum. Release 1.2 (`doc/release-1.2.rst`) is commit ec9a83a, tagged `v1.2`: a
fresh clone of it built all three and ran the whole sign-off with
`--release` and every own check in one `make signoff`, which passed
(`SIGNOFF PASS` for `funchal_tre-base`, 30 checks, `funchal_tre-eco`, 31, and
`funchal_tre_1ghz`, 30). Release 1.1 is tagged `v1.1`.

The RTL is frozen at commit 9135ec7. The frozen outline, derived in the
specification's "Frozen outline" section, is a 439.074 x 175.770 um core
inside a 441.234 x 177.930 um die.

## Targets and results

Base and eco: figures of run r11 (flow 6505a25; eco recorded at 768e66b,
release run at d46ccf8), both revisions unless marked. 1 GHz grade: run r12
(flow 215ca2c, recorded at 40b4457). The grade's port budgets are the
base shares of 1.000 ns.

| Target | Required | Base and eco at 830 MHz | 1 GHz grade |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 830 MHz (1.204 ns); the grade 1 GHz (1.000 ns) | WNS +26.2 ps base, +26.2 ps eco at the eco budgets, TNS 0 | WNS +38.6 ps, TNS 0 |
| scan shift, setup at SS | 100 MHz | WNS +299.9 ps (the clock-domain crossing bound; the worst scan hop has +9,377 ps) | WNS +259.9 ps (the crossing bound, 1.0 ns) |
| hold, every corner, both modes | 0 ps, and 6 ps of margin for timing at the chip top | WNS +10.4 ps (FF, an APB input); worst register-to-register hold +11.3 ps | WNS +8.4 ps (FF, a through-bus input) |
| port budgets at the eco values | met by both layouts | base +11.6 ps setup, +10.6 ps hold; eco +11.7 ps, +10.6 ps (the eco stage's extraction, `make eco-budgets`) | not required (the grade is signed off at the base budgets, and its flow repairs against the eco ones) |
| port register arrival | within 30 ps of the mean, every corner | 21.7 ps SS, 21.3 TT, 20.0 FF (eco 21.4, 21.1, 19.8) | 23.7 ps SS, 22.5 TT, 19.9 FF |
| throughput, one in eight out of order | 1000 descriptors per 1000 cycles | 1000 | 1000 (the same RTL and bench) |
| insert latency | at most 26 cycles | worst constructed insert: 34 cycles to the release of the next descriptor of its context, against 26 + L = 36 (L = 10); bench `latency`, 4d635ad | the same RTL |
| size | 12 SRAMs, synthesized cells at most 150,000 (1.5 times the 100,000 planned), buffers and ties aside | 12 SRAMs, 71,717 synthesized cells (71,827 with buffers and ties); 88,760 placed | 12 SRAMs, 73,112 synthesized cells (73,325 with buffers and ties); 92,382 placed |
| outline | about 2.5:1, 50% utilization | 439.074 x 175.770 um core (2.498:1), 49.3% | the same outline |
| static IR drop | at most 3% per rail | 2.17% (15.2 mV), an estimate resting on the SRAMs' stated power | 2.60% (18.2 mV), with the stated power scaled to 1 GHz (an estimate) |
| power at TT, workload | | 89.2 mW base, 89.7 mW eco, 73.4 of it in the macros (an estimate) | 107.3 mW, 88.1 of it in the macros, 1.68 leakage (an estimate) |
| SLVT share | at most 28% of cells | 4.9% (4,347 of 88,760 cells, `make vt-share`) | 13.5% (12,478 of 92,382 cells) |
| routing layers | signal M1 to M7, power M8 and M9 | as required | as required |
| global route overflow | none before detailed routing | 11 tracks on 11 edges (open) | 3 tracks on 3 edges (open) |
| DRC | no markers beyond stock | 0 | 0 |
| LVS | clean | passed (metal traced to cell pins; no LVS deck for the kit) | passed (the same trace) |
| eco disturbance | at most 3,000 cells added or moved | 0 cells; 577 nets rerouted, all of them freed by the eco and each reaching a moved pin (`make eco-wires`) | no eco |
| clock cells and nets of both revisions | identical | identical cells, connections, leaves and wires (`make eco-clocks`) | no eco |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches | the same bench |

The synthesized netlist is about 1.4 times the first estimate of 50,000 cells.
The engines take 65% of its cells and the queue storage 26%, and 8,940 of its
22,404 flip-flops drive an inverter (ASAP7 flip-flops drive only an inverted
output). The sign-off command holds the synthesized cells to 1.5 times the
100,000 that the locked limits plan, and r10 uses 48% of that. Placed cells,
which add the clock tree and the cells of timing repair, have no limit; r10
and r11 have 88,760, 11,141 fewer than r06, because ordering the scan chains by clock
leaf cut the hold cells on scan hops from 13,390 to 2,508. The specification's
"Size" section gives the breakdown by unit (`make synth-breakdown`) and the
reasons for keeping 4 engines.

## Closed and open

Closed:
- specification (`doc/spec.rst`, `doc/interface.rst`), design review table,
  integration notes, eco description (`doc/eco.rst`) and hand-off notes per
  revision (`doc/handoff.rst`); RTL freeze at 9135ec7 and the frozen outline
- RTL at full size, passing every bench run in two simulators
- protocol models (`make model`, outside CI): no error in either model
- testbench: twelve runs, coverage 99.2% of lines and 98.6% of branches,
  mutants 93.3% of all and 95.0% of control caught
- both revisions to GDS on the frozen outline and signed off whole (r10, and
  again in r11 from a fresh clone with `--release`), with the figures
  recorded in `runs/signoff.csv`
- port register arrival within 30 ps at every corner (r10, r11)
- the eco routes only the nets it frees: its final DEF differs from the
  base's only in the 577 freed nets and the moved pins (`make eco-wires`), and
  both revisions have the same clock cells, nets and wires (`make
  eco-clocks`), from r11 on
- scan chains checked by a gate-level shift simulation, and no unknown
  control output after reset at gate level, on both final netlists
- equivalence of the placed and eco netlists with the RTL
- both layouts meet the eco port budgets (`make eco-budgets`), the eco's pins
  lie in the eastern third in the base order and layers (`make eco-pins`)
- hand-off views of both revisions, with their checks (`make views-check`)
- the 1 GHz grade: specification section (`doc/speed_grade.rst`), layout on
  the frozen outline, signed off whole with `--record` (r12), its views with
  their checks, equivalence of its placed and final netlists with the RTL,
  gate-level scan shift and reset checks and the SLVT share on its final
  netlist; the 830 MHz revisions unchanged by checksum

Open (each stands in `signoff/pending`):
- eco port budgets (a `tool:` row): the sign-off command holds each
  revision's constraints only to the locked base budgets, and version 1.6d
  still passes an eco SDC that keeps the base values. The eco's SDC is read
  at 50% and 55%, so its slack is timed there, and `make eco-budgets` times
  both layouts at the eco budgets.
- global route overflow of the base (`base_route_overflow`, `make
  route-overflow`): 11 tracks on 11 edges, one track each, over the context
  tables of engines 2 and 3 and in engine 3's channel, against zero before
  detailed routing. Three changes brought it from 371 and 213 tracks to 8 and
  then 11 (r09, r10). The detailed router's first pass cleared them.
- global route overflow of the 1 GHz grade (`grade_route_overflow`): 3 tracks
  on 3 vertical edges at macro corners. More congestion rounds changed
  nothing, a route without timing weights reached zero but lost 30 ps of
  setup, and no M6 reserve took it from 20 to 3 (r12).

Weaknesses found and not covered by a test:
- The bench cannot choose node numbers, so a free-list pop that does not wait
  for its successor refill, which the pipeline model showed as a fault of the
  plan, is not reached at the ports. The RTL has the wait.
- A missing empty-list test ahead of the tail-end compare shows no difference
  at the ports, so no bench case can catch it.
- Reason 7 (no such engine) needs a 3-engine build, which the bench cannot
  select.
- The timing models' clock-to-output arcs and clock tree paths are nominal,
  so the top must apply the block's 5% derate (see the hand-off notes).
- The 830 MHz flow connects each scan output to its last flop's output net,
  which also drives logic, and relies on timing repair to put a buffer
  between port and logic, which it did in r10 and r11. The 1 GHz grade
  inserts that buffer itself; the 830 MHz flow keeps its settings so that its
  layout stays that of release 1.1.
- The mutant with `scan_en` stuck at 0 in the clock gates' test enable
  survives. It is equivalent in every state that the interface specification
  defines (see the testbench notes), so no test can catch it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and occupancy estimate |
| `murphi/` | protocol models (`make model`, outside CI) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, macro and pin placement, power grid, scan and clock scripts |
| `scripts/` | own checks: floorplan targets, gate-level scan shift and reset, SLVT share, global route overflow, both layouts at the eco budgets, the eco's pins, clock trees and rerouted nets, hand-off views; synthesized cells by unit, worst paths, congestion map, GDS with fixed dates |
| `views/` | the committed abstract, timing models and SDCs of each revision and of the 1 GHz grade, written by `make views` |
| `tools/` | how each tool is called, with versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, hand-off notes per revision |
| `runs/` | run table and run records |

## Use

`make test` runs what CI runs: the sign-off command on the RTL and testbench
(coverage and mutants included), the flow through global placement, the
equivalence check, the early constraint check, the floorplan check, the
gate-level scan shift and reset checks and the SLVT share check, and for the
1 GHz grade its lock, design and bench checks and its flow through placement
with equivalence, the early check, the floorplan check and the SLVT share.
CI took 22 minutes on ec9a83a, beside a release run. `make signoff` builds both revisions and the grade to GDS from a clean
checkout and runs the whole sign-off on each, one run at a time, then the
gate-level and SLVT checks on each final netlist, the global route overflow
check, the checks of both layouts at the eco budgets, of the eco's pins, clock
trees and rerouted nets and of the views, outside CI. `make signoff
SIGNOFF_FLAGS=--release` is the release run. `SPEED_GRADE=1ghz` selects the
grade for the flow, views and check targets (`make final SPEED_GRADE=1ghz`
builds it in `build/flow_1ghz`). `make model` runs the protocol models. `make
views` writes each revision's hand-off views into `build/views`, `make
views-check` checks them (abstract against the DEF, the models' arcs, the
models against flat timing), `make views-commit` copies the abstract, models
and SDCs into `views/`, and `make views-manifest` lists every view's size and
sha256. The tools and the step each runs are named in `tools/README.rst`. The
sign-off command `signoff` is a tool that the project needs, installed on the
build machine.
