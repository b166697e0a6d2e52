Runs
====

Each row is one flow run of the full design, at 9.708 ns up to r16 and for the 103 MHz macro, at 8.696 ns for the
115 MHz grade from r17 on, and at 9.708 ns in the compact outline for the derivative from r20 on, and for the self-test release from r22 on. Timing is at the
slow corner with 5% derates and 0.3 ns of setup uncertainty. A figure marked sign-off comes from ``signoff run`` on that run's database, one marked flow from
the flow's own final report. Overflow is the global router's total, DRC the detailed router's final count and the
deck's markers, and area the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - b915c3e
     - global route (failed)
     - -0.03 (placement repair)
     - -0.03
     - not read
     - 512
     - not run
     - 486,263
     - r01_trial_placement.rst
   * - r02
     - d8bd80e
     - GDS, full sign-off
     - -0.892 (sign-off)
     - -0.27 (flow)
     - -0.111 (sign-off, fast)
     - 0
     - 0 router, 20 deck (NBL.c, NBL.d, NW.b1)
     - 555,930
     - r02_channel.rst
   * - r03
     - 8cc9645
     - GDS, sign-off timing
     - -1.033 (sign-off)
     - -0.43 (flow)
     - -0.053 (sign-off, fast)
     - 0
     - 0 router, deck not run
     - not read
     - r03_clock_tree.rst
   * - r04
     - 84e927f
     - GDS
     - -2.23 (flow, after the repair)
     - -432.94 (flow)
     - 0 violations (flow)
     - 0
     - 0 router, deck not run
     - not read
     - r04_route_repair.rst
   * - r05
     - 5a72f0a
     - GDS, full sign-off
     - -0.525 (sign-off)
     - 0.00 (flow)
     - met (sign-off, all corners)
     - 0
     - 0 router, 0 deck
     - 533,090
     - r05_signoff.rst
   * - r06
     - 8b509d8
     - GDS, full sign-off
     - 0.020 (sign-off)
     - 0.00 (flow)
     - 0.079 (sign-off, worst corner)
     - 0
     - 0 router, 0 deck
     - 552,020
     - r06_signoff.rst
   * - r07
     - 8b509d8, lead 0.4
     - detailed route (repair crashed)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - r07_lead.rst
   * - r08
     - 64bcbb4, from r06's placement
     - GDS, sign-off slack and electrical
     - -0.032 (sign-off)
     - 0.00 (flow)
     - 0.016 (sign-off, fast)
     - 0
     - 0 router, deck not run
     - 552,978
     - r08_clock_estimate.rst
   * - r09
     - 64bcbb4, from r06's scan-stitched netlist
     - GDS, sign-off slack, electrical and antenna
     - 0.848 (sign-off)
     - 0.00 (flow)
     - 0.029 (sign-off, fast)
     - 0
     - 0 router, deck not run
     - 542,230
     - r09_timing_driven.rst
   * - r10
     - 86b5e75, from r06's floorplan
     - global route (trial grid)
     - 0.02 (global route estimate)
     - not read
     - not read
     - 0
     - not run
     - not read
     - r10_core_metal5.rst
   * - r11
     - 22381aa, clean checkout
     - GDS, full sign-off (SIGNOFF PASS)
     - 0.848 (sign-off)
     - 0.00 (flow)
     - 0.029 (sign-off, fast)
     - 0
     - 0 router, 0 deck
     - 542,230
     - r11_clean_signoff.rst
   * - r12
     - 3318476 (release 1.0), clean checkout
     - GDS, full sign-off (SIGNOFF PASS), views
     - 0.848 (sign-off)
     - 0.00 (flow)
     - 0.029 (sign-off, fast)
     - 0
     - 0 router, 0 deck
     - 542,230
     - r12_release.rst
   * - r13
     - 85572eb, patched copy, bench only
     - bench on the 1.0 RTL (fails meeting 5) and on the 1.1 RTL (passes)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r13_meetings.rst
   * - r14
     - b007301, ECO on r11's database
     - GDS of the ECO, full sign-off of the ECO (SIGNOFF PASS with the record written)
     - 0.840 (sign-off)
     - 0.00 (flow)
     - 0.101 (sign-off, fast)
     - not read (incremental route prints none)
     - 0 router, 0 deck
     - 543,709
     - r14_eco.rst
   * - r15
     - 3a6b517, clean checkout (release 1.1)
     - GDS of 1.0 and of the ECO, full sign-off of both (SIGNOFF PASS), own checks and views of the ECO
     - 0.840 (sign-off, ECO)
     - 0.00 (flow)
     - 0.101 (sign-off, fast, ECO)
     - 0 (1.0)
     - 0 router, 0 deck
     - 543,709
     - r15_release_1_1.rst
   * - r16
     - 50561d1, clean checkout (release 1.1 repeated); views again at adc8e0f
     - as r15, and views with antenna areas in the abstract
     - 0.840 (sign-off, ECO)
     - 0.00 (flow)
     - 0.101 (sign-off, fast, ECO)
     - 0 (1.0)
     - 0 router, 0 deck
     - 543,709
     - r16_release_1_1_repeat.rst
   * - r17
     - c5d1927, grade, nominal wire capacitance
     - GDS of the grade, full sign-off (FAIL: setup, record)
     - -0.086 (sign-off)
     - -0.414 (sign-off)
     - 0.028 (sign-off, fast)
     - 0
     - 0 router, 0 deck
     - 540,056
     - r17_grade_first.rst
   * - r18
     - 5e46fff to 7f2d246, grade, scratch runs
     - GDS of the grade, sign-off slack, clocks, electrical, routing and antenna
     - 0.483 (sign-off)
     - 0.00 (sign-off)
     - 0.051 (sign-off, fast)
     - 0
     - 0 router, deck not run
     - not read
     - r18_grade_closure.rst
   * - r19
     - 7f2d246, clean checkout (releases 1.0, 1.1 and 1.2); release 1.1's views again at fce8598
     - GDS of 1.0, the ECO and the grade, full sign-off of all three (SIGNOFF PASS), own checks and views of release
       1.1 and the grade
     - 0.483 (sign-off, grade); 0.840 (ECO)
     - 0.00 (sign-off)
     - 0.051 (sign-off, fast, grade); 0.101 (ECO)
     - 0 (1.0 and grade)
     - 0 router, 0 deck
     - 541,288 (grade)
     - r19_release_1_2.rst
   * - r20
     - f64fb03, b39da15, 1e5ddc6
     - GDS and sign-off of the derivative: c2 failed electrical (one SRAM-input slew), c3 failed setup; c5 tested
       the setup ECO on c3
     - +0.314 (sign-off, c2); -0.159 (sign-off, c3); +0.647 (ECO's own timing, c5)
     - 0.00 (sign-off, c2)
     - +0.022 (sign-off, fast, c2)
     - 0 (c1, c2, c3)
     - 0 router, 0 deck (c2, c3)
     - 538,670 (c2)
     - r20_compact_trial.rst
   * - r21
     - 1e5ddc6
     - release run: GDS and SIGNOFF PASS of all four configurations, own checks and views of 1.1, the grade and the
       derivative
     - +0.970 (sign-off, derivative)
     - 0.00 (sign-off, derivative)
     - +0.0185 (sign-off, fast, derivative)
     - 0
     - 0 router, 0 deck
     - 538,801 (derivative)
     - r21_release_1_3.rst
   * - r22
     - ccf2d89 (RTL), 6a6c8ed (flow)
     - first layout of the self-test release: GDS and sign-off, which failed setup in the controller
     - -1.156 (sign-off)
     - -3.30 (sign-off)
     - +0.038 (sign-off, fast)
     - 0
     - 0 router
     - 623,551
     - r22_bist_trial.rst
   * - r23
     - 6b0a75d (RTL), 7de13e8 (flow)
     - trial of the self-test release to global route with the shorter trunk, lighter delay cells and SRAM-input
       diodes; tree-stage attempts on r22's placement
     - +0.415 (global route, placement estimate, propagated clocks)
     - 0.00 (same)
     - +0.084 (same)
     - 0
     - not run
     - 629,167 (global route)
     - r23_bist_tree.rst
   * - r24
     - 7de13e8
     - release run, not finished at the landing: release 1.0 SIGNOFF PASS; the grade's, the ECO's and the
       self-test release's GDS (routing repair of almost two hours); routed ``clk`` mean +0.067 ns slow on the trim
     - -1.648 (sign-off by hand, self-test release)
     - -6.83 (same)
     - not read
     - 0 (self-test release)
     - 0 router (self-test release)
     - not read
     - r24_release_1_4.rst
   * - r25
     - 6b0a75d (RTL), the commit of this row's record (flow)
     - SRAM-input diodes one a net and SRAM, with a design repair after them: two trials from r23's tree stage to
       global route
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - r25_bist_diodes.rst
   * - r26
     - 9a1bfb5
     - release run: SIGNOFF PASS for release 1.0, the ECO (1.1), the grade (1.2) and the derivative (1.3), own checks
       and views passed on 1.1 to 1.3; the self-test release's flow stopped in its antenna repair after routing
       reached 0 violations; t28 trial to global route
     - +0.848 (sign-off, 1.0), +0.840 (1.1), +0.483 (1.2), +0.970 (1.3); self-test: +1.171 (placement)
     - 0.00
     - +0.029 / +0.101 / +0.051 / +0.018 (sign-off, fast)
     - 0
     - 0 router (self-test release, before antenna repair)
     - not read
     - r26_release_1_4.rst
   * - r27
     - c9d633a to the commit of its record
     - SRAM reset repair and the kit's cell Liberty (0.1.4): release 1.0 rebuilt (SHA of r11's), release 1.1's ECO
       and the repair's ECO on it (SIGNOFF PASS ``antlia_sce_reset``), the grade and the derivative as new runs with
       an antenna stage and an SRAM clock ECO; views of the repaired 1.1 miss on the models' early arcs
     - +0.441 (sign-off, repaired 1.1), +0.303 (1.2), +0.658 (1.3); 0.1.4
     - 0.00
     - +0.068 / +0.039 / +0.061 (sign-off, fast; 0.1.4)
     - 0
     - 0 router, 0 deck (1.1 to 1.3)
     - 543,817 (repaired 1.1)
     - r27_reset_repair.rst
   * - t29
     - 98a5a45, ``CONTROL_UTILIZATION=0.35``
     - trial of the self-test release through detailed routing (stopped after it)
     - not read
     - not read
     - not read
     - 0 (Metal2 36.70%, Metal3 42.54%)
     - 0 router after 8 passes, 59 minutes
     - not read
     - r27_reset_repair.rst
   * - r28
     - d20cac7, views of 00ec912, grade of 014a0b9
     - release run on a fresh clone (``make signoff``), top-level make terminated: SIGNOFF PASS for 1.0, 1.1 as
       released, the grade and the derivative; repaired 1.1 not ended; self-test release not signed off
     - +0.504 (grade, sign-off timing group); 0.1.4
     - 0.00
     - +0.042 (grade, sign-off timing group, fast)
     - 0
     - 0 router (1.0 to 1.3; self-test release 0 after its antenna round, 48 at the longest plateau); 0 deck (1.0 to 1.3)
     - not read
     - r28_release_run.rst
   * - r29
     - c484bed to adf36eb (the commit of each step is in the record)
     - antenna diodes at the SRAM pins: release 1.0's antenna repair (ECO on the locked flow's layout), release 1.1's
       ECOs on it, SIGNOFF PASS for ``antlia_sce``, ``antlia_sce_eco`` and ``antlia_sce_reset``, strict antenna check
       fails on the flow's layout (226.9) and passes on the three repaired ones (200.8); own checks and views passed
       on the repaired 1.1; self-test release's flow not ended
     - +0.832 (1.0, 0.1.3), +0.428 (1.1 as released), +0.426 (repaired 1.1); 0.1.4 for 1.1
     - 0.00
     - +0.040 / +0.064 / +0.062 (sign-off, fast)
     - 0
     - 0 router, 0 deck (1.0 and 1.1)
     - 551,420 (repaired 1.1)
     - r29_sram_antenna.rst
   * - r30
     - 1b29bbc
     - release run on a fresh clone (``make signoff``, 2 hours 32 minutes, ended with an error from release 1.4's own
       clock report): SIGNOFF PASS for all six configurations, own checks and views passed on releases 1.0 to 1.3,
       strict antenna check passes on all six layouts; release 1.4 misses the ``cfg_clk`` mean (+0.054 ns) and the
       SRAM-to-flop skew (0.662 ns) at the slow corner
     - +0.065 (1.4), +0.832 (1.0, 0.1.3), +0.426 (repaired 1.1), +0.504 (grade), +0.655 (derivative); 0.1.4
     - 0.00
     - +0.054 (1.4), +0.040 / +0.062 / +0.042 / +0.052 (sign-off, fast)
     - 0
     - 0 router, 0 deck (all six)
     - 636,236 (1.4)
     - r30_release_run.rst
   * - r31
     - 8013af9
     - release 1.4's flow and release target alone at 8 threads, the clock tree locked during the diode column
       step: routed clean; own clock report misses the slow-corner ``clk`` mean (+0.064 ns) and SRAM-to-flop skew
       (0.636 ns); sign-off not ended at the landing
     - not read
     - not read
     - not read
     - 0
     - 0 router
     - not read
     - r30_release_run.rst
