r22: first layout of the self-test release
==========================================

r22 takes release 1.4's RTL (commit ccf2d89) through the self-test release's flow (``bist/config.mk``, on the
grade's flow at release 1.1's period) at the 6 threads that ``make signoff`` pins, in ``build/bist``, beside a
rebuild of release 1.0 and the ECO of release 1.1 at 8 and 4 threads on a new machine. Release 1.0's sign-off in
this run passed (29 items). The flow settings at the end of the run are those of commit 6a6c8ed.

Synthesis
---------

The synthesis count (``flow/synthesis_count.tcl``) read 27,329 logic cells (445,034 um2), 117 clock gates and 5,361
synthesis buffers left out, against release 1.1's 24,882 cells (389,987 um2) and 96 clock gates in its ECO synthesis
of this run: the controller and six collars add 2,447 cells and 21 clock gates. The locked testbench
passed on the RTL (16 of 16 bench items), and so did the twelve runs of the BIST bench.

Placement
---------

The first placement made the collar strips and the controller's region at the floorplan, as the grade makes its
fences. Timing-driven global placement stopped in its repair at an overflow of 0.63::

    [CRITICAL RSZ-2008] buffering pin _53927_/Y: wire step options empty

``_53927_`` drives ``core_rst_n``, whose sinks now include the collars' result registers in the six strips. The same
placement was repeated from the pin placement with the regions changed, at 3 threads each:

.. list-table::
   :header-rows: 1

   * - Variant
     - Regions in timing-driven placement
     - Result
   * - A
     - collar strips inclusive, controller exclusive
     - RSZ-2008 on ``_53927_``
   * - B
     - none (fences only)
     - passed
   * - C
     - strips 80 um deep at 25% utilization
     - RSZ-2008 on ``_53927_``
   * - D
     - all, placement not timing-driven
     - passed
   * - E
     - strips only
     - RSZ-2008 on ``_53927_``
   * - F
     - controller only
     - RSZ-2008 on ``input2949/X``

Any self-test region in place crashed the repair, and placement without timing lost 3 to 4 ns of setup in run r09,
so the regions stand down during timing-driven placement. Without them the collars spread: on variant B's
placement the median collar cell of count bank 0 stood 274 um from its SRAM's pin edge and the farthest 342 um, and
in the worst strip 541 um. A second, incremental placement with the regions did nothing (GPL-0156, every instance
placed), and a placement from the current positions without timing spread the whole band again (its overflow rose
from 0.27 to 0.68 and came back down over 419 iterations). The flow therefore keeps the regions for the placement
without pins, where they guide the scan stitching, takes them down for timing-driven placement
(``bist/global_place.tcl``), and after it moves every member that stands outside its region to the nearest point
inside (``bist/place.tcl``, about 340 cells a collar and the 367 cells of the controller). Detailed placement
legalized them with a largest move of 90 um. A first run of this order without the regions at the floorplan stopped
with GPL-0307 (divergence) at the pinned 6 threads, and again with ``MAX_PLACE_STEP_COEF`` at 1.03.

Collar cells from their SRAM's pin edge, on the placed database::

    u_count_bank0    287 cells: median 30 um, 90% within 57 um, farthest 76 um
    u_count_bank1    287 cells: median 23 um, 90% within 60 um, farthest 94 um
    u_membrane_bank0 287 cells: median 34 um, 90% within 53 um, farthest 60 um
    u_membrane_bank1 287 cells: median 30 um, 90% within 53 um, farthest 72 um
    u_membrane_bank2 287 cells: median 26 um, 90% within 49 um, farthest 64 um
    u_membrane_bank3 289 cells: median 26 um, 90% within 60 um, farthest 83 um
    u_bist            98 cells: x 1306 to 1406 um, y 612 to 805 um (register file centred at 1425, 730)

Placed setup, placement estimate with ideal clocks, slow corner, 5% derate and the sign-off's case analysis
(``grade115/timing_report.tcl`` with ``bist/ocv.sdc``)::

    worst setup slack 1.033 ns
    1.033 u_neuron.pair_3[0]$_DFF_P_/Q -> u_neuron.g_channel[4].level_b[2]$_DFF_P_/D
    SRAM reads +1.405 to +1.415 ns, spk_ready least +1.533 ns (u_spike_fifo.stall)
    2.967 u_core_reset_sync.second$_DFF_PN0_/Q -> u_membrane_bank1.u_collar.fail_bits[6]$_DFF_PN0_/RESET_B

