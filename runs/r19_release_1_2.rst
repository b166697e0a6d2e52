r19: release run of release 1.2
===============================

r19 is ``make signoff`` on a fresh clone of commit 7f2d246 beside the project, so that sign-off compared the locked
files, with an empty build folder and the thread counts pinned in the Makefile (1.0 flow 8, ECO 4, grade flow 6,
sign-off 8). It built release 1.0's flow and the grade's flow side by side, signed off 1.0, ran the ECO of release 1.1
and signed it off, then signed off the grade, and ran every own check and ``make views`` on release 1.1's database
and on the grade's. The whole run took 153 minutes.

Verdicts
--------

::

    SIGNOFF PASS antlia_sce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS antlia_sce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS antlia_sce_115: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  lock         3 of 3 items passed      (grade: 0 of 73 locked files are missing or changed)
    PASS  frozen       4 of 4 items passed      (grade: ports, pins, pin order and outline of release 1.1)
    floorplan check, clock reports at both corners, clock gating, scan shift, reset x-check: passed, both databases
    views: passed (grade)
    views: 10 failed (release 1.1)

The views of release 1.1 failed because ``make views`` passes an empty ``OCV_DERATE`` for release 1.1, which the
scripts took as set, so no timing model was written. The check of release 1.1's views in run r18 had called
``scripts/views.sh`` directly, with the variable unset. Commit fce8598 treats an empty value as no derate, and ``make views`` at that
commit on r19's release 1.1 database passed. Its views are identical to run r16's except for the dates in the GDS
and SPEF headers, and the ECO database is identical to run r16's (the same SHA-256). The whole run was not repeated
after the fix.

The grade's flow equalled run r18's last scratch run stage by stage (the same database digests through global
routing), and its clock trim made the same choices:

::

    clock trim clk: -0.021 and -0.002 ns from release 1.1's mean at the slow and fast corners, -0.002 and -0.002 ns
        with clk_trunk_0 sg13g2_buf_8, clk_trunk_1 sg13g2_buf_16
    clock trim cfg_clk: +0.013 and -0.010 ns from release 1.1's mean at the slow and fast corners, +0.013 and -0.010
        ns with cfg_clk_root sg13g2_buf_4, clkbuf_0_cfg_clk sg13g2_buf_16, delaybuf_0_ sg13g2_buf_16

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - release 1.1 (ECO database)
     - 115 MHz grade
   * - setup, slow corner, ``func`` / ``shift``
     - +0.840 / +5.376 ns at 9.708 ns
     - +0.483 / +5.999 ns at 8.696 ns
   * - hold, fast / typical / slow corner
     - +0.101 / +0.185 / +0.322 ns
     - +0.051 / +0.133 / +0.260 ns
   * - mean clock arrival ``clk``, slow / fast
     - 2.226 / 0.950 ns
     - 2.216 / 0.945 ns
   * - mean clock arrival ``cfg_clk``, slow / fast
     - 1.191 / 0.503 ns
     - 1.204 / 0.493 ns
   * - static IR drop, VDD / VSS
     - 0.038% / 0.033%
     - 0.036% / 0.033%
   * - power at the workload's activity (SRAMs, clock)
     - 49.34 mW (31.29, 9.37)
     - 54.47 mW (34.93, 9.72)
   * - energy of the workload
     - 5,531 nJ over 112.1 us
     - 5,471 nJ over 100.4 us
   * - logic cells at synthesis, placed cells
     - 24,880, 33,418
     - 24,880, 33,479
   * - cell area, utilization
     - 543,709 um2, 57.31%
     - 541,288 um2, 57.24%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - pass cycles, FIFO-full cycles (RTL and routed netlist)
     - 2,068, 0
     - 2,068, 0

The grade's timing report on the sign-off extraction (``grade115/timing_report.tcl``) puts the SRAM reads at +0.483
to +0.617 ns by macro, every ``spk_ready`` endpoint inside the fence with +0.481 ns at the least
(``u_spike_fifo.u_gate_serial``), the stall register's worst path out of the FIFO at +1.056 ns and the spike FIFO's
1,430 named instances in x 1,963.7 to 2,437.9 um. The own clock report gives insertion of 2.446 ns to flops and
1.978 ns to SRAMs at the slow corner, 0.533 ns of skew across flops and SRAMs and an SRAM lead of 0.376 ns. The
grade's views passed every comparison with its sign-off, the timing models with the derate included.

Release 1.0 and the ECO gave the figures of runs r15 and r16, and ``--record`` left their rows of
``runs/signoff.csv`` unchanged. It added the grade's 19 figures.
