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

![Routed layout of the self-test release, run r30](doc/antlia_sce_bist_layout.png)

The self-test release of run r30 keeps release 1.1's outline, SRAM rows and pins. Each SRAM's wrapper with its
collar (navy) stands in the strip along its pin edge, and the BIST controller (magenta) beside the register file.

## Status

Releases 1.1, 1.2 and 1.3 carry the SRAM reset repair: no SRAM is enabled while the core reset is asserted, and the
1,024 initialization writes follow its release (specification, Resets). Every timing figure of this section rests
on the kit's cell Liberty, revision 0.1.4, unless it names revision 0.1.3, the flow platform's copy that release 1.0's
sign-off and the runs before r27 used.

Release 1.0's layout is its locked flow's layout with the antenna repair at the SRAM pins (`eco/antenna.mk`): an
antenna diode beside every SRAM input pin that a logic cell drives and beside every cell input that an SRAM output
drives, with buffers that keep each SRAM pin and its diode on one net where the diodes take a net over the fanout
limit (release notes, Antenna diodes at the SRAM pins). Release 1.1's two ECOs start from it. Release 1.4's flow
puts the same diodes in before global routing and fixes each SRAM pin's diode in its pin's column.

Run r30, `make signoff` on a fresh clone of commit 1b29bbc (runs/r30_release_run.rst), took 2 hours 32 minutes and
gave SIGNOFF PASS for all six configurations, and the strict antenna check passed on all six layouts. Every own
check and `make views` passed on releases 1.1 to 1.3 inside the run. Release 1.0's release target runs no own checks;
`make own-checks SRAM_RESET_CHECK=` on its database in the same build folder, run by hand after the make, passed
(floorplan, clock report at both corners, scan shift, four-state reset; runs/r30/own_checks_release_1_0.txt).
Releases 1.0 to 1.3 are signed off by that run. The make ended with an error, because release 1.4's own clock report
missed two items at the slow corner (release 1.4 below).

| Macro | Layout | Commit | Setup, slow | Hold, fast | Power | Sign-off | Strict antenna check |
|---|---|---|---|---|---|---|---|
| release 1.0, 103 MHz (`antlia_sce`) | flow's layout with the antenna repair | 1b29bbc | +0.832 ns (revision 0.1.3) | +0.040 ns (0.1.3) | 49.31 mW (0.1.3) | SIGNOFF PASS, r30 | passes: two gates at 200.8, none at an SRAM |
| release 1.1 as released (`antlia_sce_eco`) | ECO on release 1.0's layout | 1b29bbc | +0.428 ns | +0.064 ns | 49.54 mW | SIGNOFF PASS, r30 | passes: two gates at 200.8 |
| release 1.1, 103 MHz (`antlia_sce_reset`) | ECO of the reset repair on release 1.1's database | 1b29bbc | +0.426 ns | +0.062 ns | 49.48 mW | SIGNOFF PASS, r30 | passes: two gates at 200.8 |
| release 1.2, 115 MHz grade (`antlia_sce_115`) | new run from synthesis | 1b29bbc | +0.504 ns | +0.042 ns | 53.83 mW | SIGNOFF PASS, r30 | passes: no gate over 200 |
| release 1.3, compact derivative (`antlia_sce_compact`) | new run from synthesis | 1b29bbc | +0.655 ns | +0.052 ns | 49.20 mW | SIGNOFF PASS, r30 | passes: two gates at 200.0 |
| release 1.4, SRAM self-test (`antlia_sce_bist`) | new run from synthesis | 1b29bbc | +0.065 ns | +0.054 ns | 49.52 mW | SIGNOFF PASS, r30; own clock report: two misses | passes: four gates at 200.5 to 200.7, none at an SRAM |

The figures of releases 1.0 to 1.2 equal those of runs r29 and r28 on the same layouts. The derivative's layout of
r30 differs from r27's, whose figures its section below gives. `make views` passed in r30 on the databases of
releases 1.1 (repaired), 1.2, 1.3 and 1.4.

### Release 1.4, the SRAM self-test (not signed off)

Release 1.4 adds a memory built-in self-test of the six SRAMs to release 1.1 at 103 MHz, reached through the
register port, as a drop-in for release 1.1 (specification, SRAM built-in self-test; interface, BIST registers). Its
configuration is `signoff/antlia_sce_bist.toml`. It is implemented from synthesis on the grade's flow at release
1.1's period, with each SRAM's collar in the strip along its pin edge and the controller beside the register file.
Its layout of run r30 (commit 1b29bbc, `make signoff` on a fresh clone) has SIGNOFF PASS and passes the strict
antenna check, the routed BIST bench, the scan, reset and floorplan checks and `make views`, but the own clock report
misses two items at the slow corner, so the release is not signed off:

* the `cfg_clk` mean arrival is 1.245 ns, 0.054 ns after release 1.1's (limit 0.05);
* the skew from the first SRAM clock pin to the latest flop is 0.662 ns, from count bank 1's `A_CLK` to a flop of
  its collar (limit 0.6).