Without the moved collars the same report read +0.897 ns with ``compact/ocv.sdc``; with them +0.513 ns, on a
``scan_en`` path into a clock gate that the sign-off does not time (below).

Clock tree and global route
---------------------------

The tree moved the six BIST clock gates onto their SRAMs' ``A_CLK`` branches; the SRAM lead step then needed 12, 4
and 0 delay cells. Setup after the tree read +0.17 ns on the flow's estimate, the least on collar result registers'
reset recovery. Global routing ended with no overflow on any layer (Metal2 37.7%, Metal3 41.4%, Metal4 13.2%, Metal5
13.2% by the router's count). The congestion map of that global route (``runs/r22/congestion_map.png``) shows no gcell
over 100% on any layer; along the six pin edges the strips' mean usage is 49 to 60% on Metal2 and 67 to 80% on Metal3,
with the most gcells over 90% in the north strip of membrane bank 2 (Metal3, 122 gcells) where the collar, the read
registers and the functional drivers meet.

Detailed routing and sign-off
-----------------------------

Detailed routing took 4,538 s at 6 threads on a loaded machine and ended with no violation; the repair after
routing rerouted 36 nets, and the antenna repair added 2 diodes. The grade's root trim on the sign-off-style
extraction could not bring ``clk`` back::

    clock trim clk: +0.092 and +0.044 ns from release 1.1's mean at the slow and fast corners,
                    +0.092 and +0.044 ns with clk_trunk_0 sg13g2_buf_16, clk_trunk_1 sg13g2_buf_16

``signoff run signoff/antlia_sce_bist.toml`` (without ``--record``) on the routed database: every group that had
finished when this record was written passed (lock, design, bench 16 of 16, gatesim 24 of 24, coverage, mutants,
size, structure, placement, parasitics, electrical 19 of 19, antenna, corners, equiv, crossings, grid, constrained,
clocks, exceptions, sdc, frozen 4 of 4, macros, power, routing, rtl, ir, lvs, drc) but slack and goals::

    FAIL  slack  38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -1.1557 ns (at least 0), u_bist.element[0]$_SDFFE_PN0P_/Q to
          u_bist.address[9]$_SDFFE_PN0P_/D; 5 of 10628 endpoints miss, by 3.298 ns in all

The run ended ``SIGNOFF FAIL`` with 28 groups passed and slack, goals, faults and record failed. The record had no
row yet (``--record`` was left off for a trial). The faults check found both planted faults caught by a failing
BIST run, but judged coverage, in which a failing run is an error and not a failed item, so it counted neither::

    fail stuck_compare_bit: no item of coverage went from pass to fail (error run: run test=fault,sram_fault=stuck1,...
         BENCH FAIL fault: after a BIST with a fault: register 31 reads 00000002

The configuration now judges each planted fault by the BIST bench's own runner (``command`` and ``says``).

The goals check failed on power, and DRC passed its three decks::

    FAIL  goals  3 of 4 items passed
          fail power_mw: 50.625 (at most 50.3)

Summed by kind from the sign-off's per-instance power (``power/instances.tsv``), against release 1.0's of this run:

.. list-table::
   :header-rows: 1

   * - mW at the workload
     - release 1.0, r22
     - release 1.4 trial, r22
   * - SRAMs
     - 31.288
     - 31.289
   * - clock buffers (``clk*``)
     - 9.099
     - 9.994
   * - collars, controller
     - none
     - 0.168, 0.005
   * - hold buffers
     - 0.045
     - 0.067
   * - other cells
     - 8.871
     - 9.103
   * - total
     - 49.303
     - 50.625

The idle self-test logic itself takes 0.17 mW; the clock tree that now also reaches the collars' clock gates and
registers in the six strips takes 0.9 mW more, which is the same tree whose mean arrival came late (below).

The failing path runs 9.45 ns through 24 cells: the element number's decode into the element's kind, its direction,
the end-of-sweep compare and the next address. At placement it had more than 1 ns of slack; the controller's cells
were moved into their region after timing-driven placement, and the repairs did not recover it. Commit 6b0a75d
makes the kind, background and direction registers that load as the element changes, so the next address waits
only for the end-of-sweep compare; the twelve BIST runs pass on that RTL. It has not been laid out.

Hold at sign-off: +0.038 ns fast, +0.080 ns typical, +0.142 ns slow, all on ``u_count_bank1.u_macro/A_BM[5]``.
Shift mode setup +4.483 ns. The ten least hold endpoints at the fast corner (``runs/r22/hold_signoff.txt``) are SRAM
inputs: count banks' write masks from ``u_binning.slot_mask[2]``, membrane data, and three collars' ``A_BIST_ADDR``
pins, 0.038 to 0.075 ns, because the SRAMs' hold of about 0.35 ns meets an SRAM lead that is about half as long at
the fast corner. The BIST bench's twelve runs passed on the routed netlist (``ODB=... bist/tb/run.sh``, 2 to 3 s a
run); the sign-off's gate-level check runs only the design's bench.

Own checks on the routed database (``runs/r22/own_checks.txt``): floorplan, scan (eight chains of 550 or 551
registers, shift simulation in all eight), clock gating (4,318 of 4,407 flops behind 117 gates, 98.0%) and the
reset x-check passed. The clock report passed at the fast corner and failed one item at the slow corner::

    FAIL clk mean arrival       2.303 ns, reference 2.226 ns, difference +0.077 ns, limit 0.05
    PASS clk flops and srams skew  0.542 ns ..., limit 0.6
    PASS clk sram pin pairs     A_BIST_CLK +0.090 ns from A_CLK at u_count_bank0.u_macro, limit the flops' skew 0.238
    PASS clk sram lead          0.367 ns ahead of the flops' mean
    PASS clk mean arrival       0.980 ns, reference 0.950 ns, difference +0.030 ns, limit 0.05   (fast)

The tree is later as a whole, not at the collars: on the tree stage's estimate the collars' 698 flops average
2.332 ns against 2.309 ns for the 3,523 other flops. The balance step delays every register to within 0.08 ns of the
latest one, and the latest register of this tree came at 2.426 ns against 2.344 ns in release 1.0's tree of this run
(the latest on the estimate was a read register in membrane bank 3's strip, after routing a register-file flop).
Which branches made it late was not traced. The root trim already takes the largest root cells. This is
open: the next layout needs the strips' branches or the balance step changed, not the trim.

The timing report against the sign-off (review finding a of release 1.3)
---------------------------------------------------------------------------

The derivative's timing report on its signed-off database read 0.646 ns where the sign-off read 0.970 ns. The same
difference shows on release 1.0's database of this run: the report read 0.304 ns and the sign-off 0.848 ns. The
report's worst path was ``scan_en`` into the ``SCE`` pin of ``u_neuron.u_gate_stage_4``, a clock gate's setup check.
The report reads the flow's constraints (``6_final.sdc``), in which ``scan_en`` is an input with a 2.4 ns budget;
the sign-off holds ``scan_en`` and ``test_mode`` at 0 in ``func`` (``[[inserted]]``), so it never times that path.
With ``set_case_analysis 0`` on both ports (``bist/ocv.sdc``) the report's worst path on release 1.0's database is the
sign-off's, to the picosecond::

    0.848448 u_neuron.pair_3[0]$_DFF_P_/Q -> u_neuron.g_channel[2].level_b[3]$_DFF_P_/D   (report)
    slack max setup 0.848448 u_neuron.g_channel[2].level_b[3]$_DFF_P_/D                     (sign-off, sta.tsv)

The self-test release's reports use ``bist/ocv.sdc``. The derivative's own reports keep ``compact/ocv.sdc``, as run
r21 wrote them.

Strict antenna deck
-------------------

``scripts/strict_antenna.sh`` runs the closing guide's stricter copy of the kit's antenna deck. On release 1.0's GDS
of this run it took 19 minutes and found 8 gate polygons of 4 nets over the kit's ratio of 200, two of them at 226.9
inside membrane bank 0's pin row, over the 220 that the guide lets stand, so the script failed, as it must on such an
input.

On this run's self-test GDS the same deck took 20 minutes and failed (``runs/r22/strict_antenna.txt``): 10 gate
polygons of 5 nets over 200, two nets at 254.3 and 239.8 on SRAM input gates inside count bank 0 at x 400 to 402 um,
in the middle of its pin row where the BIST port's control and address pins stand, and three nets between 200.0 and
209.7 that may stand. The nets were not traced to their pins in this session. The next layout needs a diode at those
SRAM inputs, as the closing guide gives for a block's inputs.
