# Antlia-SCE

Antlia-SCE is the spike-count convolution engine of an event-vision processor: the first convolution layer behind a
128x128 event sensor. It counts events per pixel and polarity over a window, convolves each closed window with a
3x3, stride-2 kernel for eight channels, and integrates the sums into integrate-and-fire neurons whose spikes leave on
a stream. It is one flat hard macro, `antlia_sce`, on IHP SG13G2 with six 1024x64 SRAMs, built as three hard macros
with the same function: 103 MHz (release 1.1), the 115 MHz grade with release 1.1's pins and outline (release 1.2),
and the compact derivative at 103 MHz in a lower outline (release 1.3). Release 1.4, release 1.1 with a built-in
self-test of the six SRAMs, is in progress and not signed off.

![Routed layout of release 1.1, run r15](doc/antlia_sce_layout.png)

The picture shows the routed block of release 1.1 from run r15. The cells are coloured by unit, the six SRAMs stand in two rows with
their pins facing the logic band, and the clock trunk climbs from the south pin channel to the spine along the
middle of the band. Events enter on the west edge and spikes leave on the east edge. The TopMetal1 supply straps
are drawn pale.

![Routed layout of the 115 MHz grade, run r19](doc/antlia_sce_115_layout.png)

The 115 MHz grade of run r19 has the same outline, SRAM rows and pins. Its spike FIFO (red) is fenced at the east
end beside the spike pins, and its event input's first register at the west edge beside the event pins.

![Routed layout of the compact derivative, run r21](doc/antlia_sce_compact_layout.png)

The compact derivative of run r21 keeps the width, the SRAM rows and the south pins, and gives up 412 um of height:
its band between the SRAM rows is 438 um high against 850 um.

