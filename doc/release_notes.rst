Release notes
=============

Release 1.4
-----------

Release 1.4 adds a memory built-in self-test of the six SRAMs to release 1.1 at 103 MHz, started and read through the
register port, as a drop-in for release 1.1 in the same chip. Outside a BIST its function and every cycle count are
release 1.1's, and the locked testbench passes unchanged on it. Releases 1.0 to 1.3 are unchanged and are rebuilt
and signed off by the same ``make signoff``. The release has its own sign-off configuration
(``signoff/antlia_sce_bist.toml``) with the specification's limits for it, and ``[frozen]`` from release 1.1's final
database holds its ports, pins, pin order and outline.

What the release adds (Antlia-SCE specification, SRAM built-in self-test; interface, BIST registers):

* A controller (``u_bist``) beside the register file and one collar per SRAM wrapper, which drives the SRAM's BIST
  port from registers in the strip along the SRAM's pin edge and compares the read words locally. ``A_BIST_CLK`` is
  ``clk`` through a clock gate that is open only while the BIST port is selected.
* March C- on a checkerboard and on the solid background with a write-mask element between them, all six SRAMs in
  parallel in 24,582 ``clk`` cycles (0.239 ms) from the taken start to done with no event in flight, and in 24,581
  when ``evt_ready`` is already low at the start. Each SRAM reports a fail flag, its first failing address and that
  word's failing bits.
* Registers at 0x30 to 0x36, a keyed start that is refused unless the core is idle, and a drain of the event input
  and binning before the BIST port is selected. The BIST clears the counts, membranes and the active bitmap. A core
  reset aborts it.
* The project's own fault-injecting SRAM model is the SRAMs' model of the sign-off configuration, and the BIST
  testbench is its extra bench.

Flow changes, on the grade's flow at release 1.1's period:

* The wrappers go into strips along their SRAMs' pin edges and the controller beside the register file. The regions
  stand down during timing-driven global placement, whose repair crashed with them (RSZ-2008), and the placer's
  cells are moved into them after it (run r22).
* Each BIST clock gate hangs on the tree branch of its SRAM's ``A_CLK``, so that both clock pins of an SRAM see
  about the same arrival.
* The flow's timing report reads the sign-off's case analysis (``scan_en`` and ``test_mode`` at 0), which was the
  cause of its difference to the sign-off's setup figure in release 1.3 (run r22).
* The clock trunk from the pin to the tap runs in three stages at 600 um spacing in place of four at 400 um, and the
  balance step's smallest delay cell is an ``sg13g2_buf_2`` in place of an ``sg13g2_buf_8``, through a copy of the
  locked balance script that differs in that line only (run r23: r22's tree came 0.08 ns late at its latest
  register, and its 328 single-pin ``sg13g2_buf_8`` delay cells took 1.8 mW).
* Before global routing an ``sg13g2_antennanp`` stands beside every SRAM input pin that a logic cell drives and
  beside every cell input that an SRAM output drives (2,082 in run r30), with the fanout split and the design repair
  of release 1.0's antenna repair (Release 1.1, Antenna diodes at the SRAM pins). Each SRAM pin's diode is then fixed
  in its pin's column, in the nearest row outside the pin edge with free sites, so that the straight Metal2 wire out
  of the pin joins it; the clock tree's cells stay where the tree stage put them (run r30: in r29's layouts 1,298 of
  1,698 SRAM pin diodes stood off their pin's column, and the one joined only through Metal3 failed the strict
  antenna check at 222.4).
* Clock nets are routed on Metal3 to Metal5, signal nets on Metal2 to Metal5 as before (run r26: with clock nets
  mostly on Metal2 and Metal3, r24's routed ``clk`` mean came 0.13 ns later than the tree stage's Metal4 estimate).

RTL and verification changes since the first trial layout (run r22):

* The controller's cycle counter counts its upper byte on a registered carry, which halved its carry chain (run r24's
  hand-started sign-off failed setup by 1.648 ns on it).
* The project's SRAM model checks the select rule at every clock edge and stops the run on a break, so that netlist
  and mutant runs, which carry no assertions, hold it too. Mutants that hold a BIST or functional SRAM enable high
  are now caught; 29 of 30 and 19 of 20 are caught in ``make bist-test``.

