# Funchal-TRE

Funchal-TRE is the TCP segment reassembly engine of one 400GbE port. It takes
segment descriptors at up to one per cycle, keeps out-of-order segments in
per-context skip lists held in SRAM, and releases every descriptor exactly once,
in sequence order within its context, delivered or dropped with a reason. A
576-bit bus passes through it with one register stage. It is implemented flat
in ASAP7 at 830 MHz as the level `funchal_tre`, with 4 engines and 12 SRAMs,
in two revisions (`base` and `eco`) from one frozen RTL, a metal-only change
of the eco (`metal`), and the base revision again as a 1 GHz speed grade
(`funchal_tre_1ghz`). A derivative with three engines and 9 SRAMs,
`funchal_tre_e3`, is a level of its own with its own top, outline and layout
(`doc/derivative.rst`). Every layout carries spare cells for late changes in
metal.

![Base placement by unit, run r13: engines, distributor, release merge, through stage and registers in colour, SRAMs and pins outlined, the 92 spare modules in magenta](runs/r13-base-placement.png)

**All four are signed off: SIGNOFF PASS.** Run r13 rebuilt `base`, `eco`
and the 1 GHz grade with spare cells from the frozen RTL and made the metal
revision on the routed eco database, and recorded their figures with
`--record`. Release 1.3 (`doc/release-1.3.rst`) is commit a60d6cf, tagged
`v1.3`: a fresh clone of it built all four and ran the whole sign-off with
`--release` and every own check in one `make signoff`, which passed
(`SIGNOFF PASS` for `funchal_tre-base`, 30 checks, `funchal_tre-eco`, 31,
`funchal_tre-metal`, 31, and `funchal_tre_1ghz`, 30). Release 1.2 is tagged `v1.2`.

**The three-engine derivative is signed off: SIGNOFF PASS.** Run r15 gave its
engine queues 32 operations, by a patch over copies of the frozen units, after
a trace of the workload's stalls, and built it again on its frozen outline.
The whole sign-off with `--record` at commit 387f95a gave `SIGNOFF PASS
funchal_tre_e3`, 29 checks passed, with the workload at 1000 descriptors per
1000 cycles (see `runs/r15-derivative-rate.rst`). Its global route overflow
of 3 tracks stays open. Release 1.4 (`doc/release-1.4.rst`) is commit
b8433a8, tagged `v1.4`: a fresh clone of it built all five and ran the whole
sign-off with `--release` and every own check in one `make signoff` (226
minutes), which passed with `SIGNOFF PASS` on base, eco, metal, the grade and
the derivative.

The RTL is frozen at commit 9135ec7, and the metal revision's RTL is that RTL
with the patch in `eco/metal/`. The derivative's top is the frozen top with
the patch in `e3/`, over the metal revision's RTL, and its distributor and
engine queues are the frozen units with the second patch there. The frozen outline, derived in the
specification's "Frozen outline" section, is a 439.074 x 175.770 um core
inside a 441.234 x 177.930 um die. The derivative's frozen outline, derived
from its own first route, is a 384.264 x 153.900 um core inside a 386.424 x
156.060 um die (60,305 um2).

## Targets and results

Every figure of the four-engine layouts is from run r13, built by the flow at commit e4e49f9 and
signed off with `--record` at commit 29ccc16 on a rebuild from an empty build
folder; the base's sign-off figures are from the build of commit d0bc541,
whose recorded and own check figures the rebuild matched to the last digit. The eco and the metal revision
are timed at the eco budgets, the base and the grade at the base budgets. The
grade's port budgets are the base shares of 1.000 ns. The derivative's
figures are from run r15 D, built and signed off with `--record` at commit
387f95a, at the tighter of the two budget sets, which its locked limits
hold.