![Routed layout of the self-test release's first trial, run r22](doc/antlia_sce_bist_layout.png)

The self-test release's trial of run r22 keeps release 1.1's outline, SRAM rows and pins. Each SRAM's wrapper with its
collar (navy) stands in the strip along its pin edge, and the BIST controller (magenta) beside the register file.

## Status

All three macros are signed off. Run r21, `make signoff` on a fresh clone of commit 1e5ddc6 beside the locked limits
with an empty build folder and pinned thread counts (105 minutes), gave SIGNOFF PASS for `antlia_sce`,
`antlia_sce_eco`, `antlia_sce_115` and `antlia_sce_compact`, each in both modes with the lock compared, and every own
check and `make views` passed on release 1.1's, the grade's and the derivative's databases (runs/r21_release_1_3.rst).
`signoff/pending` is empty. Release 1.1's and the grade's figures in r21 equal those below from r15 and r19.

Before r21, run r19, `make signoff` on a clean checkout of commit 7f2d246 beside the locked limits
with an empty build folder and pinned thread counts, built release 1.0's flow and the grade's flow side by side (153
minutes in all) and gave SIGNOFF PASS for `antlia_sce`, `antlia_sce_eco` and `antlia_sce_115`, each in both modes with
the lock compared. Every own check passed on release 1.1's database and on the grade's. `make views` passed on the
grade's database, and failed on release 1.1's through a fault of the views script (an empty `OCV_DERATE` taken as
set), which commit fce8598 corrects; `make views` at that commit on run r19's release 1.1 database then passed, with
views identical to run r16's but for the dates in the GDS and SPEF headers. `signoff/pending` is empty.

### Release 1.4, the SRAM self-test (in progress, not signed off)

Release 1.4 adds a memory built-in self-test of the six SRAMs to release 1.1 at 103 MHz, reached through the
register port, as a drop-in for release 1.1 (specification, SRAM built-in self-test; interface, BIST registers). Its
configuration is `signoff/antlia_sce_bist.toml`. The RTL, the project's fault-injecting SRAM model, the BIST bench,
the flow and the release targets are in place. It is not signed off:

* Run r22 (RTL of commit ccf2d89, flow of 6a6c8ed) went through sign-off and missed setup on a controller path, which
  commit 6b0a75d corrects in the RTL, the power goal and the slow-corner mean `clk` arrival.
* Run r23 traced the late tree and its power to a later latest register and 328 `sg13g2_buf_8` delay cells, and took
  the corrected RTL with a three-stage trunk, `sg13g2_buf_2` delay cells and a diode at every SRAM input to global
  routing (runs/r23_bist_tree.rst).
* Run r24, `make signoff` on a fresh clone of commit 7de13e8, had not ended when this was written: release 1.0 passed
  its sign-off again, and the self-test release's flow ended after a routing repair of almost two hours, with the
  routed slow-corner `clk` mean still 0.067 ns after release 1.1's on the root trim's reading
  (runs/r24_release_1_4.rst). A sign-off of its database started by hand failed setup by 1.648 ns on the controller's
  cycle counter, whose carry chain commit ed334d3 halves in the RTL (not laid out); the rest had not ended.
* Run r25 made the SRAM-input diodes one a net and SRAM with a design repair after them, which removed the SRAM-input
  slew misses that drew out r24's routing, at global route (runs/r25_bist_diodes.rst).

* Run r26, `make signoff` on a fresh clone of commit 9a1bfb5 (runs/r26_release_1_4.rst), gave SIGNOFF PASS for
  `antlia_sce`, `antlia_sce_eco`, `antlia_sce_115` and `antlia_sce_compact`, with own checks and views passed on
  releases 1.1 to 1.3. The self-test release's clock nets now route on Metal3 to Metal5 (third attempt at the routed
  `clk` mean; the global route's estimate puts it within 50 ps, not yet read on a routed extraction). Its detailed
  routing took five and a half hours on a congested spot beside the controller (x 1,300 to 1,450 um, y 550 to
  750 um, 71% cell area), and the run was stopped at the landing, before the self-test release's sign-off. A
  controller region at 35% utilization (trial t28) lowers that spot to 65% at global route; not routed yet.
* The project's SRAM model now checks the select rule in every simulation (commit e6a80c9): mutants 29 of 30 and
  19 of 20 caught in `make bist-test`, survivors 20 and 100 (doc/verification.rst, SRAM self-test).

The figures below are r22's unless the source names r23 or r26.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function, locked testbench | unchanged, bit and cycle exact | 16 of 16 bench items on the RTL, 24 of 24 gate-level runs on the synthesized and routed netlists | sign-off, r22 |
| BIST bench, twelve runs | pass on RTL and routed netlist | 12 of 12 on the RTL and 12 of 12 on the routed netlist | `bist/tb/run.sh`, r22 at 6b0a75d (RTL) and on r22's database |
| BIST time | <= 30,000 `clk` cycles | 24,582 (0.239 ms) with no event in flight, 24,581 when `evt_ready` is already low at the start, 24,585 to 24,588 with events in flight at the start | BIST bench, `FIGURE bist_cycles` (24,582 and 24,587); the other counts are not measured by the project's benches |
| Model equal to the kit's | equal outputs | 3 x 200,000 random cycles equal; each fault class changes the output | `make bist-model-test` |
| Planted faults | each caught | compare bit: 2 of 12 runs fail; background bit: 4 of 12 runs fail | BIST bench on the patched RTL |
| Setup at the slow corner, 9.708 ns | WNS >= 0 | -1.648 ns on the cycle counter, 10 endpoints (RTL corrected in ed334d3, not laid out); r22: -1.156 ns, `u_bist.element[0]` to `u_bist.address[9]` (RTL corrected in 6b0a75d) | sign-off of r24's database at 7de13e8, started by hand; sign-off, r22 |
| Placed setup | within 5% of the period (-0.485 ns) | +1.171 ns (r23: +0.382 ns on the cycle counter) | grade timing report with the sign-off's case analysis, r26 at 9a1bfb5 |
| Global route | no overflow, clean pin edges | 0 overflow on every layer; strips 52 to 65% on Metal2, 69 to 78% on Metal3, no gcell over 100% | r23, `runs/r23/congestion_map.png` (r24 identical up to this stage) |
| Mean clock arrival | within 50 ps of release 1.1's | routed, r22: `clk` +0.077 ns slow (miss), +0.030 ns fast; `cfg_clk` -0.003 / -0.007 ns. Tree stage, r23: `clk` +0.014 / +0.010 ns, `cfg_clk` -0.009 / -0.009 ns (placement estimate; routed not measured) | own clock report, r22; tree stage's log, r23 |
| Clock insertion and skew, `A_BIST_CLK` included | <= 2.7 ns, <= 0.6 ns | 2.549 ns, 0.542 ns; `A_BIST_CLK` within 0.090 ns of `A_CLK` at every SRAM | the same |
| Ten least hold endpoints | named with cause | all SRAM inputs, 0.038 to 0.075 ns fast: count banks' A_BM, membrane A_DIN, and A_BIST_ADDR of three collars | `compact/hold_report.tcl`, r22 |
| Size | <= 64,000 cells | 27,408 logic cells at synthesis with the corrected controller (release 1.1: 24,882) | synthesis count, r23 |
| Strict antenna deck | ratio <= 220 | passes with a diode at every SRAM input: four gate polygons at 202.2 and 200.7 (r22: fails, 254.3 and 239.8 on count bank 0's inputs); not run with r25's one diode a net | `scripts/strict_antenna.sh` on r24's GDS at 7de13e8 (`runs/r24/strict_antenna.txt`) |
| Power at the workload | <= 50.3 mW | 50.625 mW (miss): clock buffers 9.99 mW against 9.10 in release 1.0's tree of r22, collars and controller 0.17 mW, SRAMs 31.29 mW | sign-off, r22 |
| Scan | eight chains within 10% | 550 or 551 registers each, shift simulation passes in all eight | own checks, r22 |

Open: the routed slow-corner `clk` mean (r22 +0.077 ns by the own check, r24 +0.067 ns on the trim's reading, limit
0.05; two attempts have missed it); a layout and sign-off of the controller with commit ed334d3's counter (setup and the
power goal are judged there); a layout with r25's diodes and the strict antenna deck on it;
the release run with `make signoff`; the views and the release notes' final figures. The review findings of release
1.3: (a) is traced (runs/r22_bist_trial.rst) and the derivative's reports add the report with the sign-off's case
analysis, not yet run; (b) is in the release targets; (c) ran on release 1.0's and r22's GDS, and the release targets
run it on the derivative's and this release's GDS, which r24 had not reached.

### Release 1.1, the 103 MHz macro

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
| Setup at the slow corner, core clock 9.708 ns | WNS >= 0 | +0.840 ns (func), +5.376 ns (shift) | sign-off, r15 at 3a6b517 |
| Hold at every corner | >= 0 | +0.101 ns fast, +0.185 ns typical, +0.322 ns slow | sign-off, r15 at 3a6b517 |
| Placed setup, before the tree | within 5% of the period (-0.49 ns) | +1.04 ns | placement estimate, r09 at 64bcbb4 (the placement of 1.0) |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.467 ns to flops, 1.999 ns to SRAMs | own clock report, r15 at 3a6b517 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.524 ns (0.222 ns among flops) | own clock report, r15 at 3a6b517 |
| Pass cycles, fully occupied window | <= 2,299 | 2,068 on the RTL and on the routed netlist | sign-off bench and gate-level simulation, r15 at 3a6b517 |
| Cycles with the FIFO full in the workload | 0 | 0 | the same |
| Sustained rate, back-to-back full windows | about 3,100 cycles | 3,082 | the same |
| Size | about 32,000 cells | 24,880 logic cells at synthesis, buffers and ties aside; 33,418 placed cells | sign-off, r15 at 3a6b517 |
| Outline | about 1.5:1 at 53% | die 2,446.56 x 1,530.90 um (3,745,439 um2, goal 3,745,452), aspect 1.598, 57.3% after routing | sign-off and floorplan check, r15 at 3a6b517 |
| South pin channel | >= 50 um | 80.32 um | floorplan check, r15 at 3a6b517 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes in all eight | own checks, r15 at 3a6b517 |
| Static IR drop | <= 3% per rail | VDD 0.038% (0.455 mV), VSS 0.033% (0.392 mV) | sign-off, r15 at 3a6b517 |
| Power at the workload's activity | reported | 49.3 mW at the typical corner, 31.3 mW of it in the SRAMs | sign-off, r15 at 3a6b517 |
| DRC | clean | 0 markers, main and extra decks | sign-off, r15 at 3a6b517 |
| LVS | clean | 0 opens, 0 shorts, 0 port faults | sign-off, r15 at 3a6b517 |
| Antennas | clean | 0 nets | sign-off, r15 at 3a6b517 |

The ECO's own targets, set in its configuration from the size of the patch before the run:

| ECO figure | Goal | Measured, r15 |
|---|---|---|
| cells added | <= 110 (10 of the patch, delay cells, buffers) | 100 |
| cells removed | <= 6 | 6 |
| cells resized or moved | 0 | 0, 0 |
| nets routed again | <= 300 | 276 |

### Release 1.3, the compact derivative at 103 MHz

Release 1.3 adds the compact derivative, release 1.1's function at 9.708 ns in a die of 2,446.56 x 1,118.88 um for a
cost-reduced chip (specification, Compact derivative at 103 MHz; release notes, Release 1.3). It was implemented again
from synthesis. Its sign-off (`signoff/antlia_sce_compact.toml`) holds its ports and pin order to release 1.1's final
database (`[frozen]`). The figures below come from run r21 at commit 1e5ddc6.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, core clock 9.708 ns | WNS >= 0 | +0.970 ns (func), +4.749 ns (shift) | sign-off, r21 at 1e5ddc6 |
| Hold at every corner | >= 0 | +0.0185 ns fast, +0.077 ns typical, +0.175 ns slow | sign-off, r21 at 1e5ddc6 |
| Ten least hold endpoints | named with cause | all SRAM inputs (count banks' A_BM from `u_binning.slot_mask[0]`/`[3]`, membrane A_DIN[62]), 0.018 to 0.088 ns fast | `compact/hold_report.tcl` on the sign-off's extraction, r21 at 1e5ddc6 |
| Placed setup, before the tree | within 5% of the period (-0.485 ns) | +1.396 ns (SRAM reads +1.400 ns) | grade timing report on the placement estimate, r21 at 1e5ddc6 |
| SRAM reads, `spk_ready`, stall | named | reads +1.530 to +1.627 ns, `spk_ready` least +0.941 ns (`u_spike_fifo.u_gate_word`), stall +2.930 ns | grade timing report on the sign-off's slow extraction with the 5% derate, r21 at 1e5ddc6 |
| Placer overflow, global route | below target; none on Metal2 to Metal5 | 0.099 at a target of 0.1 (r20 c1); 0 on every layer, Metal2 46.0%, Metal3 52.9% | flow logs, r20 at f64fb03 and r21 at 1e5ddc6 |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.480 ns to flops, 2.047 ns to SRAMs | own clock report, r21 at 1e5ddc6 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.536 ns (0.206 ns among flops), SRAM lead 0.342 ns slow, 0.145 ns fast | the same |
| Mean clock arrival | stated | `clk` 2.242 / 0.955 ns, `cfg_clk` 0.906 / 0.388 ns, slow / fast | the same |
| Pass cycles, FIFO full, sustained rate | <= 2,299; 0; about 3,100 | 2,068; 0; 3,082 on the RTL and the routed netlist | sign-off bench and gate-level simulation, r21 at 1e5ddc6 |
| Die area | <= 2,737,420 um2 | 2,446.56 x 1,118.88 um, 2,737,407 um2 (release 1.1: 3,745,439); 78.4% after routing | sign-off, r21 at 1e5ddc6 |
| Outline | 72.6% +- 4.7 placed, aspect 2.18 to 2.20, band 438.40 um | 76.63% placed (r20 c1), 78.37% routed (r21), aspect 2.187, band 438.40 um | floorplan check, r20 at f64fb03 on the placed database, r21 at 1e5ddc6 on the routed one |
| Size | about 32,000 cells | 24,880 logic cells at synthesis; 33,366 placed cells, 538,801 um2 | sign-off, r21 at 1e5ddc6 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes in all eight | own checks, r21 at 1e5ddc6 |
| Static IR drop | <= 3% per rail | 0.035% (0.415 mV) | sign-off, r21 at 1e5ddc6 |
| DRC, LVS, antennas | clean | 0 markers, 0 faults, 0 nets | sign-off, r21 at 1e5ddc6 |

Closed: every target above. Open: nothing of the derivative's in `signoff/pending`; its known limits are listed
below.

### Release 1.2, the 115 MHz grade

Release 1.2 adds the 115 MHz grade, the function of release 1.1 closed with `clk` at 8.696 ns as a drop-in for the
103 MHz macro (release notes, Release 1.2). It was implemented again from synthesis and needed no timing patch. Its
sign-off (`signoff/antlia_sce_115.toml`) holds its ports, pins, pin order and outline to release 1.1's final database
(`[frozen]`, 4 of 4 items). The figures below come from run r19 at commit 7f2d246.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, core clock 8.696 ns | WNS >= 0 | +0.483 ns (func), +5.999 ns (shift) | sign-off, r19 at 7f2d246 |
| Hold at every corner | >= 0 | +0.051 ns fast, +0.133 ns typical, +0.260 ns slow | sign-off, r19 at 7f2d246 |
| Placed setup, before the tree | within 5% of the period (-0.435 ns) | +0.394 ns (SRAM reads) | grade timing report on the placement estimate, r19 at 7f2d246 |
| SRAM reads into their registers | about 0.55 to 0.65 ns planned | +0.483 to +0.617 ns by macro | grade timing report on the sign-off extraction, r19 at 7f2d246 |
| `spk_ready`, least endpoint | >= 0 | +0.481 ns (`u_spike_fifo.u_gate_serial`), every endpoint inside the FIFO's fence | the same |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.446 ns to flops, 1.978 ns to SRAMs | own clock report, r19 at 7f2d246 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.533 ns (0.219 ns among flops), SRAM lead 0.376 ns | the same |
| Mean clock arrival against release 1.1 | within 50 ps at both corners | `clk` 2.216 / 0.945 ns (-10 / -5 ps), `cfg_clk` 1.204 / 0.493 ns (+13 / -10 ps), slow / fast | the same, against 2.226 / 0.950 and 1.191 / 0.503 ns of r15 |
| Pass cycles, fully occupied window | <= 2,299 | 2,068 (17.98 us) on the RTL and on the routed netlist | sign-off bench and gate-level simulation, r19 at 7f2d246 |
| Cycles with the FIFO full in the workload | 0 | 0 | the same |
| Size | about 32,000 cells | 24,880 logic cells at synthesis; 33,479 placed cells | sign-off, r19 at 7f2d246 |
| Outline, pins | release 1.1's | die 2,446.56 x 1,530.90 um (3,745,439 um2, goal 3,745,452), 57.2% after routing; 133 pins as release 1.1's | sign-off (`[frozen]`), r19 at 7f2d246 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes in all eight | own checks, r19 at 7f2d246 |
| Static IR drop | <= 3% per rail | VDD 0.036% (0.427 mV), VSS 0.033% (0.399 mV) | sign-off, r19 at 7f2d246 |
| DRC, LVS, antennas | clean | 0 markers, 0 faults, 0 nets | sign-off, r19 at 7f2d246 |

Power and energy of the throughput workload, at the typical corner and the activity of the `workload` run of the
testbench (112.1 us at 103 MHz, 100.4 us at 115 MHz for the same cycles):

| Macro | Power | SRAMs | Clock network | Energy of the workload | Source |
|---|---|---|---|---|---|
| 103 MHz, release 1.1 | 49.34 mW | 31.29 mW | 9.37 mW | 5,531 nJ over 112.1 us | sign-off, r15 at 3a6b517 (r19 the same) |
| 115 MHz grade, release 1.2 | 54.47 mW | 34.93 mW | 9.72 mW | 5,471 nJ over 100.4 us | sign-off, r19 at 7f2d246 |
| compact derivative, release 1.3 | 48.42 mW (limit 49.34) | 31.29 mW | 8.56 mW | 5,428 nJ over 112.1 us | sign-off, r21 at 1e5ddc6 |

The derivative's die is 2,737,407 um2 against release 1.1's 3,745,439 um2 (73.1%), and its clock network takes
0.81 mW less than release 1.1's.

Open items and known limits:

* Five mutants survive (9, 12, 18, 95 and 99) in both macros. No port behaviour that the specification fixes can
  show them, as the verification document explains under Mutants. One branch of 182 is not covered, the
  `test_mode` arm of the reset synchronizer.
* `reg_ack` rises at the fifth or sixth `cfg_clk` edge, depending on the phase of `cfg_clk` against `clk`.
* In the 103 MHz macro the spike FIFO stands in the middle of the band, and `spk_ready` has 0.99 ns of slack, the
  least of any port. The grade fences it at the east end (specification, Speed grade at 115 MHz).
* Some west input pins of the 103 MHz macro have no antenna diode inside the block, and the block's own Metal3 on
  `evt_y[6]` already stands at a ratio of 189 against the kit's 200, so the chip needs a diode on its side of such
  nets or very little Metal3 (integration notes, Antennas). The grade has a diode at every input pin.
* The 103 MHz macro's timing models carry no OCV. The grade's carry the 5% derate, with one value per clock-to-output
  arc, and list the other side per output (integration notes, The 115 MHz grade).
* The grade's hold at the fast corner has 0.051 ns of slack, and its clock means lie within 13 ps of release 1.1's
  because the flow sizes the clock roots after routing on an extraction made as the sign-off makes it. A chip that
  times with other parasitics than the sign-off's would see other means.
* The grade's scan stitching and routing repair reuse the frozen flow's hooks, with one copied and changed file
  (`grade115/scan_chains.tcl`), because the flow's files are frozen with release 1.0.
* The derivative's hold at the fast corner has 0.0185 ns of slack, on SRAM write-mask inputs whose SRAM clock leads
  the registers by only 0.145 ns at that corner (runs/r21_release_1_3.rst). Its timing models carry the 5% derate as
  the grade's do, and its mean clock arrivals are its own, not release 1.1's (integration notes, The compact
  derivative).
* The derivative's west pins stand 253.26 um lower than release 1.1's; it is not a drop-in for the 103 MHz macro.
* The strict antenna deck of the closing guide was not run on the derivative's GDS; the sign-off's antenna check
  passed.
* Releases 1.0 to 1.3 have no SRAM built-in self-test and no at-speed test; their SRAMs' test pins are tied.
  Release 1.4 adds the self-test and is not signed off yet (above).
* The release notes list the remaining known limits.

The run records are in [runs/](runs/runs.rst).

## Use

The project needs the machine's tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, `signoff run signoff/antlia_sce.toml --only lock,design,bench,coverage,mutants`,
the same groups of the ECO's configuration on the patched copy, lock, design and bench of the 115 MHz grade at its
period, the 1.0 flow through global placement, `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl`, which holds the placed design and the flow's settings to the floorplan and scan
targets, the grade's flow through global placement with `signoff run --early` on its placed database, and the
compact derivative's lock, design and bench, its flow through global placement, `signoff run --early` and the floorplan
check with its own settings on its placed database, and for release 1.4 the SRAM model's equality test, lock,
design and bench of `signoff/antlia_sce_bist.toml` and the twelve runs of the BIST bench (`make bist-function`).
`make ci` runs these parts four at a time, each at four threads; the flows run their own steps one after another. CI
took 2,108 s (35 minutes) at commit 5615f95 with the parts one after another, and 14 minutes 41 seconds at commit 0adfae6 on a
clean clone with an empty HOME, at low priority beside release run r26. Other targets:

| Target | Does |
|---|---|
| `make test` | model self-test, lock, design, bench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `place_repair_timing`, `cts`, `route`, `finish` | the flow stages, into `build/flow` |
| `make signoff` | the 1.0 flow and release 1.4's flow side by side, then the grade's and the derivative's flows, sign-off of 1.0, the ECO and its sign-off, the grade's, the derivative's and release 1.4's sign-offs, and the project's own checks and hand-off views of release 1.1's, the grade's, the derivative's and release 1.4's databases |
| `make eco-sources` | the patched copy of the frozen sources in `build/eco/src` |
| `make eco-test` | model self-test, lock, design, bench, coverage and mutants of the patched copy |
| `make eco` | the ECO on the routed 1.0 database, from the patch to the GDS, into `build/eco/flow` |
| `make own-checks` | floorplan, clock, clock-gating, scan shift and reset checks on a final database (`FINAL`) |
| `make views` | the hand-off views of a final database into `build/views`, each read back by an integrator's tools |
| `make g115-sources`, `g115-test`, `g115-place`, `g115-finish` | the grade's staged sources in `build/g115/src`, its function groups, and its flow into `build/g115/flow` |
| `make g115-signoff` | the grade's sign-off into `build/signoff/g115` |
| `make compact-finish`, `compact-function`, `compact-early`, `compact-check-floorplan` | the derivative's flow into `build/compact/flow`, its lock, design and bench, its early run and floorplan check on the placed database |
| `make bist-sources`, `bist-function`, `bist-test`, `bist-model-test` | release 1.4's staged sources in `build/bist/src`, CI's share, the function groups with both benches, and the SRAM model's equality test |
| `make bist-place`, `bist-grt`, `bist-finish`, `bist-signoff`, `bist-reports`, `release-1-4` | release 1.4's flow into `build/bist/flow`, its sign-off, its reports (timing, hold, congestion map, layout picture, strict antenna deck) and the whole release with own checks, the BIST bench on the routed netlist and views |
| `make compact-reports` | the derivative's placed and signed-off timing, least hold endpoints and layout picture into `build/compact/reports` |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file, frozen |
| `eco/` | the patch of release 1.1 to the frozen sources, its generated layout commands and their generator, and the ECO stage |
| `bist/` | release 1.4: the patch to release 1.1's sources and the new modules, the fault-injecting SRAM model and its equality test, the BIST bench and its runner, planted faults, the flow settings and hooks, and its design description |
| `compact/` | the compact derivative's flow settings and hooks (outline, pins, fixed-filler strips, SRAM-input drivers, setup ECO after routing), its design description, floorplan-check settings and reports |
| `grade115/` | the 115 MHz grade's flow settings and hooks, its design description, release 1.1's pin list (written by `grade115/write_pins.tcl`) and its timing report |
| `tb/`, `tests/` | the self-checking testbench, its case generator and cases, the scan and reset benches |
| `model/` | the bit-exact reference model, its self-test and the throughput workload |
| `constraints/` | `func.sdc` and `shift.sdc`, and the grade's `func_115.sdc` |
| `flow/` | the flow settings and its Tcl hooks by stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configurations of 1.0, the ECO, the grade, the derivative and release 1.4, their shared part, the specification's limits and the open items |
| `doc/` | the specification, the interface, the design review, verification, integration notes and release notes |
| `runs/` | the runs table and run records |
