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

![Base placement by unit, run r16: engines, distributor, release merge, through stage and registers in colour, SRAMs and pins outlined, the 92 spare modules in magenta](runs/r16-base-placement.png)

**Status: no level is signed off. With the early segments of the workload at random, as real traffic has them, every level takes 998 descriptors per 1000 cycles against the goal of 1000 (open in `signoff/pending`), and every other target is met but the global route overflow before detailed routing of the base, the 1 GHz grade and the derivative (open).** The RTL was frozen again at commit
37b928c to repair the APB handshake under a reset of either domain alone and
the sequence compares at a distance of 2^31, and run r16 rebuilt every
layout from it (`runs/r16-repairs.rst`). Each level was then signed off whole
with `--record` in runs r16 and r17, on a workload that put exactly every
eighth (tenth) descriptor early. Run r18 (`runs/r18-random-rate.rst`) draws
the early segments at random and signed off every level whole again with
`--record` on the same layouts:

| Level | Verdict | Figures |
|---|---|---|
| `funchal_tre-base` | SIGNOFF OPEN (run r18), 28 checks passed, the workload goal open | setup +47.4 ps, hold +10.4 ps, port registers within 26.9 ps; 998 descriptors per 1000 cycles |
| `funchal_tre-eco` | SIGNOFF OPEN (run r18), 29 checks passed, the workload goal open | setup +38.5 ps, hold +10.4 ps, 0 cells disturbed; 998 |
| `funchal_tre-metal` | SIGNOFF OPEN (run r18), 29 checks passed, the workload goal open | setup +38.7 ps, hold +10.4 ps, port registers within 27.6 ps; the frozen check finds no change to the eco's cells, clock tree, pins or base layers; 998 |
| `funchal_tre_1ghz` | SIGNOFF OPEN (run r18, layout of run r17, flow at commit 84ed4a0), 28 checks passed, the workload goal open | setup +16.5 ps, hold +10.1 ps, port registers within 47.5 ps (sign-off's bound 50 ps); 998 |
| `funchal_tre_e3` | SIGNOFF OPEN (run r18), 28 checks passed, the workload goal open | setup +43.7 ps, hold +10.7 ps, port registers within 21.3 ps; 998 |

Release 1.4 (`doc/release-1.4.rst`, tag `v1.4` on b8433a8) holds the
layouts of the RTL first frozen at 9135ec7, all five signed off on the
workload of that time, whose early segments were evenly spaced. Its RTL
carries the three faults that run r16 repairs.

The metal revision's RTL is the frozen RTL with the patch in `eco/metal/`.
The derivative's top is the frozen top with the patch in `e3/`, over the metal
revision's RTL, and its distributor and engine queues are the frozen units
with the second patch there. The frozen outline, derived in the
specification's "Frozen outline" section, is a 439.074 x 175.770 um core
inside a 441.234 x 177.930 um die. The derivative's frozen outline, derived
from its own first route, is a 384.264 x 153.900 um core inside a 386.424 x
156.060 um die (60,305 um2).

## Targets and results

Every figure is from run r16: layouts built by the flow at commit b7ad344
from the RTL frozen at 37b928c (the grade's from run r17, at commit 84ed4a0), and signed off with `--record` at the commits
that record them in `runs/signoff.csv`. The throughput row and the workload
power are from run r18, whose sign-off runs were made at commits f697069 (the
derivative), cbc40af (base, eco and metal) and a3cefbf (the grade), which
differ in the Makefile and documents alone. Own checks name their make target. The
eco and the metal revision are timed at the eco budgets, the base and the
grade at the base budgets, the grade's as shares of 1.000 ns. The derivative
is timed at the tighter of the two budget sets, which its locked limits hold.

| Target | Required | Base | Eco | Metal | 1 GHz grade | Three-engine derivative |
|---|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 830 MHz (1.204 ns); the grade 1 GHz (1.000 ns) | WNS +47.4 ps, TNS 0 | +38.5 ps | +38.7 ps | +16.5 ps, TNS 0 | +43.7 ps, TNS 0 |
| scan shift, setup at SS | 100 MHz | +401.5 ps (the clock-domain crossing bound) | +401.5 ps | +401.2 ps | +186.1 ps | +354.3 ps |
| hold, every corner, both modes | 0 ps, and 6 ps of margin for timing at the chip top | +10.4 ps (FF) | +10.4 ps | +10.4 ps | +10.1 ps | +10.7 ps |
| port budgets at the eco values | met by base and eco | +34.4 ps setup, +10.3 ps hold (`make eco-budgets`, the eco stage's extraction) | +34.6 ps, +10.3 ps (the same check) | signed off at them | not required | signed off at them |
| port register arrival | within 30 ps of the mean, every corner | 26.9 / 25.4 / 23.9 ps at SS / TT / FF | 27.6 / 25.9 / 24.2 | 27.6 / 25.9 / 24.2 | 47.5 / 45.5 / 43.0, within sign-off's 5% (50 ps), past the 30 ps of this row | 21.3 / 11.1 / 12.2 |
| throughput (run r18) | 1000 descriptors per 1000 cycles; one in eight out of order at random, one in ten with 3 engines | 998 over 102,400 cycles (open); 997.83 to 999.27 on seeds 1 to 24, mean 998.64 | 998 (open), the base's RTL | 998 (open) | 998 (open), the base's RTL | 998 over 102,400 cycles (open); 996.77 to 999.03 on seeds 1 to 24, mean 998.10 |
| insert latency | at most 26 cycles | bench `latency` passes (L = 10) | the same RTL | the same, with the metal RTL | the same RTL | bench `latency` passes on engines 0 to 2 |
| size | synthesized cells at most 150,000 (120,000 with 3 engines), buffers and ties aside | 12 SRAMs; 73,123 synthesized; 93,866 placed | the base's netlist; 93,866 placed | the eco's netlist with the metal change; 93,866 placed | 75,044 synthesized; 100,209 placed | 9 SRAMs, at most 120,000: 65,075 synthesized; 86,919 placed |
| outline | about 2.5:1, 50% utilization | 439.074 x 175.770 um core (2.498:1), 50.0% | 50.0% | 50.0% | the frozen outline | 384.264 x 153.900 um core (2.497:1), 54.3% |
| spare cells | every cell within 30 um of a module, 1 to 3% of the cell area, tied (`make spares`) | 92 modules, 1.94%, worst reach 25.95 um | the same modules | 17 used, the rest tied and open | 1.88%, 25.95 um | 80 modules, 1.75%, 24.81 um; flip-flops on 45 ungated `clk` leaves |
| static IR drop | at most 3% per rail | 1.79% VDD, 2.17% VSS (an estimate on the SRAMs' stated power) | the same | 1.79% VDD, 2.17% VSS | 2.15% VDD, 2.60% VSS | 1.51% VDD, 1.27% VSS |
| power at TT, workload, an estimate | | 89.1 mW, 73.4 in the macros | 89.7 mW | 89.7 mW | 107.5 mW | 71.4 mW, 55.1 in the macros |
| SLVT share | at most 28% of cells (`make vt-share`) | 4.1% | 4.1% | 4.1% | 12.6% | 3.3% |
| routing layers | signal M1 to M7, power M8 and M9 | as required | as required | as required | as required | as required |
| global route overflow | none before detailed routing | 1 track (open) | not checked (the eco routes its freed nets alone) | not checked | 8 tracks (open) | 6 tracks (open) |
| DRC, LVS | no markers beyond stock; clean | 0 beyond stock; passed | 0; passed | 0 beyond stock; passed | 0 beyond stock; passed | 0 beyond stock; passed |
| eco disturbance | at most 3,000 cells added or moved | no eco | 0 added or moved, 69 resized; 646 nets freed, 608 rewired (`make eco-wires`) | no cell changed (the frozen check); 58 nets rewired (`make metal-wires`) | no eco | no eco |
| clock cells and nets | identical to the base's | | identical (`make eco-clocks`) | the eco's (the frozen check) | | |
| coverage and mutants | 90% lines and branches | 99.4% lines, 98.6% branches; mutants 93.3%, control 95.0% | the same bench | the same bench with the revision's runs | the same bench | 99.4% lines, 98.6% branches; mutants 90.0%, control 90.0% |

The engines take 66% of the synthesized cells and the queue storage 26%
(`make synth-breakdown`, the specification's "Size" section). The sign-off
command holds the synthesized cells to 1.5 times the 100,000 that the locked
limits plan, and the base uses 49% of that. Placed cells, which add the clock
tree, timing repair and the 2,944 spare cells, have no limit.

## Closed and open

Closed:
- specification (`doc/spec.rst`, `doc/interface.rst`), design review table
  with the review of the two-phase APB handshake (H1 to H4), integration
  notes, eco description (`doc/eco.rst`), spare cells and metal revision
  (`doc/metal.rst`) and hand-off notes per revision (`doc/handoff.rst`); RTL
  freeze at 37b928c on the frozen outline
- RTL at full size, passing every bench run in two simulators, and the metal
  revision's patch with its five revision runs
- the repairs of run r16, each with a bench case that fails on the RTL first
  frozen at 9135ec7: an access after `presetn` alone cut a waiting core access
  gets its own answer (`apb_cut_stalled`, `apb_cut_random`,
  `apb_cut_slow_core`), a core reset never changes the response words while
  the slave may take them and the interface gives the window of normal ends in
  `pclk` edges (`reset_sweep`, L4), and a descriptor ending exactly 2^31 after
  E is old (`old_at_2_31`)
- protocol models (`make model`, outside CI): no error in either model
- testbench: twelve runs, coverage 99.4% of lines and 98.6% of branches,
  mutants 93.3% of all and 95.0% of control caught (run r16, base)
- the 1 GHz grade laid out again in run r17 and signed off whole with
  `--record`: SIGNOFF PASS on the evenly spaced workload (its run r16 setup
  miss came from the routed repair's reference register, chosen before the
  wires were extracted)
- base and eco laid out again on the frozen outline from the new freeze and
  signed off whole with `--record`: SIGNOFF PASS on both (run r16), and the
  metal revision on the new eco (run r17), on the evenly spaced workload;
  with the early segments at random (run r18) every level ends SIGNOFF
  OPEN on the workload goal alone
- the derivative laid out again on its frozen outline and signed off whole
  with `--record`: SIGNOFF OPEN, 28 checks passed and its workload goal open
- spare cells in every layout within the distance, area and tie targets
  (`make spares`)
- port register arrival within 30 ps at every corner in base, eco and the
  derivative
- the eco routes only the nets it frees (`make eco-wires`), and base and eco
  have the same clock cells, nets and wires (`make eco-clocks`)
- the metal revision differs from the eco in metal alone (the sign-off's
  frozen check, `make metal-wires`); exactly the five listed signals differ
  between the frozen and patched RTL (`make metal-diff`)
- scan chains checked by a gate-level shift simulation, and no unknown
  control output after reset at gate level, on the final netlists
- equivalence of every layout netlist with its RTL, by steps: the placed
  netlists against the RTL (`make equivalence`), each final netlist against
  its placed one (`make final-equivalence`), the eco's against the base's
  final (`make eco-equivalence`), and the metal revision's against its
  synthesized netlist, which is proved against its RTL (`make
  metal-equivalence`); a final netlist with one gate changed is found
  different (`make equivalence-selftest`). The sign-off command proves every
  final netlist equal to its synthesized netlist and that netlist equal to the
  RTL
- both 830 MHz layouts meet the eco port budgets (`make eco-budgets`), the
  eco's pins lie in the eastern third in the base order and layers (`make
  eco-pins`)
- hand-off views of all five, rebuilt from run r16 and committed under
  `views/`
- the three-engine derivative's function, bench runs, coverage and mutants,
  its floorplan and spare flip-flops on ungated clock leaves

Open (each stands in `signoff/pending`):
- the sustained rate of every level
  (`funchal_tre-*:goals:bench_descriptors_per_kcycle`,
  `funchal_tre_1ghz:goals:bench_descriptors_per_kcycle` and
  `funchal_tre_e3:goals:bench_descriptors_per_kcycle`): with the early
  segments at random the workload run gives 998 descriptors per 1000 cycles
  over its 102,400-cycle window against 1000, 997.83 to 999.27 on seeds 1 to
  24 with four engines (worst 1000-cycle window 929) and 996.77 to 999.03
  with three (worst window 932; `make rate-seeds`, run r18). The release
  port is loaded to exactly its capacity, so every cycle in which it idles
  comes back as an input stall once the queue of the engine that holds the
  backlog is full (the specification's "Size" section and the derivative's
  notes, "Sustained rate"). With exactly every eighth (tenth) descriptor
  early the same run gives 998 to 1000 over 20,480 cycles.
- the 1 GHz grade's port registers lie up to 47.5 ps from the mean clock
  arrival (run r17), within sign-off's 5% of the period but past the 30 ps
  that the 830 MHz layouts keep; no row, since sign-off's bound is met
- global route overflow before detailed routing: base 1 track
  (`base_route_overflow`), the grade 8 (`grade_route_overflow`, run r17), the
  derivative 6 (`e3_route_overflow`), each one track over on single gcell
  edges; the detailed router ends with no violation in each
- eco port budgets (a `tool:` row): the sign-off command holds each
  revision's constraints only to the locked base budgets, and version 1.6d
  still passes an eco SDC that keeps the base values (tried five times, last
  in run r18 on a copy of commit cbc40af: sdc 23 of 23 passed in 3,188 s).
  The eco's
  and the metal revision's SDC are read at 50% and 55%, so their slack is
  timed there, and `make eco-budgets` times both 830 MHz layouts at the eco
  budgets.
- CI took 37.2 minutes on f697069 in a fresh clone with an empty HOME, beside
  a whole sign-off run, past the 25 minutes that CI is kept to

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
- The testbench's driver assigns one signal at the falling edge with a
  blocking assignment that the two simulators order differently, so the same
  seed draws different traffic in each (the derivative with queues of 16:
  999 in the four-state simulator, 998 in Verilator, which sign-off uses).
  The rate figures given are Verilator's.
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
| `scripts/` | own checks: floorplan targets, gate-level scan shift and reset, SLVT share, global route overflow, spare cells, both layouts at the eco budgets, the eco's pins, clock trees and rerouted nets, the metal revision's wires and RTL difference, hand-off views; synthesized cells by unit, worst paths, congestion map, placement pictures, GDS with fixed dates, the workload's rate over many seeds |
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
netlist. CI (`.ci/run`, with an empty HOME) passed in 37.2 minutes on
f697069 in a fresh clone, beside a whole sign-off run, past the 25 minutes
that CI is kept to.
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
`build/flow/metal`. `make model` runs the protocol models. `make rate-seeds`
runs the workload on seeds 1 to 24 and prints the rate of each
(`LEVEL=funchal_tre_e3` for the derivative). `make views`
writes each revision's hand-off views into `build/views`, `make views-check`
checks them (abstract against the DEF, the models' arcs, the models against
flat timing), `make views-commit` copies the abstract, models and SDCs into
`views/`, and `make views-manifest` lists every view's size and sha256. The
tools and the step each runs are named in `tools/README.rst`. The sign-off
command `signoff` is a tool that the project needs, installed on the build
machine.