Release 1.3
-----------

Release 1.3 adds a third hard macro, the compact derivative, for a cost-reduced product of the chip family whose
layer slot keeps the width and gives up height. It has release 1.1's function cycle for cycle at 103 MHz (9.708 ns),
its ports, pin edges, pin order and layers, and the south pins' positions, in a die of 2,446.56 x 1,118.88 um against
2,446.56 x 1,530.90 um. Releases 1.0, 1.1 and 1.2 are unchanged and are rebuilt and signed off by the same
``make signoff``. The derivative has its own sign-off configuration (``signoff/antlia_sce_compact.toml``) with the
specification's limits for it, and ``[frozen]`` from release 1.1's final database holds its ports and pin order.

What the derivative changes, and why (Antlia-SCE specification, Compact derivative at 103 MHz):

* The band between the SRAM rows is 438.4 um high against 850.4 um; the SRAM rows, their orientations, the row gaps
  and the south pin channel are release 1.1's against the new core edges.
* The west and east pins keep their order, spacing and layers and move as one group each to the band's middle line:
  the event pins by -253.26 um, the spike pins not at all.
* Placement runs at a density of 0.6, routability-driven, with strips of fixed filler cells along the six SRAM pin
  edges, because release 1.1's density of 0.5 would fill 93% of the band's rows (design review, C1).
* The spike FIFO's fence, the event input's fence, the antenna diodes at the input pins and the wire capacitance by
  corner are the grade's.
