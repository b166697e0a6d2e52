r21: release run of release 1.3
===============================

r21 is ``make signoff`` on a fresh clone of commit 1e5ddc6, with the locked files copied beside it, an empty build
folder linked under ``/var/cache`` and the thread counts that the Makefile pins: release 1.0's flow at 8 threads in
the foreground, the grade's flow and then the derivative's flow at 6 threads each in the background, then the
sign-offs at 5 jobs each side by side. It started at 08:38 UTC and ended at 10:23 UTC (104 minutes 53 seconds wall,
882 CPU minutes). Two earlier attempts of this run, at commits a632e92 and b39da15, were stopped by hand before their
sign-offs: the first to take the SRAM-input slew fix, the second because its derivative database was the one that
failed setup in test c3 of run r20.

Verdicts
--------

::

    SIGNOFF PASS antlia_sce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS antlia_sce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS antlia_sce_115: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS antlia_sce_compact: 30 passed; not applicable: rebuilt, levels, faults, record

Each is both modes with the lock compared. The project's own checks (floorplan, clock, clock gating, scan shift in
all eight chains, reset) and ``make views`` passed on release 1.1's database (``build/views``), the grade's
(``build/views_115``) and the derivative's (``build/views_compact``); ``make signoff`` ended with status 0.
``runs/signoff.csv`` is the sign-off record that this run wrote.

Release 1.1 and the grade in this run give the figures of runs r15 and r19: release 1.1 setup +0.840 ns, hold
+0.101 ns fast, 49.34 mW (clock network 9.37 mW, SRAMs 31.29 mW); the grade setup +0.483 ns, hold +0.051 ns fast,
54.47 mW (9.72 mW, 34.93 mW).

The derivative
--------------

Flow: 09:14 to 09:51 UTC at 6 threads. Global placement at density 0.6, routability-driven; global routing without
overflow on any layer (Metal2 46.00%, Metal3 52.87%, Metal4 12.16%, Metal5 15.88%, each within 0.1 point of run
r20's c1). No congestion map was drawn of this global route; r20's map (``runs/r20_congestion.png``) is of c1's.
Detailed routing converged to 0 violations, and both routings after it, the repair's and the setup ECO's, ended at 0
too. The setup ECO after detailed routing resized 9 cells and read +0.646 ns on its
own extraction.

Sign-off figures (``signoff run signoff/antlia_sce_compact.toml``):

::

    setup  +0.970 ns func, +4.749 ns shift (slow corner)
    hold   +0.0185 ns fast, +0.0768 ns typical, +0.1753 ns slow
    power  48.42 mW at the workload (clock network 8.56 mW, SRAMs 31.29 mW), 5,428 nJ over 112.1 us
    die    2,446.56 x 1,118.88 um, 2,737,407 um2; 33,366 placed cells, 538,801 um2, 78.4% after routing
    wire   2.147 m, 230,817 vias; IR drop 0.035% (0.415 mV); DRC 0, LVS clean, antennas 0

Timing of the signed-off database on the sign-off's slow extraction with the 5% derate (``runs/r21/timing_signoff.txt``,
``grade115/timing_report.tcl`` with ``compact/ocv.sdc``; the placed report is ``runs/r21/timing_placed.txt``):

::

    worst setup slack 0.646 ns
    SRAM reads, worst path of each macro: +1.530 to +1.627 ns
    every endpoint of spk_ready: +0.941 ns (u_spike_fifo.u_gate_word GATE) to +2.482 ns (u_gate_output)
    stall, worst path that leaves the FIFO: +2.930 ns (to u_binning.active_bitmap[20])
    placed: worst +1.396 ns, SRAM reads +1.400 ns

The report reads 0.324 ns less than the sign-off's 0.970 ns. It times the flow's constraints with the 5% derate, not
the sign-off's constraints; the cause of the difference was not traced. The report names the paths; the sign-off's
figure is the one signed off.

Least hold (finding b), fast corner, on the sign-off's extraction and constraints (``runs/r21/hold_signoff.txt``,
``compact/hold_report.tcl``):

::

    0.018  u_binning.slot_mask[0] -> u_count_bank1.u_macro/A_BM[1]
    0.019  u_binning.slot_mask[0] -> u_count_bank1.u_macro/A_BM[0]
    0.023  u_binning.slot_mask[0] -> u_count_bank0.u_macro/A_BM[1]
    0.023  u_binning.slot_mask[0] -> u_count_bank0.u_macro/A_BM[0]
    0.060  u_binning.slot_mask[3] -> u_count_bank1.u_macro/A_BM[6]
    0.060  u_binning.slot_mask[3] -> u_count_bank1.u_macro/A_BM[7]
    0.063  u_binning.slot_mask[3] -> u_count_bank0.u_macro/A_BM[6]
    0.063  u_binning.slot_mask[3] -> u_count_bank0.u_macro/A_BM[7]
    0.084  u_neuron.g_channel[7].level_a[6] -> u_membrane_bank2.u_macro/A_DIN[62]
    0.088  u_neuron.g_channel[7].level_a[6] -> u_membrane_bank0.u_macro/A_DIN[62]

All ten are SRAM inputs, none a port register. Their cause is the SRAM's hold time at the fast corner (0.35 ns on
A_BM) against a short path from a register that drives both count banks' write masks, with the SRAM clocked only
0.145 ns ahead of the registers' mean at the fast corner against 0.342 ns at the slow corner: the lead shrinks with
the tree's delay, while the SRAM's hold does not shrink in proportion. The hold repair of the flow met every one,
with 462 hold buffers in all. At the slow corner the least SRAM-input hold is +0.175 ns on the same pins
(``runs/r21/hold_slow_sram.txt``).

Clock (own clock report): ``clk`` insertion at most 2.480 ns to flops and 2.047 ns to SRAMs, skew 0.536 ns among
flops and SRAMs (0.206 ns among flops), SRAM lead 0.342 ns slow and 0.145 ns fast; mean arrival ``clk`` 2.242 ns slow,
0.955 ns fast, ``cfg_clk`` 0.906 ns slow, 0.388 ns fast.

Views: the abstract has 133 signal pins (80 south on Metal2, 17 south on Metal4, 18 west and 18 east on Metal3) and
the supply pins on TopMetal1; the largest antenna ratio of the block's metal to gate on a pin is 51 (``reg_wdata[23]``,
Metal3). The derated models read up to 0.423 ns of hold at the slow corner (``scan_out[4]``) and up to 0.171 ns of
setup at the fast corner beyond the one value of an arc; the ``*_ocv.tsv`` files list them.

Not run in r21: the CI's derivative targets (they ran in CI at 1e5ddc6, 20 minutes 26 seconds), a congestion map of
r21's own global route, and the strict antenna deck of the closing guide on the derivative's GDS.
