# Funchal-TRE

Funchal-TRE is the TCP segment reassembly engine of one 400GbE port. It takes
segment descriptors at up to one per cycle, keeps out-of-order segments in
per-context skip lists held in SRAM, and releases every descriptor exactly once,
in sequence order within its context, delivered or dropped with a reason. A
576-bit bus passes through it with one register stage. It is implemented flat
in ASAP7 at 830 MHz as the level `funchal_tre`, with 4 engines and 12 SRAMs,
in two revisions (`base` and `eco`) from one frozen RTL.

![Routed base layout, run r03](runs/r03-route.png)

**The design is not signed off.** The base layout is routed to GDS with no
router violations and passes sign-off's slack and electrical checks. The whole
sign-off run, the eco revision and the hand-off views are still open.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 830 MHz (1.204 ns) | WNS +27.5 ps, TNS 0 (func) | r03 run 2, 7587cbd |
| scan shift, setup at SS | 100 MHz | WNS +4,096 ps | r03 run 2, 7587cbd |
| hold, SS and FF, both modes | 0 ps | WNS +3.2 ps | r03 run 2, 7587cbd |
| throughput, one in eight out of order | 1000 descriptors per 1000 cycles | 1000 | bench `workload`, 4d635ad |
| insert latency | at most 26 cycles | worst constructed insert: 34 cycles to the release of the next descriptor of its context, against 26 + L = 36 (L = 10) | bench `latency`, 4d635ad |
| size | about 50,000 cells, 12 SRAMs | 99,010 cells after routing (about 14,500 hold buffers), 12 SRAMs | r03 run 2, 7587cbd |
| outline | about 2.5:1, 50% utilization | 434.0 x 173.6 um core, 50.0% at placement | r01, bd85e91 |
| static IR drop | at most 3% per rail | not measured | |
| SLVT share | at most 28% of cells | 6.3% | r03 run 2, 7587cbd |
| routing layers | signal M1 to M7, power M8 and M9 | as required | r03 run 2, 7587cbd |
| DRC | router clean | 0 router violations | r03 run 2, 7587cbd |

The cell count is about twice the estimate. Queue storage at the plan's depths
and the engines' tower and predecessor registers give 22,400 flip-flops, each
with an inverter (ASAP7 flip-flops drive only an inverted output), and hold
repair adds about 14,500 buffers. The locked limit is
100,000 cells. The reasons for keeping 4 engines are in `runs/r01-trial.rst`.

## Closed and open

Closed:
- specification (`doc/spec.rst`, `doc/interface.rst`), design review table,
  integration notes
- RTL at full size, passing every bench run in two simulators
- protocol models (`make model`, outside CI): no error in either model
- testbench: twelve runs, coverage passes, mutants 29 of 30 and 19 of 20
  caught
- flow through routing and GDS, scan chains checked by a gate-level shift
  simulation, no unknown control output after reset at gate level
- equivalence of the placed netlist with the RTL

Open (each stands in `signoff/pending` or `tb/pending` once measured):
- the whole sign-off run (IR drop, DRC and LVS decks, gate-level runs, power)
- RTL freeze and the frozen outline
- the eco revision and the hand-off views

Weaknesses found and not covered by a test:
- The bench cannot choose node numbers, so a free-list pop that does not wait
  for its successor refill, which the pipeline model showed as a fault of the
  plan, is not reached at the ports. The RTL has the wait.
- A missing empty-list test ahead of the tail-end compare shows no difference
  at the ports, so no bench case can catch it.
- Reason 7 (no such engine) needs a 3-engine build, which the bench cannot
  select.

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
| `scripts/` | own checks: floorplan targets, gate-level scan shift and reset, SLVT share |
| `tools/` | how each tool is called, with versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Use

`make test` runs what CI runs: the sign-off command on the RTL and testbench
(coverage and mutants included), the flow through global placement, the
equivalence check, the early constraint check, the floorplan check, the
gate-level scan shift and reset checks and the SLVT share check. `make
signoff` runs the whole sign-off, outside CI. `make model` runs the protocol
models. The tools and the step each runs are named in `tools/README.rst`. The
sign-off command `signoff` is a tool that the project needs, installed on the
build machine.