* Before global routing, each driver of an SRAM input whose slew at the pin exceeds 0.45 ns takes the next larger
  drive (run r20: an SRAM-input slew of 0.714 ns failed the sign-off's electrical check).
* After detailed routing, the database is extracted as the sign-off extracts it, and the cells on paths with less
  than 0.1 ns of setup take the next larger drive and are routed again (run r20: the repair after routing split a
  net on the ``spk_ready`` path, and setup failed by 0.159 ns).
* The mean clock arrivals are the derivative's own, since it goes into another chip; the integration notes state
  them.

Run r21, ``make signoff`` on a fresh clone of commit 1e5ddc6, gave SIGNOFF PASS for all four configurations, and
every own check and ``make views`` passed on release 1.1's, the grade's and the derivative's databases. The
derivative's figures at sign-off: setup +0.970 ns (shift +4.749 ns), hold +0.0185 ns at the fast corner, clock
insertion at most 2.480 ns and skew 0.536 ns, static drop 0.035%, and 48.42 mW over the throughput workload (clock
network 8.56 mW, SRAMs 31.29 mW) against release 1.1's 49.34 mW.

Known limits of release 1.3 are those of the grade, with these changes:

* The derivative is not a drop-in for the 103 MHz macro: its outline and its west pins differ.
* Its least hold at the fast corner is 0.0185 ns, on SRAM write-mask inputs (runs, r21).
* The strict antenna deck of the closing guide was not run on its GDS.

Release 1.2
-----------

Release 1.2 adds a second hard macro, the 115 MHz grade of release 1.1, for a product of the chip family that runs
the layer at 8.696 ns. It has release 1.1's function cycle for cycle and drops into the 103 MHz macro's place: the
ports, pin positions, pin order and layers, outline, SRAM places, power grid and the mean clock arrivals that the
chip balances to are release 1.1's. Release 1.0 and release 1.1 are unchanged and are rebuilt and signed off by the
same ``make signoff``. The grade has its own sign-off configuration (``signoff/antlia_sce_115.toml``) with the
specification's limits for it, and ``[frozen]`` from release 1.1's final database holds its ports, pins, pin order and
outline.

What the grade changes, and why (Antlia-SCE specification, Speed grade at 115 MHz):

* It is implemented again from synthesis at 8.696 ns, on release 1.1's sources staged in a folder of its own. No
  timing patch was needed, since the placed setup was +0.39 ns at 8.696 ns (runs r17 and r18).
* The whole spike FIFO is fenced at the east end beside the spike pins, and the event input's first register beside
  the event pins. The ``spk_ready`` loop no longer crosses the band.
* The pins are created as release 1.1's final database holds them, not placed again.
* Each input pin has an antenna diode inside the block, and an input whose first cell is more than 500 um away has a
  buffer beside its pin.
* The flow's estimates scale the wire capacitance per corner as the sign-off extracts it. On nominal capacitance
  the flow read 0.29 ns of setup where the sign-off missed by 0.086 ns (run r17).
* After routing, the root cells of both clocks are sized against release 1.1's mean arrivals on an extraction made
  as the sign-off makes it, so the chip's tree needs no change.
* The scan chains are stitched as in release 1.1, with the register port's run handed to a neighbouring slice
  where a slice edge falls among its registers.

The hand-off views of the grade carry the 5% derate of the sign-off in their timing models (integration notes, The
115 MHz grade). The views of release 1.1 are unchanged.

Run r19, ``make signoff`` on a clean checkout of commit 7f2d246, gave SIGNOFF PASS for all three configurations. The
grade's figures at sign-off: setup +0.483 ns at 8.696 ns (shift +5.999 ns), hold +0.051 ns at the fast corner, mean
clock arrivals within 13 ps of release 1.1's at both corners, static drop 0.036%, and 54.47 mW over the throughput
workload (5,471 nJ for the workload, against 5,531 nJ at 103 MHz). Release 1.1's database and figures in the same run
equal those of runs r15 and r16.

Known limits of release 1.2 are those of release 1.1, with these changes:

* The spike FIFO and ``spk_ready`` limit of release 1.1 is removed by the fence.
* The input pins have antenna diodes, so the chip's wire on them is not limited by the block's own metal.
* The grade's timing models carry the derate. A clock-to-output arc has one value, the late one at the slow corner
  and the early one at the fast corner, so the other side is listed per output in the views
  (``antlia_sce_CORNER_ocv.tsv``).
* The grade's scan stitching is a copy of release 1.1's with one change, because the flow's files are frozen.

Release 1.1
-----------

Release 1.1 corrects one case of the register port by an engineering change order on the signed-off layout of
release 1.0. The RTL, testbench, constraints and flow of 1.0 are frozen, so that ``make`` rebuilds the 1.0 database.
The changes to the RTL, the testbench and its cases form one patch (``eco/``), which ``make`` applies to a copy of
the frozen sources, and the layout change is a scripted stage on the 1.0 routed database. The ECO has its own
sign-off configuration with the same limits and a frozen table that holds the ports, pins, pin order, outline,
clock tree and placement of 1.0.

What changed and why:

* A register write that waits on a pass could land after a waiting window end had been swapped in. After the pass
  of an empty window the clear ends before the pass, so the write was performed in the cycle in which the window end
  was swapped in with the old run enable, two cycles before the write reached its register. A CONTROL write that
  cleared the run enable then did not hold the window end. The register file now holds a waiting window end from the
  cycle in which a write is sampled until it has reached its register (``write_busy``), and the interface document
  gives the case with its outcome (Interface, Meeting requests). The ``meetings`` run fails on the 1.0 RTL and
  passes on 1.1 (run r13). The reference model applies writes in command order and did not share the fault.
* The hold repair after routing now works on the sign-off extraction. The flow's repair of 1.0 judged hold on the
  global-route estimate, which gives long nets about twice the extracted capacitance, so it saw none of the misses at
  the SRAM mask and data inputs and left 0.029 ns at the fast corner. The ECO's repair reads the 1.0 sign-off
  extraction per corner and repairs to 0.1 ns.
* The testbench varies the phase and frequency of ``cfg_clk`` by run, and prints the acknowledge latencies and
  alignments that each run reached (Verification, Testbench).
* The specification explains where the spike FIFO stands and what a new layout would change first (Antlia-SCE
  specification, Floorplan).
* The abstract's signal pins carry antenna areas by layer, so that a chip's antenna check sees the block's side
  of each net (Integration notes, Antennas). The abstract of 1.0 had none.

The layout change copies 10 cells of the new enable of the window swap into the 1.0 database and removes the 6
cells of the old one, adds delay cells, buffers and antenna diodes in the repair, and routes the touched nets again.
No cell of 1.0 moves, and the clock tree, pins and outline are those of 1.0.

SRAM reset repair
~~~~~~~~~~~~~~~~~

Every SRAM wrote word 0 at every ``clk`` edge while ``rst_n`` was held low, because initialization runs from the
reset values of its flag and address and the SRAM wrapper formed ``A_MEN`` from them alone. A block held in reset with
its clock running drew about 68.5 mW in its SRAMs at the typical corner, and the enables changed asynchronously to
``A_CLK`` at the assertion. ``eco/sram_reset.patch`` gates each ``A_MEN`` with the synchronized core reset, so no
SRAM is enabled while the core reset is asserted, and the 1,024 initialization writes follow the release with every
cycle count unchanged. Release 1.1 carries it as a second ECO on its routed database (13 cells of the new enables
in, 15 cells of the old ones and their buffers out), and the 115 MHz grade and the compact derivative as new runs
from synthesis. Release 1.4's patch is rebased on it. The project's own SRAM reset check counts the accesses on
each routed netlist (Verification, SRAM accesses during a core reset).

The sign-off, the views and the flows of the grade and the derivative now time the standard cells with the kit's
cell Liberty, revision 0.1.4, in place of the flow platform's copy, revision 0.1.3. The later revision gives each
input pin a capacitance range, and release 1.1's setup slack fell from +0.840 to +0.443 ns and its fast-corner hold
slack from +0.101 to +0.068 ns on the same layout (run r27).

On that revision the timing models' early clock-to-output arcs were up to 0.111 ns too slow, because the timer
writes each arc from the upper end of the capacitance ranges, which only the late side uses. Every macro's views now
take the early arcs of the fast-corner model from a copy of the cell Liberty with each range at its lower end, hold
the late side in the slow-corner model, and list the other side per output (``antlia_sce_CORNER_ocv.tsv``), as the
grade's views already did (Integration notes, Views).

The grade built with the repair in run r27 had its ``clk`` mean 83 ps after release 1.1's at the slow corner,
because a scan lockup latch 551 um from the other registers of its clock gate made that branch the latest. Its flow
now moves each lockup latch beside its launching register before the tree is built, and its database of run r28
lies within 10 ps of release 1.1's means for ``clk`` and within 46 ps for ``cfg_clk``.

Antenna diodes at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's antenna check, which the flows and the ECOs repair against, reads an SRAM pin's gate area from the LEF
view but not the macro's own metal behind the pin, up to 41% of the kit's ratio of 200 on Metal2. The kit's deck run
on the GDS, with the SRAMs' metal and gates and with a driver or diode counted only from the metal that joins it, put
an address input of membrane bank 0 over the ratio in the layouts of releases 1.0 and 1.1, and one of count bank 1 in
release 1.4's. Release 1.0's layout is now its flow's layout with an antenna repair, a scripted ECO
(``eco/antenna.mk``) that puts an antenna diode (sg13g2_antennanp) beside every SRAM input pin that a logic cell
drives and beside every cell input that an SRAM output drives, legalizes them with every other cell locked, routes
their nets again and repairs the fanout, slew and load that the diodes add. Release 1.0's flow settings stay locked,
and release 1.1's ECOs start from the repaired database and keep each diode on its pin's net. Release 1.4's flow puts
the same diodes in before global routing and fixes each SRAM pin's diode in its pin's column; its layout of run r30
passes the strict check. The strict antenna check (Verification, Strict antenna deck) runs on the
GDS of every macro in ``make signoff``.

Known limits of release 1.1 are those of release 1.0 below, with these changes:

* The waiting write of the last item of 1.0 is corrected.
* Hold at the fast corner has 0.062 ns of slack on revision 0.1.4 of the cell Liberty (sign-off of the repaired
  release 1.1, run r29), in place of release 1.0's 0.040 ns on revision 0.1.3.
* Five mutants survive (9, 12, 18, 95 and 99); the ``meetings`` run catches mutant 29.
* ``reg_ack`` rises at the fifth or sixth ``cfg_clk`` edge, depending on the phase of ``cfg_clk`` against ``clk``. A
  synchronizer that resolves late after a metastable sample is not simulated.
* The layout's scripts for the ECO repeat the procedures of the flow's routing repair (pins of a net, locking around
  legalization), because the flow's files are frozen with release 1.0.
* The spike FIFO keeps its place in the middle of the band, which leaves ``spk_ready`` 0.99 ns of slack at the slow
  corner (Antlia-SCE specification, Floorplan).
* Some input pins have no antenna diode inside the block and a long wire on the pin's layer before their gate
  joins, so the chip may add little metal on that layer to these nets without a diode of its own (Integration
  notes, Antennas).

Each release is named by its commit. Release 1.0 is commit 3318476.

Release 1.0
-----------

Release 1.0 of Antlia-SCE is the spike-count convolution engine as one flat hard macro, ``antlia_sce``, on IHP
SG13G2 at 103 MHz (9.708 ns), with six 1024x64 SRAMs. Its layout is the flow's layout with the antenna repair at
the SRAM pins (Release 1.1, Antenna diodes at the SRAM pins), which ``make signoff`` signs off as ``antlia_sce``.
Release 1.0 is signed off by run r30: in ``make signoff`` on a clean checkout of commit 1b29bbc the repaired layout
gave SIGNOFF PASS against the specification's limits in both modes (``func`` and ``shift``) and passed the strict
antenna check, and the project's own checks, run on the same database after the make, passed (README, Status).

The release holds:

* the RTL, frozen since run r06, with the bit-exact reference model and its self-test
* the self-checking testbench with its eleven runs, the case generator and the cases, and the scan shift and
  four-state reset benches
* the constraints of both modes, the flow settings and hooks, and the sign-off configuration with the
  specification's limits
* the project's own checks: floorplan, pins and layers, clock insertion and skew, clock-gating share, scan shift
  through all eight chains and the four-state reset check
* the specification, interface, design review, verification document and integration notes, and the records of
  every run that decided something

Hand-off views
--------------

``make views`` writes the views from the final database and the sign-off run's extraction into ``build/views``,
reads each of them back with the tools that an integrator would use, and fails if a view does not load or
disagrees with the sign-off figures beyond the stated tolerance. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout with fill, as signed off
   * - LEF
     - the abstract with the outline, the pins on their edges and layers, the TopMetal1 supply pins and
       obstructions over Metal1 to Metal5 and TopMetal1, with TopMetal2 free
   * - Liberty
     - timing models at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), each written with
       that corner alone, to be read with the flow platform's cell Liberty (revision 0.1.3) that the block was
       timed with
   * - Verilog
     - the final netlist, with and without supply pins
   * - SPEF
     - the sign-off extraction at both corners
   * - SDC
     - one file for each mode and corner, with the port budgets as numbers at the block boundary; the clock's
       arrival, which the budgets hold, moves by more than 1 ns between the corners

