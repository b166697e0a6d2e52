# Antlia-SCE

Antlia-SCE is the spike-count convolution engine of an event-vision processor: the first convolution layer behind a
128x128 event sensor. It counts events per pixel and polarity over a window, convolves each closed window with a
3x3, stride-2 kernel for eight channels, and integrates the sums into integrate-and-fire neurons whose spikes leave on
a stream. It is one flat hard macro, `antlia_sce`, on IHP SG13G2 at 103 MHz, with six 1024x64 SRAMs.

![Placed layout after the clock tree, run r02](doc/antlia_sce_placed.png)

The picture shows run r02 after the clock tree: the two SRAM rows with their Metal5 macro grid (blue), the TopMetal1
straps (orange), the logic band between them and the south pin channel.

## Status

The full-size RTL passes every bench run against the reference model, and mutants run in CI. The design is placed on
the designed floorplan and globally routed with no overflow. It is **not signed off**: the clock tree misses the
insertion limit, and routing, GDS and the full sign-off run are still open. Figures below are from the commit that
carries this README unless the run says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.708 ns, WNS >= 0 | WNS 0.00 ns, TNS 0.00 ns (flow, global-route parasitics) | r02 |
| Placed setup, before the tree | within 5% of the period (-0.49 ns) | WNS -0.04 ns after placement repair | r02 |
| Hold at the fast corner | >= 0 | 0 violations in the flow's report; sign-off not run | r02 |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 3.15 ns max with the stock tree | r01 |
| Clock skew | <= 0.6 ns | 0.57 ns with the stock tree | r01 |
| Pass cycles, fully occupied window | <= 2,299 | 2,067 | bench `+test=workload` |
| Cycles with the FIFO full in the workload | 0 | 0 | bench `+test=workload` |
| Sustained rate, back-to-back full windows | about 3,100 cycles | 3,082 | bench `+test=workload` |
| Size | about 32,000 cells | 24,382 at synthesis without the 4,668 synthesis buffers; 31,000 placed | r01, r02 |
| Outline | about 1.5:1 at 53% | core 2,435.5 x 1,523.3 um, aspect 1.599, 52.9% at the trial netlist | r02 |
| South pin channel | >= 50 um | 81.5 um | r02 |
| Scan | eight chains within 10% | 448 to 449 registers, 0.2% | r02 |
| Static IR drop | <= 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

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
| `make signoff` | the flow to GDS and the whole sign-off run |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, its case generator and cases |
| `model/` | the bit-exact reference model, its self-test and the throughput workload |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the flow settings and its Tcl hooks by stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the runs table and run records |
