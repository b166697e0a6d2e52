# Antlia-SCE

Antlia-SCE is the spike-count convolution engine of an event-vision processor: the first convolution layer behind a
128x128 event sensor. It counts events per pixel and polarity over a window, convolves each closed window with a
3x3, stride-2 kernel for eight channels, and integrates the sums into integrate-and-fire neurons whose spikes leave on
a stream. It is one flat hard macro, `antlia_sce`, on IHP SG13G2 at 103 MHz, with six 1024x64 SRAMs.

![Routed layout of release 1.1, run r15](doc/antlia_sce_layout.png)

The picture shows the routed block of release 1.1 from run r15. The cells are coloured by unit, the six SRAMs stand in two rows with
their pins facing the logic band, and the clock trunk climbs from the south pin channel to the spine along the
middle of the band. Events enter on the west edge and spikes leave on the east edge. The TopMetal1 supply straps
are drawn pale.

## Status

Release 1.1 is signed off. It is release 1.0 with one functional change made as an engineering change order on the
1.0 layout: a register write that waits on a pass now holds a window end that waits behind the pass until the
written value is in its register (release notes, Release 1.1). Run r15, `make signoff` on a clean checkout of commit
3a6b517 beside the locked limits with an empty build folder, rebuilt the 1.0 database, gave SIGNOFF PASS for it
(`signoff/antlia_sce.toml`), ran the ECO, and gave SIGNOFF PASS for the ECO's database (`signoff/antlia_sce_eco.toml`),
both in both modes with the limits compared with the locked ones. Every own check and `make views` passed on the
ECO's database. Run r16 repeated it on a new machine at commit 50561d1 with the same verdicts and figures, and its
views add antenna areas to the abstract's pins. `signoff/pending` is empty. The figures below come from the ECO's
sign-off in run r15 unless the source says otherwise. Releases are named by their commit: release 1.0 is commit
3318476.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, core clock 9.708 ns | WNS >= 0 | +0.840 ns (func), +5.376 ns (shift) | sign-off, r15 |
| Hold at every corner | >= 0 | +0.101 ns fast, +0.185 ns typical, +0.322 ns slow | sign-off, r15 |
| Placed setup, before the tree | within 5% of the period (-0.49 ns) | +1.04 ns | placement estimate, r09 (the placement of 1.0) |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.467 ns to flops, 1.999 ns to SRAMs | own clock report, r15 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.524 ns (0.222 ns among flops) | own clock report, r15 |
| Pass cycles, fully occupied window | <= 2,299 | 2,068 on the RTL and on the routed netlist | sign-off bench and gate-level simulation, r15 |
| Cycles with the FIFO full in the workload | 0 | 0 | the same |
| Sustained rate, back-to-back full windows | about 3,100 cycles | 3,082 | the same |
| Size | about 32,000 cells | 24,880 logic cells at synthesis, buffers and ties aside; 33,418 placed cells | sign-off, r15 |
| Outline | about 1.5:1 at 53% | die 2,446.56 x 1,530.90 um (3,745,439 um2, goal 3,745,452), aspect 1.598, 57.3% after routing | sign-off and floorplan check, r15 |
| South pin channel | >= 50 um | 80.32 um | floorplan check, r15 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes in all eight | own checks, r15 |
| Static IR drop | <= 3% per rail | VDD 0.038% (0.455 mV), VSS 0.033% (0.392 mV) | sign-off, r15 |
| Power at the workload's activity | reported | 49.3 mW at the typical corner, 31.3 mW of it in the SRAMs | sign-off, r15 |
| DRC | clean | 0 markers, main and extra decks | sign-off, r15 |
| LVS | clean | 0 opens, 0 shorts, 0 port faults | sign-off, r15 |
| Antennas | clean | 0 nets | sign-off, r15 |

The ECO's own targets, set in its configuration from the size of the patch before the run:

| ECO figure | Goal | Measured, r15 |
|---|---|---|
| cells added | <= 110 (10 of the patch, delay cells, buffers) | 100 |
| cells removed | <= 6 | 6 |
| cells resized or moved | 0 | 0, 0 |
| nets routed again | <= 300 | 276 |

Open items and known limits:

* Five mutants survive (9, 12, 18, 95 and 99). No port behaviour that the specification fixes can show them,
  as the verification document explains under Mutants. One branch of 182 is not covered, the `test_mode` arm of the
  reset synchronizer.
* The acknowledge latency of the register port reaches its sixth `cfg_clk` edge only on the first access after the
  first core reset, because a simulation without delays has a round trip shorter than one `cfg_clk` period.
* The spike FIFO stands in the middle of the band, and `spk_ready` has 0.99 ns of slack, the least of any port. A new
  layout would fence it at the east end (specification, Floorplan).
* Some west input pins have no antenna diode inside the block, and the block's own Metal3 on `evt_y[6]` already
  stands at a ratio of 189 against the kit's 200, so the chip needs a diode on its side of such nets or very little
  Metal3 (integration notes, Antennas).
* No SRAM built-in self-test controller and no at-speed test are part of the block. The SRAMs' test pins are tied.
* The release notes list the remaining known limits.

The run records are in [runs/](runs/runs.rst).

## Use

The project needs the machine's tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, `signoff run signoff/antlia_sce.toml --only lock,design,bench,coverage,mutants`,
the same groups of the ECO's configuration on the patched copy, the
flow through global placement, `signoff run --early` on the placed database and `scripts/check_floorplan.tcl`, which
holds the placed design and the flow's settings to the floorplan and scan targets. Other targets:

| Target | Does |
|---|---|
| `make test` | model self-test, lock, design, bench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `place_repair_timing`, `cts`, `route`, `finish` | the flow stages, into `build/flow` |
| `make signoff` | the 1.0 flow to GDS and its sign-off, the ECO and its sign-off, the project's own checks and the hand-off views of the ECO's database |
| `make eco-sources` | the patched copy of the frozen sources in `build/eco/src` |
| `make eco-test` | model self-test, lock, design, bench, coverage and mutants of the patched copy |
| `make eco` | the ECO on the routed 1.0 database, from the patch to the GDS, into `build/eco/flow` |
| `make own-checks` | floorplan, clock, clock-gating, scan shift and reset checks on a final database (`FINAL`) |
| `make views` | the hand-off views of a final database into `build/views`, each read back by an integrator's tools |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file, frozen |
| `eco/` | the patch of release 1.1 to the frozen sources, its generated layout commands and their generator, and the ECO stage |
| `tb/`, `tests/` | the self-checking testbench, its case generator and cases, the scan and reset benches |
| `model/` | the bit-exact reference model, its self-test and the throughput workload |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the flow settings and its Tcl hooks by stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configurations of 1.0 and of the ECO, the specification's limits and the open items |
| `doc/` | the specification, the interface, the design review, verification, integration notes and release notes |
| `runs/` | the runs table and run records |