| Target | Required | Base | Eco | Metal | 1 GHz grade | Three-engine derivative |
|---|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 830 MHz (1.204 ns); the grade 1 GHz (1.000 ns) | WNS +39.9 ps, TNS 0 | +39.9 ps, TNS 0 | +39.9 ps, TNS 0 | +43.7 ps, TNS 0 | +38.7 ps, TNS 0 |
| scan shift, setup at SS | 100 MHz | WNS +329.5 ps (the clock-domain crossing bound) | +329.5 ps | +329.8 ps | +173.7 ps (the crossing bound, 1.0 ns) | +367.8 ps |
| hold, every corner, both modes | 0 ps, and 6 ps of margin for timing at the chip top | WNS +9.4 ps (FF) | +9.4 ps | +9.4 ps | +9.9 ps | +11.8 ps |
| port budgets at the eco values | met by base and eco | +30.4 ps setup, +10.0 ps hold (`make eco-budgets`, the eco stage's extraction) | +30.4 ps, +10.0 ps (the same check) | signed off at them | not required | signed off at them (its locked budgets) |
| port register arrival | within 30 ps of the mean, every corner | 14.1 / 12.4 / 11.2 ps at SS / TT / FF | 14.3 / 12.6 / 11.3 | 14.4 / 12.6 / 11.4 | 12.8 / 7.3 / 7.7 | 17.2 / 14.0 / 13.9 |
| throughput, one in eight out of order | 1000 descriptors per 1000 cycles | 1000 | 1000 | 1000 | 1000 | one in ten out of order over contexts 0 to 191: 1000 (seeds 1 to 8 all 1000); one in eight: 996 |
| insert latency | at most 26 cycles | worst constructed insert: 34 cycles to the release of the next descriptor of its context, against 26 + L = 36 (L = 10); bench `latency` | the same RTL | the same, with the metal RTL | the same RTL | bench `latency` passes on engines 0 to 2 (L = 10, 10, 9) |
| size | 12 SRAMs, synthesized cells at most 150,000 (1.5 times the 100,000 planned), buffers and ties aside | 71,827 synthesized with buffers and ties; 91,019 placed | the base's netlist; 91,019 placed | 71,945 synthesized; 91,019 placed | 73,325 synthesized; 93,263 placed | 9 SRAMs, at most 120,000: 63,505 synthesized; 85,593 placed |
| outline | about 2.5:1, 50% utilization | 439.074 x 175.770 um core (2.498:1), 49.6% | 49.6% | 49.6% | 49.8% | 384.264 x 153.900 um core (2.497:1), frozen from its first route; 54.0% with the deeper queues |
| spare cells | every cell within 30 um of a module, 1 to 3% of the cell area, tied, on no chain or clock (`make spares`) | 92 modules, 2,944 cells, 1.97%, worst reach 25.95 um | the same modules | 17 used, the rest tied and open | the same modules, 1.95% | 80 modules, 2,560 cells, 1.77%, worst reach 24.81 um; flip-flops on 51 ungated `clk` leaves |
| static IR drop | at most 3% per rail | 2.17% (15.2 mV), an estimate resting on the SRAMs' stated power | 2.17% (15.2 mV) | 2.17% (15.2 mV) | 2.60% (18.2 mV) (stated power scaled to 1 GHz) | 1.51% (10.6 mV) |
| power at TT, workload, an estimate | | 89.0 mW, 73.4 in the macros | 89.6 mW | 89.6 mW | 106.9 mW, 88.1 in the macros | 71.0 mW, 55.1 in the macros |
| SLVT share | at most 28% of cells | 3.9% (`make vt-share`) | 3.9% | 3.9% | 13.0% | 6.6% |
| routing layers | signal M1 to M7, power M8 and M9 | as required | as required | as required | as required | as required |
| global route overflow | none before detailed routing | 0 tracks | not checked (the eco routes its freed nets alone) | not checked (the changed nets alone) | 4 tracks on 4 edges of M3 (open) | 3 tracks on 3 edges of M2 and M3 (open) |
| DRC | no markers beyond stock | 0 beyond stock | 0 beyond stock | 0 beyond stock | 0 beyond stock | 0 beyond stock |
| LVS | clean | passed (metal traced to cell pins; no LVS deck for the kit) | passed | passed | passed | passed |
| eco disturbance | at most 3,000 cells added or moved | no eco | 0 added or moved, 107 resized; 684 nets rerouted, each reaching a moved pin or a resized buffer (`make eco-wires`) | no cell added, removed, moved or changed (the frozen check); 56 nets rewired, exactly those with other connections (`make metal-wires`) | no eco | no eco |
| clock cells and nets | identical to the base's | | identical cells, connections, leaves and wires (`make eco-clocks`) | the eco's, held by the frozen check | | |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches | the same bench | the same bench with the revision's runs | the same bench | 99.2% lines, 98.6% branches, mutants 28 of 30 and 18 of 20 |

The synthesized netlist is about 1.4 times the first estimate of 50,000 cells.
The engines take 65% of its cells and the queue storage 26%, and 8,940 of its
22,404 flip-flops drive an inverter (ASAP7 flip-flops drive only an inverted
output). The sign-off command holds the synthesized cells to 1.5 times the
100,000 that the locked limits plan, and the base uses 48% of that. Placed
cells, which add the clock tree, timing repair and the 2,944 spare cells, have
no limit. The specification's "Size" section gives the breakdown by unit
(`make synth-breakdown`) and the reasons for keeping 4 engines.

## Closed and open

Closed:
- specification (`doc/spec.rst`, `doc/interface.rst`), design review table,
  integration notes, eco description (`doc/eco.rst`), spare cells and metal
  revision (`doc/metal.rst`) and hand-off notes per revision
  (`doc/handoff.rst`); RTL freeze at 9135ec7 and the frozen outline
- RTL at full size, passing every bench run in two simulators, and the metal
  revision's patch with its five revision runs, which fail on the eco RTL and
  on the eco's final netlist
- protocol models (`make model`, outside CI): no error in either model
- testbench: twelve runs, coverage 99.2% of lines and 98.6% of branches,
  mutants 93.3% of all and 95.0% of control caught
- all four layouts to GDS on the frozen outline and signed off whole with
  `--release` from a fresh clone of a60d6cf, with the figures of run r13
  recorded in `runs/signoff.csv`
- spare cells in every layout within the distance, area and tie targets
  (`make spares`)
- the base's global route overflow: none before detailed routing from run r13
- port register arrival within 30 ps at every corner
- the eco routes only the nets it frees (`make eco-wires`), and base and eco
  have the same clock cells, nets and wires (`make eco-clocks`)
- the metal revision differs from the eco in metal alone: no cell added,
  removed, moved or changed, and exactly the nets whose connections changed
  have other wires (`make metal-wires`); exactly the five listed signals
  differ between the frozen and patched RTL (`make metal-diff`)
- scan chains checked by a gate-level shift simulation, and no unknown
  control output after reset at gate level, on every final netlist
- equivalence of the placed, final, eco and metal netlists with their RTL
- both 830 MHz layouts meet the eco port budgets (`make eco-budgets`), the
  eco's pins lie in the eastern third in the base order and layers (`make
  eco-pins`)
- hand-off views of all four, with their checks (`make views-check`)
- the three-engine derivative: its top from the frozen top by a committed
  patch, its bench runs (reason-7 drops mixed into traffic, refused commands
  for contexts 192 to 255, `STATUS[11:8]` reading 3, the insert latency
  bound), coverage and mutants; its outline frozen from its first route; its
  floorplan with the band 43.25 um west of the centre and the west pins
  below it (`make LEVEL=funchal_tre_e3 ci-floorplan-check`); spare
  flip-flops on ungated clock leaves (`make spares`); timing, port register
  arrival, IR drop, DRC and LVS signed off, the gate-level scan shift and
  reset checks, the SLVT share and equivalence of its placed and final
  netlists (run r14)
- the derivative's sustained workload: a trace of the bench's workload run
  (`make e3-rate-trace`) found one engine's input queue full at every stall;
  with engine queues of 32 the run gives 1000 descriptors per 1000 cycles on
  seeds 1 to 8, and the whole sign-off with `--record` gives `SIGNOFF PASS
  funchal_tre_e3` (run r15 D); its views are committed under `views/e3` and
  pass `make views-check LEVEL=funchal_tre_e3`

Open (each stands in `signoff/pending`):
- eco port budgets (a `tool:` row): the sign-off command holds each
  revision's constraints only to the locked base budgets, and version 1.6d
  still passes an eco SDC that keeps the base values (tried again at
  commit b23771f with a longer time-out: sdc 23 of 23 passed). The eco's and the metal
  revision's SDC are read at 50% and 55%, so their slack is timed there, and
  `make eco-budgets` times both 830 MHz layouts at the eco budgets.
- the derivative's global route overflow (`e3_route_overflow`): 3 tracks on
  three gcell edges of M2 and M3 where the queues' wires pass east along the
  south strip, after the deeper queues (5 tracks) and a keep-out east of the
  band's end, a floorplan change that removed the two edges above engine 2's
  east bank (run r15); r14 had left 1 track after four placement changes.
  The detailed router ends with no violation.
- global route overflow of the 1 GHz grade (`grade_route_overflow`): 4 tracks
  on 4 gcell edges of M3, one track each, after three changes in r12 (more
  congestion rounds, a route without timing weights, no M6 reserve). The
  detailed router ends with no violation.

Weaknesses found and not covered by a test:
- The bench cannot choose node numbers, so a free-list pop that does not wait
  for its successor refill, which the pipeline model showed as a fault of the
  plan, is not reached at the ports. The RTL has the wait.
- A missing empty-list test ahead of the tail-end compare shows no difference
  at the ports, so no bench case can catch it.
- Reason 7 (no such engine) is reached only by the derivative's runs, since
  the four-engine block serves every context; the weakness listed until
  release 1.3, that the bench could not select a three-engine build, is
  closed by the define `TRE_E3` of the derivative's design file.
- The four-engine block's sustained rate has no margin: its workload run
  gives 1000 descriptors per 1000 cycles on seeds 1, 2, 5, 6 and 8 and 999 on
  seeds 3, 4 and 7 (run r15); its design file's seed gives 1000. Its RTL stays
  frozen. The derivative's engine queues of 32 give 1000 on all eight seeds
  in the block too, but would add about 2,900 um2 of cells and a new outline
  (the specification's "Size" section).
- The testbench's driver assigns one signal at the falling edge with a
  blocking assignment that the two simulators order differently, so the same
  seed draws different traffic in each (the derivative with queues of 16:
  999 in the four-state simulator, 998 in Verilator, which sign-off uses).
  The bench is locked, so the rate figures given are Verilator's.
- The timing models' clock-to-output arcs and clock tree paths are nominal,
  so the top must apply the block's 5% derate (see the hand-off notes).
- The mutant with `scan_en` stuck at 0 in the clock gates' test enable
  survives. It is equivalent in every state that the interface specification
  defines (see the testbench notes), so no test can catch it.
- Two mutants of the draw survive for reasons given in the testbench notes:
  the bank that takes a new node, which shows at the ports only in an insert
  time that stays under the bound either way, and the carry of `DROP_COUNT`
  2, whose upper half no run can reach because reason 2 is never produced.
- The metal revision's farthest gate lies 39.3 um from its logic, past the
  30 um reach, because the modules on the west edge hold one OR2 each. Its
  path keeps +391.2 ps of setup.
- Three rows of the design review of the spare cells and the metal revision
  (M2, M3 and M6 in `doc/design_review.rst`) have no change of the design: a
  spare flip-flop needs a clock leaf joined in metal, only `eco` carries the
  metal change, and every spare input is tied low. No test covers M3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and occupancy estimate |
| `murphi/` | protocol models (`make model`, outside CI) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, macro and pin placement, power grid, spare cells, scan and clock scripts |
| `eco/` | the eco stage, and the metal revision's RTL patch and stage in `eco/metal/` |
| `e3/` | the three-engine derivative's top patch, design file and make rules |
| `scripts/` | own checks: floorplan targets, gate-level scan shift and reset, SLVT share, global route overflow, spare cells, both layouts at the eco budgets, the eco's pins, clock trees and rerouted nets, the metal revision's wires and RTL difference, hand-off views; synthesized cells by unit, worst paths, congestion map, placement pictures, GDS with fixed dates |
| `views/` | the committed abstract, timing models and SDCs of each revision and of the 1 GHz grade, written by `make views` |
| `tools/` | how each tool is called, with versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, hand-off notes per revision, release notes |
| `runs/` | run table and run records |

## Use

`make test` runs what CI runs: the sign-off command on the RTL and testbench
(coverage and mutants included), the flow through global placement, the
equivalence check, the early constraint check, the floorplan check, the spare
cells of the placed base, the gate-level scan shift and reset checks and the
SLVT share check; for the metal revision its lock, design and bench checks
and `make metal-diff`; and for the 1 GHz grade its lock, design and bench
checks and its flow through placement with equivalence, the early check, the
floorplan check and the SLVT share; for the three-engine derivative its lock,
design and bench checks and the early constraint check on its synthesized
netlist. CI (`.ci/run`, with an empty HOME) passed in 29.5 minutes on
b8433a8 in a fresh clone, beside the layout builds of a release run, past the
25 minutes that CI is kept to; it took 26 minutes on 72c3ac9 before the
derivative's early check was added, which takes under two minutes alone.
CI leaves out the routed
layouts, the eco and the metal stage, and everything that needs them: the
whole sign-off, the own checks of final layouts and views, and the metal
cases at gate level. It also leaves out the derivative's flow through
placement and its equivalence check, which would add about seven minutes,
past the 25 minutes that CI is kept to.

`make signoff` builds all four and the derivative to GDS from a clean
checkout and runs the whole sign-off on each, one run at a time, then every
own check: the
gate-level and SLVT checks on each final netlist, the spare cells of each
final layout, the global route overflow, both layouts at the eco budgets, the
eco's pins, clock trees and rerouted nets, the metal revision's wires, RTL
difference and cases, and the views. `make signoff SIGNOFF_FLAGS=--release`
is the release run. `SPEED_GRADE=1ghz` selects the grade for the flow, views
and check targets (`make final SPEED_GRADE=1ghz` builds it in
`build/flow_1ghz`), and `LEVEL=funchal_tre_e3` selects the derivative
(`make final LEVEL=funchal_tre_e3` builds it in `build/flow_e3`, and `make
LEVEL=funchal_tre_e3 e3-checks` runs its own checks). `make metal` builds the metal revision in
`build/flow/metal`. `make model` runs the protocol models. `make views`
writes each revision's hand-off views into `build/views`, `make views-check`
checks them (abstract against the DEF, the models' arcs, the models against
flat timing), `make views-commit` copies the abstract, models and SDCs into
`views/`, and `make views-manifest` lists every view's size and sha256. The
tools and the step each runs are named in `tools/README.rst`. The sign-off
command `signoff` is a tool that the project needs, installed on the build
machine.
