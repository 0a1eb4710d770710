# Funchal-TRE

Funchal-TRE is the TCP segment reassembly engine of one 400GbE port. It takes
segment descriptors at up to one per cycle, keeps out-of-order segments in
per-context skip lists held in SRAM, and releases every descriptor exactly once,
in sequence order within its context, delivered or dropped with a reason. A
576-bit bus passes through it with one register stage. It is implemented flat
in ASAP7 at 830 MHz as the level `funchal_tre`, with 4 engines and 12 SRAMs,
in two revisions (`base` and `eco`) from one frozen RTL.

![Routed base layout, run r05](runs/r05-signoff.png)

**The design is not signed off.** Run r05 (commit 47f89b8) built the base
revision to GDS and the eco revision on its routed database, and ran the whole
sign-off on each. Both end SIGNOFF FAIL on one open item: 14,752 (base) and
14,787 (eco) deck markers of rule M5.W.3. Every other check passed, or failed
only because a pending row was no longer needed; those rows are removed.

The RTL is frozen at commit 9135ec7. The frozen outline, derived from r05 in
the specification's "Frozen outline" section, is a 439.074 x 175.770 um core
inside a 441.234 x 177.930 um die. The flow's configuration now holds it; a
flow run on it reached the final database (setup +25.7 ps, hold +5.1 ps) but
has not been signed off, so the figures below are still r05's.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 830 MHz (1.204 ns) | WNS +53.6 ps, TNS 0 (func), both revisions | r05, 47f89b8 |
| scan shift, setup at SS | 100 MHz | WNS +316.3 ps | r05, 47f89b8 |
| hold, every corner, both modes | 0 ps | WNS +6.3 ps (FF) | r05, 47f89b8 |
| throughput, one in eight out of order | 1000 descriptors per 1000 cycles | 1000 | r05 bench, 47f89b8 |
| insert latency | at most 26 cycles | worst constructed insert: 34 cycles to the release of the next descriptor of its context, against 26 + L = 36 (L = 10) | bench `latency`, 4d635ad |
| size | about 50,000 cells, 12 SRAMs | 97,773 placed cells, 71,827 after synthesis, 12 SRAMs | r05, 47f89b8 |
| outline | about 2.5:1, 50% utilization | r05: 428.382 x 171.450 um core, 52.5%; frozen: 439.074 x 175.770 um, 50.0% | r05, 47f89b8 |
| static IR drop | at most 3% per rail | 2.07% (14.5 mV) | r05, 47f89b8 |
| power at TT, workload | | 89.2 mW, 73.4 of it in the macros | r05, 47f89b8 |
| SLVT share | at most 28% of cells | 3.7% | r04, abaf835 |
| routing layers | signal M1 to M7, power M8 and M9 | as required | r05, 47f89b8 |
| DRC | no markers beyond stock | 14,752 M5.W.3 markers | r05, 47f89b8 |
| LVS | clean | passed (metal traced to cell pins; no LVS deck for the kit) | r05, 47f89b8 |
| eco disturbance | at most 3,000 cells added or moved | 0 | r05, 47f89b8 |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches | r05, 47f89b8 |

The cell count is about twice the estimate. Queue storage at the plan's depths
and the engines' tower and predecessor registers give 22,400 flip-flops, each
with an inverter (ASAP7 flip-flops drive only an inverted output), and hold
repair adds about 14,500 buffers. The locked limit is
100,000 cells. The reasons for keeping 4 engines are in `runs/r01-trial.rst`.

## Closed and open

Closed:
- specification (`doc/spec.rst`, `doc/interface.rst`), design review table,
  integration notes; RTL freeze at 9135ec7 and the frozen outline
- RTL at full size, passing every bench run in two simulators
- protocol models (`make model`, outside CI): no error in either model
- testbench: twelve runs, coverage 99.2% of lines and 98.6% of branches,
  mutants 93.3% of all and 95.0% of control caught
- flow to GDS for both revisions; scan chains checked by a gate-level shift
  simulation; no unknown control output after reset at gate level
- equivalence of the placed and eco netlists with the RTL
- in r05, every sign-off check but DRC in both revisions: setup, hold, clocks,
  IR drop, power, LVS, crossings, gate-level runs, eco frozen items and goal

Open (each stands in `signoff/pending`):
- DRC rule M5.W.3: 14,752 markers in the base revision, cause not yet read
- the sign-off record row (needs a passing whole run with `--record`)
- sign-off of the frozen outline, which the flow now builds
- the SLVT share was last measured on r04's netlist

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
