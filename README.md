# Funchal-TRE

Funchal-TRE is the TCP segment reassembly engine of one 400GbE port. It takes
segment descriptors at up to one per cycle, keeps out-of-order segments in
per-context skip lists held in SRAM, and releases every descriptor exactly once,
in sequence order within its context, delivered or dropped with a reason. A
576-bit bus passes through it with one register stage. It is implemented flat
in ASAP7 at 830 MHz as the level `funchal_tre`, with 4 engines and 12 SRAMs,
in two revisions (`base` and `eco`) from one frozen RTL.

![Routed base layout, run r06](runs/r06-signoff.png)

**Both revisions are signed off: SIGNOFF PASS.** Run r06 built the base
revision on the frozen outline from synthesis to GDS (flow at commit 05e54a4),
the eco revision on its routed database, and ran the whole sign-off on each;
with the pending list of commit 8b653ce, the recording runs on that build gave
`SIGNOFF PASS funchal_tre-base` (28 checks passed) and `SIGNOFF PASS
funchal_tre-eco` (29 passed), and wrote `runs/signoff.csv`. One target of the
specification that the sign-off command does not hold stays open: port
register arrival, 30.1 ps from the mean at SS against 30 ps (see Open).

The RTL is frozen at commit 9135ec7. The frozen outline, derived in the
specification's "Frozen outline" section, is a 439.074 x 175.770 um core
inside a 441.234 x 177.930 um die, and r06 is built on it.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 830 MHz (1.204 ns) | WNS +40.8 ps, TNS 0 (func), both revisions | r06, 05e54a4 |
| scan shift, setup at SS | 100 MHz | WNS +323.3 ps | r06, 05e54a4 |
| hold, every corner, both modes | 0 ps | WNS +4.2 ps (FF) | r06, 05e54a4 |
| port budgets, base layout at the eco values | met | setup +24.7 ps, hold +4.4 ps (desc_in +37.3, rel_out +75.1, through_out +127.7 ps setup) | r06, 05e54a4 |
| port register arrival | within 30 ps of the mean, every corner | 30.1 ps SS, 22.3 TT, 22.8 FF (the command's bound, 60.2 ps, passes) | r06, 05e54a4 |
| throughput, one in eight out of order | 1000 descriptors per 1000 cycles | 1000 | r06 bench, 05e54a4 |
| insert latency | at most 26 cycles | worst constructed insert: 34 cycles to the release of the next descriptor of its context, against 26 + L = 36 (L = 10) | bench `latency`, 4d635ad |
| size | 12 SRAMs, synthesized cells at most 150,000 (1.5 times the 100,000 planned), buffers and ties aside | 12 SRAMs, 71,717 synthesized cells (71,827 with buffers and ties), 99,901 placed | r06, 05e54a4 |
| outline | about 2.5:1, 50% utilization | 439.074 x 175.770 um core (2.498:1), 50.2% | r06, 05e54a4 |
| static IR drop | at most 3% per rail | 2.17% (15.2 mV) | r06, 05e54a4 |
| power at TT, workload | | 89.3 mW, 73.4 of it in the macros | r06, 05e54a4 |
| SLVT share | at most 28% of cells | 4.6% (4,575 of 99,901) | r06, 05e54a4 |
| routing layers | signal M1 to M7, power M8 and M9 | as required | r06, 05e54a4 |
| DRC | no markers beyond stock | 0 | r06, 05e54a4 |
| LVS | clean | passed (metal traced to cell pins; no LVS deck for the kit) | r06, 05e54a4 |
| eco disturbance | at most 3,000 cells added or moved | 0 (577 nets rerouted) | r06, 05e54a4 |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches | r06, 05e54a4 |

The synthesized netlist is about 1.4 times the first estimate of 50,000 cells.
The engines take 65% of its cells and the queue storage 26%, and 8,940 of its
22,404 flip-flops drive an inverter (ASAP7 flip-flops drive only an inverted
output). The sign-off command holds the synthesized cells to 1.5 times the
100,000 that the locked limits plan, and r06 uses 48% of that. Placed cells,
which add the clock tree and the cells of timing repair, have no limit. The
specification's "Size" section gives the breakdown by unit (`make
synth-breakdown`) and the reasons for keeping 4 engines.

## Closed and open

Closed:
- specification (`doc/spec.rst`, `doc/interface.rst`), design review table,
  integration notes; RTL freeze at 9135ec7 and the frozen outline
- RTL at full size, passing every bench run in two simulators
- protocol models (`make model`, outside CI): no error in either model
- testbench: twelve runs, coverage 99.2% of lines and 98.6% of branches,
  mutants 93.3% of all and 95.0% of control caught
- both revisions to GDS on the frozen outline and signed off whole (r06),
  with the figures recorded in `runs/signoff.csv`
- scan chains checked by a gate-level shift simulation, and no unknown
  control output after reset at gate level, on both final netlists
- equivalence of the placed and eco netlists with the RTL
- the base layout meets the eco port budgets (`make eco-budgets`)

Open (each stands in `signoff/pending`):
- port register arrival: the specification holds port registers within 30 ps
  of the mean clock arrival at every corner; r06 has 30.1 ps at SS on the head
  of scan chain 11. Moving every chain end to the south band (r07) put the
  through stage's registers 55.6 ps late and was reverted. A stage after the
  tree that moves far port registers to a near net of their branch (r08,
  `flow/port_clock.tcl`, off by default) found none beyond 21.7 ps there, on
  estimated wires, and r08 ended at 31.1 ps: the spread comes from routing and
  the repairs after the tree, so the fix has to be an ECO stage on the routed
  database.

Weaknesses found and not covered by a test:
- The bench cannot choose node numbers, so a free-list pop that does not wait
  for its successor refill, which the pipeline model showed as a fault of the
  plan, is not reached at the ports. The RTL has the wait.
- A missing empty-list test ahead of the tail-end compare shows no difference
  at the ports, so no bench case can catch it.
- Reason 7 (no such engine) needs a 3-engine build, which the bench cannot
  select.
- The base layout is timed at the eco budgets by the eco stage's own session,
  on estimated wires, not by the sign-off command, which times each revision
  at its own budgets.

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
| `scripts/` | own checks: floorplan targets, gate-level scan shift and reset, SLVT share, base layout at the eco budgets, hand-off views; synthesized cells by unit |
| `views/` | the committed abstract, timing models and SDCs of each revision, written by `make views` |
| `tools/` | how each tool is called, with versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, hand-off notes per revision |
| `runs/` | run table and run records |

## Use

`make test` runs what CI runs: the sign-off command on the RTL and testbench
(coverage and mutants included), the flow through global placement, the
equivalence check, the early constraint check, the floorplan check, the
gate-level scan shift and reset checks and the SLVT share check. `make
signoff` builds both revisions to GDS from a clean checkout and runs the whole
sign-off on each, the gate-level and SLVT checks on each final netlist and the
check of the base layout at the eco budgets, outside CI. `make model` runs the protocol
models. `make views` writes each revision's hand-off views into `build/views`,
`make views-check` checks them (abstract against the DEF, the models' arcs,
the models against flat timing), `make views-commit` copies the abstract,
models and SDCs into `views/`, and `make views-manifest` lists every view's
size and sha256. The tools and the step each runs are named in `tools/README.rst`. The
sign-off command `signoff` is a tool that the project needs, installed on the
build machine.