Both come from the legalization after the SRAM pin diodes took their columns, which moved 128 clock buffers along the
pin edges by up to 67 um after the tree was balanced. Commit 8013af9 keeps every clock cell in place during that
step (run r31, runs/r30_release_run.rst).

Run r31 (commit 8013af9, the release's flow and target alone, at 8 threads against `make signoff`'s 7) kept the
column step from moving the tree, but its own tree came out later: at the slow corner the `clk` mean misses by
+0.064 ns and the SRAM-to-flop skew reads 0.636 ns; the `cfg_clk` mean passes (+0.045 ns) and the fast corner passes.
Its strict antenna check passes with no gate over 200; its sign-off had not ended at the landing (runs/r30_release_run.rst).

The figures below are run r30's at commit 1b29bbc on revision 0.1.4 of the cell Liberty, unless the source names
another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function, locked testbench | unchanged, bit and cycle exact | 16 of 16 bench items on the RTL, 24 of 24 gate-level runs on the synthesized and routed netlists | sign-off, r30 |
| BIST bench, fourteen runs | pass on RTL and routed netlist | 14 of 14 on the routed netlist (r30); 14 of 14 on the RTL (r27) | `bist/tb/run.sh` in `make release-1-4`, r30; r27 at c9d633a |
| BIST time | <= 30,000 `clk` cycles | 24,582 (0.239 ms) with no event in flight | routed BIST bench, `FIGURE bist_cycles 24582`, r30 |
| Model equal to the kit's | equal outputs | 3 x 200,000 random cycles equal; each fault class changes the output | `make bist-model-test` |
| Planted faults | each caught | 3 of 3 fault items pass | sign-off `faults`, r30 |
| Setup at the slow corner, 9.708 ns | WNS >= 0 | +0.065 ns, `u_binning.cnt_address[4]` to count bank 0's `A_ADDR[4]` | sign-off and `grade115/timing_report.tcl`, r30 |
| Global route | no overflow, clean pin edges | 0 overflow on every layer; pin-edge strips 53 to 63% on Metal2 and 68 to 80% on Metal3, no gcell over 100% | congestion map, r30 (`runs/r30/congestion_map_release_1_4.png`) |
| Mean clock arrival | within 50 ps of release 1.1's | slow: `clk` 2.184 ns (-0.042), `cfg_clk` 1.245 ns (+0.054, miss); fast: `clk` 0.927 ns (-0.023), `cfg_clk` 0.520 ns (+0.017) | own clock report, r30 |
| Clock insertion and skew, `A_BIST_CLK` included | <= 2.7 ns, <= 0.6 ns | insertion 2.518 ns; flops' skew 0.326 ns; first SRAM to latest flop 0.662 ns (miss); `A_BIST_CLK` within 0.083 ns of `A_CLK` | own clock report, r30 |
| Ten least hold endpoints | named with cause | 0.054 to 0.074 ns fast: count bank 0's `A_ADDR` from the binning's address registers, collar `A_BIST_ADDR` and `A_BIST_BM` of membrane bank 0, membrane `A_DIN`, and two scheduler-to-neuron flops | `compact/hold_report.tcl`, r30 |
| Size | <= 64,000 cells | 32,666 cells at synthesis (release 1.1: 29,556); 27,320 logic cells in the sign-off's count | sign-off, r30 |
| Strict antenna deck | ratio <= 220 | four gates at 200.5 to 200.7, none at an SRAM (r29's layouts: 222.4 inside count bank 1, miss) | `scripts/strict_antenna.sh`, r30 (`runs/r30/strict_antenna_release_1_4.txt`) |
| Power at the workload | <= 50.3 mW | 49.52 mW (release 1.1: 49.48 mW) | sign-off, r30 |
| Scan | eight chains within 10% | 551 or 552 registers each, shift simulation passes in all eight | own checks, r30 |
| Views against release 1.1's | drop-in | same outline, 135 pins with the same shapes, directions and arc kinds; largest pin antenna ratio 28 against 189 | `scripts/views_compare.py`, r30 (`runs/r30/views_compare.txt`) |

Open: the slow-corner clock arrivals against release 1.1's and the SRAM-to-flop skew, which r30 and r31 miss in
turn (earlier attempts at the routed `clk` mean, runs r22 to r24, are in their records; r30 meets it at both
corners); a `make signoff` on commit 8013af9 or later; the release notes' final figures.

### Release 1.1, the 103 MHz macro

Release 1.1 is signed off by run r30 (Status). It is release 1.0 with two changes made as engineering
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
goal was set after run r29 from the diode pass's 104 buffers on the flow's database. In run r30 each of the three
sign-offs passed all 8 of its goals; the figures are the same as r29's:

| ECO figure | Antenna repair of 1.0: goal | Measured, r29 and r30 | First ECO: goal | Measured, r29 and r30 | SRAM reset repair: goal | Measured, r29 and r30 |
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
