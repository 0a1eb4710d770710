# Funchal-TRE

Funchal-TRE is the TCP segment reassembly engine of one 400GbE port. It takes
segment descriptors at up to one per cycle, keeps out-of-order segments in
per-context skip lists held in SRAM, and releases every descriptor exactly once,
in sequence order within its context, delivered or dropped with a reason. A
576-bit bus passes through it with one register stage. It is implemented flat
in ASAP7 at 830 MHz as the level `funchal_tre`, in two revisions (`base` and
`eco`) from one frozen RTL.

The design is not signed off. No layout has been made yet.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock | 830 MHz at SS, 5% OCV | not measured | |
| throughput | 1000 descriptors per 1000 cycles | not measured | |
| insert latency | at most 26 cycles | not measured | |
| outline | about 2.5:1, 50% utilization | not measured | |
| static IR drop | at most 3% per rail | not measured | |
| SLVT share | at most 28% of cells | not measured | |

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
| `tools/` | how each tool is called, with versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Use

`make test` runs what CI runs: the sign-off command on the RTL and testbench
(with mutants), the flow through global placement, the equivalence check, the
early constraint check and the floorplan check. `make signoff` rebuilds the
design to GDS and runs the whole sign-off, outside CI. The tools are named in
`tools/README.rst`. The sign-off command `signoff` is a tool that the project
needs, installed on the build machine.
