# Antlia-SCE

Antlia-SCE is the spike-count convolution engine of an event-vision processor: the first convolution layer behind a
128x128 event sensor. It counts events per pixel and polarity over a window, convolves each closed window with a
3x3, stride-2 kernel for eight channels, and integrates the sums into integrate-and-fire neurons whose spikes leave on
a stream. It is one flat hard macro, `antlia_sce`, on IHP SG13G2 at 103 MHz, with six 1024x64 SRAMs.

![Routed layout, run r11](doc/antlia_sce_layout.png)

The picture shows the routed block of run r11. The cells are coloured by unit, the six SRAMs stand in two rows with
their pins facing the logic band, and the clock trunk climbs from the south pin channel to the spine along the
middle of the band. Events enter on the west edge and spikes leave on the east edge. The TopMetal1 supply straps
are drawn pale.

## Status

The block is signed off. Run r11, `make signoff` on a clean checkout of commit 22381aa, gave SIGNOFF PASS against
the specification's limits in both modes, and every one of the project's own checks passed on the same database.
`signoff/pending` is empty. The figures below come from that run unless the source says otherwise. The release run
r12 repeated `make signoff` on a clean checkout of the release commit 3318476 (tag v1.0), compared the limits with
the locked ones, built and checked the hand-off views, and gave every figure of r11 again.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, core clock 9.708 ns | WNS >= 0 | +0.848 ns (func), +5.377 ns (shift) | sign-off, r11 |
| Hold at every corner | >= 0 | +0.029 ns fast, +0.088 ns typical, +0.205 ns slow | sign-off, r11 |
| Placed setup, before the tree | within 5% of the period (-0.49 ns) | +1.04 ns | placement estimate, r09 (the placement of r11) |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.466 ns to flops, 1.991 ns to SRAMs | own clock report, r11 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.525 ns (0.223 ns among flops, SRAM lead 0.369 ns) | own clock report, r11 |
| Pass cycles, fully occupied window | <= 2,299 | 2,068 on the RTL and on the routed netlist | sign-off bench and gate-level simulation, r11 |
| Cycles with the FIFO full in the workload | 0 | 0 | the same |
| Sustained rate, back-to-back full windows | about 3,100 cycles | 3,082 | the same |
| Size | about 32,000 cells | 24,878 logic cells at synthesis, buffers and ties aside; 33,321 placed cells | sign-off, r11 |
| Outline | about 1.5:1 at 53% | die 2,446.56 x 1,530.90 um (3,745,439 um2, goal 3,745,452), aspect 1.598, 57.3% after routing | sign-off and floorplan check, r11 |
| South pin channel | >= 50 um | 80.32 um | floorplan check, r11 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes in all eight | own checks, r11 |
| Static IR drop | <= 3% per rail | VDD 0.038% (0.455 mV), VSS 0.033% (0.392 mV) | sign-off, r11 |
| Power at the workload's activity | reported | 49.3 mW at the typical corner, 31.3 mW of it in the SRAMs | sign-off, r11 |
| DRC | clean | 0 markers of 862 rules, main and extra decks | sign-off, r11 |
| LVS | clean | 0 opens, 0 shorts, 0 port faults | sign-off, r11 |
| Antennas | clean | 0 nets | sign-off, r11 |

Open items and known limits:

* Six mutants survive (9, 12, 18, 29, 95 and 99). No port behaviour that the specification fixes can show them,
  as the verification document explains under Mutants. One branch of 182 is not covered, the `test_mode` arm of the reset
  synchronizer.
* Hold at the fast corner has 0.029 ns of slack. The flow repairs hold to 0.12 ns on its own fast corner, and the
  sign-off extraction takes most of that margin.
* No SRAM built-in self-test controller and no at-speed test are part of the block. The SRAMs' test pins are tied.
* The release notes list the remaining known limits, among them a case of the register port's wording on waiting
  writes that was found by reading the RTL and not simulated.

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
| `make views` | the hand-off views of the final database into `build/views`, each read back by an integrator's tools |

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
| `doc/` | the specification, the interface, the design review, verification, integration notes and release notes |
| `runs/` | the runs table and run records |