Known limits and listed misses
------------------------------

* Six mutants survive (9, 12, 18, 29, 95 and 99). The verification document gives for each why no port behaviour
  that the specification fixes can show it.
* One branch is not covered: the ``test_mode`` arm of the reset synchronizer, which the functional bench never
  enters.
* Hold at the fast corner has 0.040 ns of slack on revision 0.1.3 of the cell Liberty, the smallest margin of the
  block (sign-off of the repaired layout, run r29).
* The static IR drop is measured with ideal supplies at the TopMetal1 pins. The drop in the chip's grid down to
  those pins is not included.
* The core grid has no Metal5 straps. Metal5 carries only the SRAM grids (specification, Power grid).
* No SRAM built-in self-test controller and no at-speed test are part of the block. The SRAMs' test pins are
  tied, and the scan chains were simulated for shift only. No ATPG patterns were generated.
* The sign-off DRC reads the SRAMs as black boxes and does not check metal density.
* The timing models carry no on-chip variation. At the ports the derated netlist has up to 0.266 ns less slack
  than the model at the slow corner (integration notes, Port timing).
* The flow's own netlist (``6_final.v``) leaves out the 1,354 antenna diodes of the repaired layout, 1,230 of them
  at the SRAM pins (run r29). The hand-off netlists are written from the database and hold them.
* A pass of an empty window clears only the bitmap, so its clear can end before the pass-busy flag falls. A
  CONTROL write that waits for that pass with the run enable clear is then performed in the same cycle in which a
  waiting window end can start the next pass with the old run enable. The interface's wording ("performed when
  the pass ends, before its clear") does not describe this case. It was found by reading the RTL and was not
  simulated in release 1.0. Release 1.1 corrects it.
