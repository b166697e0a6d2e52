r20: first layout of the compact derivative
===========================================

r20 is the derivative's trial netlist taken through the compact outline, first to global routing at 8 threads (c1),
then again from synthesis at the 6 threads that ``make signoff`` pins, through detailed routing and a sign-off run
(c2), then from the clock tree stage with one change (c3), and last a setup ECO on a copy of c3's routed
database (c5). The derivative's flow settings are those of commit
f64fb03, c3's of b39da15. The c1 and c2 databases agree stage by stage through global routing (the same usage on
every layer), so placement does not depend on the thread count.

Floorplan
---------

The outline script took the frozen core and reported what this netlist alone would give:

::

    outline: this netlist would give a core of 2434.56 x 1115.10 um
    outline: core 2436.96 x 1111.32 um (aspect 2.193, utilization 72.9%), channel 80.32 um, die 0 0 2446.56 1118.88
    pins west: release 1.1's y 669.80 to 955.60 um move by -253.26 um to 416.54 to 702.34 um (band 340.24 to 778.64 um)
    pins east: release 1.1's y 458.12 to 658.24 um move by +0.00 um to 458.12 to 658.24 um (band 340.24 to 778.64 um)
    fence spike_fifo: 4287 instances (...), 76546 um2, box 1963.53 398.12 2441.76 718.24 um
    fence event_input: 50 instances (...), 1422 um2, box 4.80 380.24 24.80 738.64 um

The first placement stopped at once with GPL-0301: the spike FIFO's fence read 200.6% utilization, with 112,130 um2
of fixed area in a fence that holds no fixed cell. The global placer adds the area of every placement blockage to
each fence region's fixed area, whatever the blockage's maximum density (a hard blockage added 160,193 um2 in a
one-off test). The sparse strips along the SRAM pin edges are therefore built from fixed filler cells
(``compact/place_skip_io.tcl``): 6,632 fillers take 70% of the first seven rows past each halo, in 28.32 um blocks
every 40.32 um, staggered by row. The first layout with them failed detailed placement on site alignment (4,268
fillers), because the 40 um period was not a whole number of sites; the period is now rounded to an even number of
sites.

The floorplan check with the derivative's settings passed on the placed database (utilization 76.63% against 72.6
+- 4.7, aspect 2.1866, band 438.40 um, pins, keep-outs, layers, eight chains of 455 or 456 registers). It was seen
to fail on bad inputs:

::

    == compact settings on release 1.1's placed database (r19)
    FAIL utilization      55.96% (...), target 72.6 +- 4.7
    FAIL aspect           die 2446.56 x 1530.90 um, 1.5981 (core 1.5997), range 2.18 to 2.20
    FAIL logic band       850.42 um high, planned 438.40
    == release 1.1 settings on the derivative's placed database (c1)
    FAIL utilization      76.63% (...), target 53.0 +- 4.0
    FAIL aspect           die 2446.56 x 1118.88 um, 2.1866 (core 2.1929), range 1.5 to 1.6
    == a settings file that does not exist
    FAIL settings         /nonexistent is unreadable

Placement
---------

