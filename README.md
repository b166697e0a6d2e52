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

![Routed layout of the 115 MHz grade, run r27](doc/antlia_sce_115_layout.png)

The 115 MHz grade of run r27 has the same outline, SRAM rows and pins. Its spike FIFO (red) is fenced at the east
end beside the spike pins, and its event input's first register at the west edge beside the event pins.

![Routed layout of the compact derivative, run r27](doc/antlia_sce_compact_layout.png)

The compact derivative of run r27 keeps the width, the SRAM rows and the south pins, and gives up 412 um of height:
its band between the SRAM rows is 438 um high against 850 um.

![Routed layout of the self-test release's first trial, run r22](doc/antlia_sce_bist_layout.png)

The self-test release's trial of run r22 keeps release 1.1's outline, SRAM rows and pins. Each SRAM's wrapper with its
collar (navy) stands in the strip along its pin edge, and the BIST controller (magenta) beside the register file.

## Status

Releases 1.1, 1.2 and 1.3 carry the SRAM reset repair: no SRAM is enabled while the core reset is asserted, and the
1,024 initialization writes follow its release (specification, Resets). Every timing figure of this section rests
on the kit's cell Liberty, revision 0.1.4, unless it names revision 0.1.3, the flow platform's copy that release 1.0's
sign-off and the runs before r27 used.

Release 1.0's layout is its locked flow's layout with the antenna repair at the SRAM pins (`eco/antenna.mk`): an
antenna diode beside every SRAM input pin that a logic cell drives and beside every cell input that an SRAM output
drives, with buffers that keep each SRAM pin and its diode on one net where the diodes take a net over the fanout
limit (release notes, Antenna diodes at the SRAM pins). Release 1.1's two ECOs start from it. The figures of run r29
(runs/r29_sram_antenna.rst) were made step by step in one fresh clone, not by one `make signoff`.

| Macro | Layout | Commit | Setup, slow | Hold, fast | Power | Sign-off | Strict antenna check |
|---|---|---|---|---|---|---|---|
| release 1.1, 103 MHz (`antlia_sce_reset`) | ECO of the repair on release 1.1's database, r29 | adf36eb | +0.426 ns | +0.062 ns | 49.48 mW | SIGNOFF PASS, r29 | passes: two gates at 200.8, none at an SRAM |
| release 1.2, 115 MHz grade (`antlia_sce_115`) | new run with the lockup latches moved, r28 | 014a0b9 | +0.504 ns | +0.042 ns | 53.83 mW | SIGNOFF PASS, r28 | not run on this layout |
| release 1.3, compact derivative (`antlia_sce_compact`) | new run with an SRAM clock ECO, r27 | 8cd47a9 | +0.658 ns | +0.061 ns | 49.17 mW | SIGNOFF PASS, r27 | not run on this layout |

In run r29, release 1.0 with its antenna repair (`antlia_sce`) passed its sign-off at +0.832 ns of setup, +0.040 ns
of fast-corner hold and 49.31 mW on revision 0.1.3 (the flow's layout before the repair, r28: +0.848 ns, +0.029 ns,
49.30 mW), and release 1.1 as released on it (`antlia_sce_eco`) at +0.428 ns, +0.064 ns and 49.54 mW. The strict
antenna check passes on both, with two gates at a ratio of 200.8 and none at an SRAM; on the flow's layout before
the repair it fails, at 226.9 on an address input of membrane bank 0. Releases 1.2 and 1.3 keep their layouts of runs
r28 and r27, which have no diodes at the SRAM pins; the strict antenna check now runs in their release targets and
was not run on them in r29.

Releases 1.0 to 1.3 are not signed off: no `make signoff` on a clean checkout has passed since the repairs.

* The views' model check passes on the r27 databases of all three macros (0.024 ns at most, against 0.030 ns). Each
  clock-to-output arc holds the late side at the slow corner and the early side at the fast corner, and each views
  folder lists what the other side takes away (integration notes, Views). On r28's databases the grade's and the
  derivative's views passed (0.009 and 0.020 ns at most).
* The grade's `clk` mean arrival on r28's database is 2.231 ns at the slow corner and 0.940 ns at the fast corner,
  +5 and -10 ps from release 1.1's, against 50 ps. The grade moves each scan lockup latch beside its launching
  register before the tree is built (release 1.2 below).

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

* Run r27 (runs/r27_reset_repair.rst): release 1.4's patch carries the SRAM reset repair, and its BIST bench adds
  two reset runs (14 of 14 pass on the RTL, all 14 fail without the repair; `make bist-test`: mutants 28 of 30 and
  19 of 20, survivors 14, 20 and 100). Trial t29, with the controller region at 35% utilization, routed clean in 8
  passes and 59 minutes, and `bist/config.mk` now sets it. The release's flow with the repair and revision 0.1.4 of
  the cell Liberty routed clean in 20 passes (2 hours 8 minutes on a loaded machine) and was in its routing repair at
  the landing: no routed clock mean, sign-off or views yet.

* Run r28, `make signoff` on a fresh clone (runs/r28_release_run.rst): the release's flow routed clean in 20
  passes (2 hours 34 minutes), and the flow's antenna round after routing then put 111 diodes in and left its
  detailed routing at 48 violations in the controller's corner (x 1,300 to 1,350 um, y 800 to 850 um) at the
  landing. No sign-off, routed clock mean or views of this release yet.

* Run r29 (runs/r29_sram_antenna.rst): the release's flow puts an antenna diode beside every SRAM input pin and
  every cell input that an SRAM output drives before global routing, and splits the nets that the diodes take over the
  fanout limit with buffers that keep each pin with its diode (2,082 diodes and 324 buffers on r29's database). A
  first layout without the split routed clean: the flow's antenna round found 62 nets after detailed routing, whose
  diodes it routed back to 0 violations in about 40 minutes (the same controller corner as in r28, 36 violations at
  the longest plateau), and the antenna stage after it found none. The strict antenna check fails on that layout,
  at 222.4 inside count bank 1 near `A_ADDR[6]`, whose diode stands 10 um west and 11.5 um north of the pin. The
  layout with the split was being routed at the landing and was stopped. No sign-off of this release yet.

The figures below are r22's unless the source names r23 or r26, and rest on revision 0.1.3 of the cell Liberty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function, locked testbench | unchanged, bit and cycle exact | 16 of 16 bench items on the RTL, 24 of 24 gate-level runs on the synthesized and routed netlists | sign-off, r22 |
| BIST bench, fourteen runs | pass on RTL and routed netlist | 14 of 14 on the RTL (r27); twelve runs of r22: 12 of 12 on the RTL and on the routed netlist | `bist/tb/run.sh`, r27 at c9d633a (RTL); r22 at 6b0a75d and on r22's database |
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
| Strict antenna deck | ratio <= 220 | r29, a diode at every SRAM pin: fails, 222.4 inside count bank 1 (miss); r24, a diode at every SRAM input: four gate polygons at 202.2 and 200.7; r22: fails, 254.3 and 239.8 on count bank 0's inputs | `scripts/strict_antenna.sh` on r29's first layout at f8e7449 (`runs/r29/strict_antenna_release_1_4_first.txt`) and r24's GDS at 7de13e8 |
| Power at the workload | <= 50.3 mW | 50.625 mW (miss): clock buffers 9.99 mW against 9.10 in release 1.0's tree of r22, collars and controller 0.17 mW, SRAMs 31.29 mW | sign-off, r22 |
| Scan | eight chains within 10% | 550 or 551 registers each, shift simulation passes in all eight | own checks, r22 |

Open: the routed slow-corner `clk` mean (r22 +0.077 ns by the own check, r24 +0.067 ns on the trim's reading, limit
0.05; two attempts have missed it); a layout and sign-off of the controller with commit ed334d3's counter (setup and the
power goal are judged there); a layout that passes the strict antenna check with the diodes at the SRAM pins;
the release run with `make signoff`; the views and the release notes' final figures. The review findings of release
1.3: (a) is traced (runs/r22_bist_trial.rst), and on r27's derivative the timing report reads +0.669 ns of setup
with and without the sign-off's case analysis, against the sign-off's +0.658 ns; (b) is in the release targets; (c) ran on release 1.0's and r22's GDS, and the release targets
run it on the derivative's and this release's GDS, which r24 had not reached.

### Release 1.1, the 103 MHz macro

Release 1.1 has SIGNOFF PASS but is not signed off (Status). It is release 1.0 with two changes made as engineering
change orders on the routed layout (release notes, Release 1.1): a register write that waits on a pass holds a
window end that waits behind the pass until the written value is in its register (`eco/release_1_1.patch`, on
release 1.0's database), and the SRAM enables are held low while the core reset is asserted (`eco/sram_reset.patch`,
on the first ECO's database). Both start from release 1.0's layout with its antenna repair at the SRAM pins
(`eco/antenna.mk`). Its configuration is `signoff/antlia_sce_reset.toml`, whose `[frozen]` table holds the ports,
pins, outline, clock tree and placement of the first ECO's database. Releases are named by their commit: release 1.0
is commit 3318476, and the repaired release 1.1 is commit 512099d. The figures below come from run r29 at commit
adf36eb, on revision 0.1.4 of the cell Liberty, unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, core clock 9.708 ns | WNS >= 0 | +0.426 ns (func), +4.695 ns (shift) | sign-off, r29 |
| Hold at every corner | >= 0 | +0.062 ns fast, +0.136 ns typical, +0.260 ns slow | sign-off, r29 |
| No SRAM access while `rst_n` is asserted | none | 0 in 1,030 cycles of reset and the two synchronizer cycles after it, at each SRAM (6,180 and 12 without the repair) | own SRAM reset check on the routed netlist, r29 |
| Placed setup, before the tree | within 5% of the period (-0.49 ns) | +1.04 ns | placement estimate on revision 0.1.3, r09 at 64bcbb4 (the placement of 1.0) |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.490 ns to flops, 2.007 ns to SRAMs | own clock report, r29 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.540 ns (0.215 ns among flops) | own clock report, r29 |
| Mean clock arrival | stated | `clk` 2.220 / 0.947 ns, `cfg_clk` 1.190 / 0.502 ns, slow / fast (r15 on revision 0.1.3: 2.226 / 0.950 and 1.191 / 0.503 ns, the references of the other macros) | own clock report, r29 |
| Pass cycles, fully occupied window | <= 2,299 | 2,068 on the RTL and on the routed netlist | sign-off bench and gate-level simulation, r29 |
| Cycles with the FIFO full in the workload | 0 | 0 | the same |
| Sustained rate, back-to-back full windows | about 3,100 cycles | 3,082 | the same |
| Size | about 32,000 cells | 24,728 logic cells at synthesis, buffers and ties aside; 34,767 placed cells | sign-off, r29 |
| Outline | about 1.5:1 at 53% | die 2,446.56 x 1,530.90 um (3,745,439 um2, goal 3,745,452), aspect 1.598 | sign-off and floorplan check, r27 |
| South pin channel | >= 50 um | 80.32 um | floorplan check, r27 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes in all eight | own checks, r29 |
| Static IR drop | <= 3% per rail | 0.039% (0.470 mV) | sign-off, r29 |
| Power at the workload's activity | reported | 49.48 mW at the typical corner, 31.23 mW of it in the SRAMs, 9.51 mW in the clock network | sign-off, r29 |
| DRC, LVS, antennas | clean | 0 markers, 0 faults, 0 nets | sign-off, r29 |
| Strict antenna check, with the SRAMs' own metal | ratio <= 220 | two gates at 200.8, none at an SRAM (release 1.0's flow layout before the antenna repair: 226.9 at an SRAM address input) | `scripts/strict_antenna.sh`, r29 |

The ECOs' own targets, set in their configurations, counted as the sign-off counts them (without diodes). The
first ECO's and the repair's were set from the size of each patch before its run; the antenna repair's cells-added
goal was set after run r29 from the diode pass's 104 buffers on the flow's database. The r29 sign-off ran with a
goal of 1,400; a partial run of the frozen check and the goals on the committed configuration passes the frozen check
and the five goals of the change, and cannot judge the three goals whose checks it leaves out
(runs/r29/antlia_sce_goals_partial.txt):

| ECO figure | Antenna repair of 1.0: goal | Measured, r29 | First ECO: goal | Measured, r29 | SRAM reset repair: goal | Measured, r29 |
|---|---|---|---|---|---|---|
| cells added | <= 120 (fanout and repair buffers) | 107 | <= 110 (10 of the patch, delay cells, buffers) | 94 | <= 45 (13 of the patch, buffers, diodes) | 28 |
| cells removed | 0 | 0 | <= 6 | 6 | <= 15 | 15 |
| cells resized or moved | 0 | 0, 0 | 0 | 0, 0 | 0 | 0, 0 |
| nets routed again | <= 1,400 | 1,057 | <= 300 | 251 | <= 120 | 93 |

### Release 1.3, the compact derivative at 103 MHz

Release 1.3 adds the compact derivative, release 1.1's function at 9.708 ns in a die of 2,446.56 x 1,118.88 um for a
cost-reduced chip (specification, Compact derivative at 103 MHz; release notes, Release 1.3). It carries the SRAM
reset repair and was implemented again from synthesis in run r27 on revision 0.1.4 of the cell Liberty, followed by
an ECO that delays membrane bank 0's clock by one buffer (runs/r27_reset_repair.rst). Its sign-off
(`signoff/antlia_sce_compact.toml`) holds its ports and pin order to release 1.1's final database (`[frozen]`). The
figures below come from run r27 at commit 8cd47a9 unless the source names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, core clock 9.708 ns | WNS >= 0 | +0.658 ns (func), +3.789 ns (shift) | sign-off, r27 |
| Hold at every corner | >= 0 | +0.061 ns fast, +0.114 ns typical, +0.163 ns slow | sign-off, r27 |
| No SRAM access while `rst_n` is asserted | none | 0 in 1,030 cycles of reset and 0 in the two synchronizer cycles after it | own SRAM reset check on the routed netlist, r27 |
| Ten least hold endpoints | named with cause | all SRAM inputs: membrane A_DIN from `u_neuron` level registers (membrane bank 0 least, behind its delayed clock), count bank 1's A_BM from `u_binning.slot_mask[7]` and count bank 0's A_ADDR from `u_binning.cnt_address`, 0.061 to 0.077 ns fast | `compact/hold_report.tcl` on the sign-off's extraction, r27 |
| Placed setup, before the tree | within 5% of the period (-0.485 ns) | +1.396 ns (SRAM reads +1.400 ns) | grade timing report on the placement estimate, revision 0.1.3, r21 at 1e5ddc6 |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.651 ns to flops, 2.191 ns to SRAMs | own clock report, r27 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.511 ns (0.272 ns among flops), SRAM lead 0.328 ns slow, 0.141 ns fast; 0.603 ns before the clock ECO | the same |
| Mean clock arrival | stated | `clk` 2.344 / 0.999 ns, `cfg_clk` 0.918 / 0.392 ns, slow / fast | the same |
| Pass cycles, FIFO full, sustained rate | <= 2,299; 0; about 3,100 | 2,068; 0; 3,082 on the RTL and the routed netlist | sign-off bench and gate-level simulation, r27 |
| Die area | <= 2,737,420 um2 | 2,446.56 x 1,118.88 um, 2,737,407 um2 (release 1.1: 3,745,439) | sign-off, r27 |
| Size | about 32,000 cells | 24,728 logic cells at synthesis; 33,503 placed cells, 542,219 um2 | sign-off, r27 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes in all eight | own checks, r27 |
| Static IR drop | <= 3% per rail | 0.043% (0.516 mV) | sign-off, r27 |
| Power at the workload | <= 49.34 mW | 49.17 mW | sign-off, r27 |
| DRC, LVS, antennas | clean | 0 markers, 0 faults, 0 nets | sign-off, r27 |

Closed: every target above.

### Release 1.2, the 115 MHz grade

Release 1.2 adds the 115 MHz grade, the function of release 1.1 closed with `clk` at 8.696 ns as a drop-in for the
103 MHz macro (release notes, Release 1.2). It carries the SRAM reset repair and was implemented again from
synthesis in run r27, on revision 0.1.4 of the cell Liberty, with no timing patch, and again in run r28 with its
scan lockup latches moved beside their launching registers before the tree is built. Its sign-off
(`signoff/antlia_sce_115.toml`) holds its ports, pins, pin order and outline to release 1.1's final database
(`[frozen]`, 4 of 4 items). The figures below come from run r27 at commit 8cd47a9.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, core clock 8.696 ns | WNS >= 0 | +0.303 ns (func), +4.521 ns (shift) | sign-off, r27 |
| Hold at every corner | >= 0 | +0.039 ns fast, +0.098 ns typical, +0.190 ns slow | sign-off, r27 |
| No SRAM access while `rst_n` is asserted | none | 0 in 1,030 cycles of reset and 0 in the two synchronizer cycles after it | own SRAM reset check on the routed netlist, r27 |
| Placed setup, before the tree | within 5% of the period (-0.435 ns) | +0.394 ns (SRAM reads) | grade timing report on the placement estimate, revision 0.1.3, r19 at 7f2d246 |
| Clock insertion, every flop and SRAM | <= 2.7 ns | 2.579 ns to flops, 2.137 ns to SRAMs | own clock report, r27 |
| Clock skew, flops and SRAMs | <= 0.6 ns | 0.520 ns (0.241 ns among flops), SRAM lead 0.367 ns | the same |
| Mean clock arrival against release 1.1 | within 50 ps at both corners | r28: `clk` 2.231 / 0.940 ns (+5 / -10 ps), `cfg_clk` 1.237 / 0.504 ns (+46 / +1 ps), slow / fast; r27: `clk` 2.309 / 0.986 ns (+83 ps, miss / +36 ps) | own clock report on r28's database at 014a0b9 and r27's, against 2.226 / 0.950 and 1.191 / 0.503 ns of r15 (release 1.1 reads within 1 ps of them on revision 0.1.4 in r27) |
| Pass cycles, fully occupied window | <= 2,299 | 2,068 (17.98 us) on the RTL and on the routed netlist | sign-off bench and gate-level simulation, r27 |
| Cycles with the FIFO full in the workload | 0 | 0 | the same |
| Size | about 32,000 cells | 24,728 logic cells at synthesis; 33,804 placed cells | sign-off, r27 |
| Outline, pins | release 1.1's | die 2,446.56 x 1,530.90 um (3,745,439 um2, goal 3,745,452); pins as release 1.1's | sign-off (`[frozen]`), r27 |
| Scan | eight chains within 10% | 455 or 456 registers each, shift simulation passes in all eight | own checks, r27 |
| Static IR drop | <= 3% per rail | 0.040% (0.480 mV) | sign-off, r27 |
| DRC, LVS, antennas | clean | 0 markers, 0 faults, 0 nets (after the antenna stage; 2 nets before it) | sign-off, r27 |

Power and energy of the throughput workload, at the typical corner and the activity of the `workload` run of the
testbench (112.1 us at 103 MHz, 100.4 us at 115 MHz for the same cycles):

| Macro | Power | SRAMs | Clock network | Energy of the workload | Source |
|---|---|---|---|---|---|
| 103 MHz, release 1.1 | 49.46 mW | 31.23 mW | 9.49 mW | 5,545 nJ over 112.1 us | sign-off, r27 at 512099d |
| 115 MHz grade, release 1.2 | 53.83 mW (r27: 54.65 mW) | 34.86 mW (r27) | 9.87 mW (r27) | 5,486 nJ over 100.4 us (r27) | sign-off, r28 at 014a0b9 (total); r27 at 8cd47a9 |
| compact derivative, release 1.3 | 49.17 mW (limit 49.34) | 31.23 mW | 9.22 mW | 5,512 nJ over 112.1 us | sign-off, r27 at 8cd47a9 |

The derivative's die is 2,737,407 um2 against release 1.1's 3,745,439 um2 (73.1%), and its clock network takes
0.27 mW less than release 1.1's.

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
* The 103 MHz macro's timing models carry no OCV, and the grade's carry the 5% derate. Every macro's models hold one
  value per clock-to-output arc and list the other side per output (integration notes, Views).
* The grade's hold at the fast corner has 0.039 ns of slack (r27; r28's database +0.042 ns).
* The grade's scan stitching and routing repair reuse the frozen flow's hooks, with one copied and changed file
  (`grade115/scan_chains.tcl`), because the flow's files are frozen with release 1.0.
