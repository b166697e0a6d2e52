# Antlia-SCE

Antlia-SCE is the spike-count convolution engine of an event-vision processor: the first convolution layer behind a
128x128 event sensor. It counts events per pixel and polarity over a window, convolves each closed window with a
3x3, stride-2 kernel for eight channels, and integrates the sums into integrate-and-fire neurons whose spikes leave on
a stream. It is one flat hard macro, `antlia_sce`, on IHP SG13G2 at 103 MHz, with six 1024x64 SRAMs.

![Routed layout, run r06](doc/antlia_sce_layout.png)

The picture shows run r06: the two SRAM rows with their Metal5 macro grid (blue), the TopMetal1 straps (orange), the
logic band between them and the south pin channel.

## Status

The RTL is frozen. The full-size design passes every bench run against the reference model, mutants and coverage
run in CI, and the block is routed to GDS. In the last full sign-off run (r06) every check of `signoff` passed
except for rows of `signoff/pending` that the run before had left, and a run of those groups without them passed.
It is **not signed off**: the project's clock report finds 0.664 ns between the SRAM clock pins and the latest
register, against 0.6 ns, which stands in `signoff/pending`, and no single `signoff` run has yet given SIGNOFF PASS.
Figures are from the run named in the table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.708 ns, WNS >= 0 | +0.020 ns | sign-off, r06 |
| Hold at every corner | >= 0 | +0.079 ns | sign-off, r06 |
| Placed setup, before the tree | within 5% of the period (-0.49 ns) | WNS -0.04 ns after placement repair | r02 |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.48 ns max to flops, 1.90 ns max to SRAMs | own clock report, r06 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.22 ns among flops, 0.664 ns SRAM to latest flop (open) | own clock report, r06 |
| Pass cycles, fully occupied window | <= 2,299 | 2,068 | bench `+test=workload` |
| Cycles with the FIFO full in the workload | 0 | 0 | bench `+test=workload` |
| Sustained rate, back-to-back full windows | about 3,100 cycles | 3,082 | bench `+test=workload` |
| Size | about 32,000 cells | 24,696 at synthesis without the synthesis buffers; 29,610 synthesized cells counted by sign-off | r03, sign-off r06 |
| Outline | about 1.5:1 at 53% | core 2,437.0 x 1,523.3 um, aspect 1.600, 53.0% at the trial netlist | r03 |
| South pin channel | >= 50 um | 80.3 um | r03 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes | r06 |
| Static IR drop | <= 3% per rail | passed | sign-off, r06 |
| LVS | clean | passed | sign-off, r06 |
| DRC | clean | passed (main and extra rules) | sign-off, r06 |
| Antennas | clean | passed | sign-off, r06 |

The run records are in [runs/](runs/runs.rst).

## Use

The project needs the machine's tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, `signoff run signoff/antlia_sce.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, `signoff run --early` on the placed database and `scripts/check_floorplan.tcl`, which
holds the placed design and the flow's settings to the floorplan and scan targets. Other targets:

| Target | Does |
|---|---|
| `make test` | model self-test, lock, design, bench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `place_repair_timing`, `cts`, `route`, `finish` | the flow stages, into `build/flow` |
| `make signoff` | the flow to GDS, the whole sign-off run, the project's own checks and the hand-off views |
| `make own-checks` | floorplan, clock, clock-gating, scan shift and reset checks on the final database |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, its case generator and cases, the scan and reset benches |
| `model/` | the bit-exact reference model, its self-test and the throughput workload |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the flow settings and its Tcl hooks by stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the runs table and run records |