Global placement at a target density of 0.6, routability-driven and timing-driven, ended at iteration 1,181 with an
overflow of 0.099 against the target of 0.1 (the FIFO's region at 0.099 by iteration 1,221). The routability mode
did not reach its own congestion target and kept its least congested snapshot (weighted RUDY congestion 1.08, 0.2%
of area inflated). The placed cells take 444,658 um2 of 808,420 um2 of free area outside the fences and fillers, a
density of 0.53.

Placed timing (placement estimate, ideal clocks, slow corner, 0.3 ns setup uncertainty and the 5% derate,
``grade115/timing_report.tcl`` with ``compact/ocv.sdc``):

::

    worst setup slack 1.396 ns, total negative 0.000 ns
    SRAM reads, worst path of each macro: +1.396 to +1.402 ns, A_DOUT straight into the read register
    every endpoint of spk_ready: +1.816 ns (u_spike_fifo.record_count[4]) to +3.301 ns (u_gate_output)
    stall and stall_ahead, worst path that leaves the FIFO: +3.272 ns (to u_binning.active_bitmap[20]), +5.725 ns
    spike FIFO: 1430 instances in x 1963.7 to 2427.8 um, y 393.1 to 714.4 um

The placed setup is far inside the 5% bound (-0.485 ns). The registered stall crosses about 1,950 um of band to
binning with 3.27 ns to spare.

Global routing
--------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          194326         89384           46.00%             0 /  0 /  0
    Metal3          240479        127167           52.88%             0 /  0 /  0
    Metal4          238908         29037           12.15%             0 /  0 /  0
    Metal5          291249         46198           15.86%             0 /  0 /  0

No layer overflows. Against release 1.1's 29% and 33% on Metal2 and Metal3 (r19), the band's lower layers carry
about 1.6 times the load. The congestion map (``runs/r20_congestion.png``, ``scripts/congestion_map.sh`` on c1's
``5_1_grt.odb``) reads the router's stored grid, where usage counts wires, blocked tracks and the layer adjustment's
reserve over all tracks. The band's Metal2 and Metal3 read 90 to 100% over most of their area, Metal4 and Metal5
stay below 60% but for the clock spine and the channel, and no gcell overflows. The strips within 40 um of the pin
edges read lower than the band:

::

    layer   area                                mean    max  >100%   >90%
    Metal2  u_count_bank1, north strip         56.5%   100%      0     27
    Metal2  u_membrane_bank2, north strip      56.9%   100%      0     37
    Metal2  u_membrane_bank3, north strip      54.7%   100%      0     40
    Metal3  u_membrane_bank0, south strip      56.6%   100%      0     37
    Metal3  u_membrane_bank2, north strip      63.0%   100%      0      9
    Metal2  die                                69.6%   100%      0   4166
    Metal3  die                                71.5%   100%      0   4028

The gcells at 100% in the strips are the first row at the south SRAMs' pins, partly blocked by the macro's edge.

Detailed routing and sign-off (c2)
----------------------------------

Detailed routing at 6 threads converged in 29 minutes (14,101, 7,011, 6,127, 149, 1 and 0 violations), and the repair
after it routed 6 nets again. The sign-off run (``signoff run`` at 4 jobs) passed 29 checks and failed one:

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_membrane_bank3.u_macro/A_BM[8] 0.7141 ns (at most 0.5952)
    figures: power_mw=48.409 setup_slack_ns=0.31429 hold_slack_ns=0.022025 cell_area_um2=5.3867e+05
        wire_length_um=2.1474e+06 die_area_um2=2.7374e+06
    SIGNOFF FAIL antlia_sce_compact (not signed off): 29 passed; failed: electrical

The net ``membrane_bank_write_mask[10]`` is driven by an sg13g2_nand2_1 that also drives an sg13g2_buf_8, with 0.42
ns of slew at its input from a buffer chain of ``u_scheduler.init_busy``. The global-route estimate read 0.558 ns at
the SRAM pin, and the repairs, which judge a net's slew at its driver, accepted it; the extraction read 0.714 ns.
Over all 1,716 SRAM inputs the extraction reads 0.79 times the estimate on average and at most 1.37 times. From
commit b39da15 the derivative's hook before global routing gives every driver of an SRAM input whose slew at the pin
exceeds 0.45 ns on the placement estimate the next larger drive. It resized 19 drivers in three rounds (sg13g2_nand2,
a21oi, inv and buf), and the global-route estimate at A_BM[8] fell from 0.558 to 0.394 ns; the largest over all SRAM
inputs is now 0.499 ns. The global route of c3 is unchanged in overflow (0 on every layer) and within 0.1% in
demand.

The least hold at the fast corner is 0.022 ns. The ten least endpoints (``compact/hold_report.tcl`` on the sign-off's
extraction and constraints) are all SRAM inputs fed from registers next to them: the write mask of both count banks
from ``u_binning.slot_mask[0]`` and ``[3]`` (0.022 to 0.066 ns) and the membrane data from
``u_neuron.g_channel[7].level_a[6]`` (0.077 and 0.082 ns). On the worst, the SRAM clock arrives 0.05 ns before the
register's at the fast corner, the data path is 0.32 ns, and the SRAM's fast hold time on A_BM is 0.35 ns.

Sign-off of c3 and the setup ECO (c5)
-------------------------------------

c3 routed clean and its sign-off passed the electrical check (every SRAM input within its slew limit) and failed on
setup: -0.159 ns from ``spk_ready`` to the GATE pin of the spike FIFO's word clock gate (``u_spike_fifo.u_gate_word``).
The path was clean before detailed routing. The antenna diodes that the repair after detailed routing adds raised
the fanout of one placement buffer on that path to 9, over the Liberty limit of 8, and the repair split it with an
sg13g2_buf_1 (``fanout13188``), which added the delay. The flow's own repair after detailed routing judges setup on
the global-route estimate, not on the extraction that the sign-off reads.

From commit 1e5ddc6 the derivative's hook after detailed routing (``compact/route.tcl``, ``compact/setup_eco.tcl``)
runs the flow's repair and then extracts the routed database with the grade's extraction rules, scales the wire
capacitance at the slow corner as the sign-off does, applies the 5% derate, and gives each gate and buffer on a path
with less than 0.1 ns of setup the next larger drive; it legalizes the resized cells and routes their nets again. On
c3's database (test c5) it resized 9 cells: its own slow-corner setup went from -0.188 to +0.647 ns, the fast-corner
hold stayed at +0.018 ns, and no pin broke a slew limit. c5 was a test of the hook on a copy of c3's database and
was not signed off; the first database built with the hook through the whole flow is run r21's.

Not run on c1 to c5: the own checks on c3 and c5, and the views of c3 and c5; c2's own checks and views ran by hand
and passed (clock insertion at most 2.483 ns, skew 0.550 ns, SRAM lead 0.346 ns slow and 0.146 ns fast). The full
run is r21.