* The derivative's hold at the fast corner has 0.061 ns of slack, on SRAM inputs. Its timing models carry the 5%
  derate as the grade's do, and its mean clock arrivals are its own, not release 1.1's (integration notes, The
  compact derivative).
* The derivative's west pins stand 253.26 um lower than release 1.1's; it is not a drop-in for the 103 MHz macro.
* The strict antenna check has not been run on the grade's and the derivative's layouts of runs r28 and r27, which
  have no diodes at the SRAM pins; `make signoff` runs it on them.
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
the same groups of the ECO's configuration on the patched copy, the SRAM reset check on release 1.1's RTL without
the repair (where it must fail) and with it, lock, design and bench of the 115 MHz grade at its
period, the 1.0 flow through global placement, `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl`, which holds the placed design and the flow's settings to the floorplan and scan
targets, the grade's flow through global placement with `signoff run --early` on its placed database, and the
compact derivative's lock, design and bench, its flow through global placement, `signoff run --early` and the floorplan
check with its own settings on its placed database, and for release 1.4 the SRAM model's equality test, lock,
design and bench of `signoff/antlia_sce_bist.toml` and the fourteen runs of the BIST bench (`make bist-function`).
`make ci` runs these parts four at a time, each at four threads; the flows run their own steps one after another. CI
took 2,108 s (35 minutes) at commit 5615f95 with the parts one after another, and 14 minutes 41 seconds at commit 0adfae6 on a
clean clone with an empty HOME, at low priority beside release run r26. Other targets:

| Target | Does |
|---|---|
| `make test` | model self-test, lock, design, bench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `place_repair_timing`, `cts`, `route`, `finish` | the flow stages, into `build/flow` |
| `make signoff` | the 1.0 flow and release 1.4's flow side by side, then the grade's and the derivative's flows, release 1.0's antenna repair, sign-off of 1.0, the ECO and its sign-off, the SRAM reset repair's ECO and its sign-off, the grade's, the derivative's and release 1.4's sign-offs, and the project's own checks and hand-off views of the repaired release 1.1's, the grade's, the derivative's and release 1.4's databases |
| `make antenna-eco`, `release-1-0` | release 1.0's antenna repair, an ECO on the flow's routed database into `build/antenna/flow`, and its sign-off with the congestion map and the strict antenna check |
| `make eco-sources` | the patched copy of the frozen sources in `build/eco/src` |
| `make eco-test` | model self-test, lock, design, bench, coverage and mutants of the patched copy |
| `make eco` | the ECO on release 1.0's repaired database, from the patch to the GDS, into `build/eco/flow` |
| `make reset-eco`, `release-1-1-reset` | the SRAM reset repair as an ECO on release 1.1's routed database into `build/reset/flow`, and its sign-off, own checks and views |
| `make sram-reset-test` | the SRAM reset check on release 1.1's RTL without the repair, where it must fail, and with it |
| `make own-checks` | floorplan, clock, clock-gating, scan shift, reset and SRAM reset checks on a final database (`FINAL`) |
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
| `eco/` | the patch of release 1.1 to the frozen sources and the SRAM reset repair after it, their generated layout commands and the generator, the two ECO stages, and the SRAM reset bench |
| `bist/` | release 1.4: the patch to release 1.1's sources and the new modules, the fault-injecting SRAM model and its equality test, the BIST bench and its runner, planted faults, the flow settings and hooks, and its design description |
| `compact/` | the compact derivative's flow settings and hooks (outline, pins, fixed-filler strips, SRAM-input drivers, setup ECO after routing), its design description, floorplan-check settings and reports |
| `grade115/` | the 115 MHz grade's flow settings and hooks, its design description, release 1.1's pin list (written by `grade115/write_pins.tcl`) and its timing report |
| `tb/`, `tests/` | the self-checking testbench, its case generator and cases, the scan and reset benches |
| `model/` | the bit-exact reference model, its self-test and the throughput workload |
| `constraints/` | `func.sdc` and `shift.sdc`, and the grade's `func_115.sdc` |
| `flow/` | the flow settings and its Tcl hooks by stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configurations of 1.0, the ECO, the repaired release 1.1, the grade, the derivative and release 1.4, their shared part, the kit's cell Liberty by corner, the specification's limits and the open items |
| `doc/` | the specification, the interface, the design review, verification, integration notes and release notes |
| `runs/` | the runs table and run records |
