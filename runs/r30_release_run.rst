r30 and r31: release run with the SRAM pin diodes in their pins' columns
========================================================================

Run r30 is one ``make signoff`` on a fresh clone of commit 1b29bbc (``/work/s13sig``, build folder under
``/var/cache``, empty at the start), with the thread counts that the Makefile pins. Run r31 is release 1.4's flow and
release target alone (``make bist-finish BIST_CORES=8``, then ``make release-1-4 SIGNOFF_JOBS=4``) on a fresh clone of
commit 8013af9, which keeps the clock tree in place when the SRAM pin diodes take their columns.

Before the run: why release 1.4's layout failed the strict antenna check
-----------------------------------------------------------------------

Run r29's second layout of release 1.4 (commit bd7e679, with the fanout split) had been routed before the landing
and stopped in the flow's final stage. Its routed database was finished in a clone of its own and the strict antenna
check (``scripts/strict_antenna.sh``) run on it. It fails as the first layout did, at 222.4 on two gate polygons
inside count bank 1 (``runs/r30/strict_antenna_release_1_4_split.txt``).

The route of that net in the first layout (``runs/r30/count_bank1_a_addr6_r29.def.txt``): Metal2 from the pin
``u_count_bank1.u_macro/A_ADDR[6]`` at y 340.11 um up to y 352.38 um, then Metal3 west to the diode at x 372.0 um.
The pin's Metal2 is joined to no diode below Metal3, so the deck counts the pin's 12.3 um of Metal2 and the SRAM's own
metal behind it against the gate alone. The diode stood 10 um west of the pin because the legalization after the
diode pass put it where the first row had free sites. A probe of each SRAM pin's diode against its pin
(``runs/r30/diode_columns.tcl``, output ``runs/r30/diode_columns.txt``) found 1,298 of the 1,698 SRAM pin diodes more
than 1 um off their pin's column or beyond the first row, up to 123 um off, in both r29 layouts.

Commit 1b29bbc places each diode in its pin's column before global routing: in the nearest row outside the pin edge
whose sites are free of other diodes and fixed cells, at most one site off the pin's centre, and fixes it there; the
legalization then moves the other cells aside. On r29's global-route database all 1,698 diodes took such a place within
4 rows, and the largest move of another cell was 60.5 um.

Run r30: make signoff at 1b29bbc
--------------------------------

Started 16:21 UTC, ended 18:53 UTC: 2 hours 32 minutes. The make ended with an error, from release 1.4's own clock
report alone. The load average reached 24 to 25 on 15 cores between about 17:05 and 18:30, while the grade's, the
derivative's and release 1.4's flows (6, 6 and 7 threads) ran beside release 1.1's ECOs and release 1.0's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - release 1.0's flow, 8 threads
     - 17:01
   * - release 1.0's antenna repair (``make antenna-eco``)
     - 17:13
   * - release 1.1's ECO
     - 17:29
   * - release 1.4's flow, 7 threads: detailed routing 1 hour 15 minutes, 38 passes reported, 0 violations; the
       flow's antenna round after it found none
     - 17:51
   * - the grade's and the derivative's flows, 6 threads each
     - 18:03, 18:12
   * - release targets 1.0, 1.1 (both), 1.2, 1.3, 1.4
     - 18:06, 18:25, 18:30, 18:50, 18:53, 18:51

Sign-off (``runs/r30/signoff_verdicts.txt``; figures from ``runs/signoff.csv`` as this run wrote it):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
     - Own checks, views
     - Strict antenna check
   * - ``antlia_sce`` (release 1.0 with its antenna repair)
     - SIGNOFF PASS, 30 passed
     - +0.832 ns
     - +0.040 ns
     - 49.31 mW
     - pass
     - passes: two gates at 200.8
   * - ``antlia_sce_eco`` (release 1.1 as released)
     - SIGNOFF PASS, 30 passed
     - +0.428 ns
     - +0.064 ns
     - 49.54 mW
     - pass
     - passes: two gates at 200.8
   * - ``antlia_sce_reset`` (release 1.1 repaired)
     - SIGNOFF PASS, 30 passed
     - +0.426 ns
     - +0.062 ns
     - 49.48 mW
     - pass
     - passes: two gates at 200.8
   * - ``antlia_sce_115`` (release 1.2)
     - SIGNOFF PASS, 30 passed
     - +0.504 ns
     - +0.042 ns
     - 53.83 mW
     - pass
     - passes: no gate over 200
   * - ``antlia_sce_compact`` (release 1.3)
     - SIGNOFF PASS, 30 passed
     - +0.655 ns
     - +0.052 ns
     - 49.20 mW
     - pass
     - passes: two gates at 200.0
   * - ``antlia_sce_bist`` (release 1.4)
     - SIGNOFF PASS, 31 passed
     - +0.065 ns
     - +0.054 ns
     - 49.52 mW
     - two misses of the own clock report; views, scan, reset, routed BIST bench pass
     - passes: four gates at 200.5 to 200.7, none at an SRAM

Release 1.0's release target runs the sign-off, the congestion map and the strict antenna check, not the own
checks. ``make own-checks SRAM_RESET_CHECK=`` (release 1.0 does not carry the SRAM reset repair) on its database in
the same build folder, run by hand after the make, passed: floorplan, ``clk`` mean 2.217 ns (-0.009 ns), ``cfg_clk``
mean 1.187 ns (-0.004 ns), SRAM-to-flop skew 0.543 ns, scan shift through all eight chains and the four-state reset
check (``runs/r30/own_checks_release_1_0.txt``).

The figures of releases 1.0, 1.1 and 1.2 equal those of runs r29 and r28. The derivative's differ from run r27's
(+0.658 ns, +0.061 ns, 49.17 mW), whose layout came from an earlier commit.

Release 1.4 in run r30
~~~~~~~~~~~~~~~~~~~~~~

* The flow's hook before global routing made 2,082 diodes and 324 fanout buffers and fixed all 1,698 SRAM pin diodes
  in their pins' columns (1,512 in the first row, 168 in the second, 18 in the third; ``runs/r30/diode_columns.txt``).
  The global route had no overflow on any layer.
* The strict antenna check passes (``runs/r30/strict_antenna_release_1_4.txt``).
* Sign-off: setup +0.065 ns at the slow corner (``u_binning.cnt_address[4]`` to count bank 0's ``A_ADDR``), hold
  +0.054 ns at the fast corner (the same pin), 49.52 mW at the workload against the limit of 50.3 mW, 32,666 cells at
  synthesis. Mutant survivors 14, 20 and 100, as in run r27.
* The routed BIST bench: 0 of 14 runs failed, ``FIGURE bist_cycles 24582``.
* The own clock report at the slow corner (``runs/r30/clock_report_release_1_4_slow.txt``) missed two items:
  ``cfg_clk`` mean 1.245 ns against release 1.1's 1.191 ns (+0.054 ns, limit 0.05), and the skew from the first SRAM
  clock pin to the latest flop, 0.662 ns from ``u_count_bank1.u_macro/A_CLK`` to a flop of count bank 1's collar
  (limit 0.6). The ``clk`` mean is 2.184 ns (-0.042 ns) and the flops' own skew 0.326 ns. The fast corner passes.
* Cause, read from the databases: the legalization after the column placement moved 128 clock buffers by more than
  2 um, up to 67 um (``clk_balance15439``, ``clk_tree_431`` and others in the rows along the SRAMs' pin edges), after
  the tree stage had balanced them.
* ``scripts/views_compare.py`` against release 1.1's views (``runs/r30/views_compare.txt``): the same outline, 135
  pins with the same shapes, directions and arc kinds; the largest antenna ratio on a pin is 28 against 189.

Run r31: release 1.4 at 8013af9
-------------------------------

Commit 8013af9 locks every cell that drives a clock net during the column placement and counts its sites as taken,
so that the tree stays where the tree stage built it, and looks up to 8 rows deep for a free place. On r29's
global-route database 1,783 clock cells were locked and all 1,698 diodes took a column place within 7 rows.

Run r31 started at 18:46 UTC. Its flow ended at 21:02 (status 0): detailed routing clean, then four antenna rounds
of the flow (74, 9, 1 and 1 nets, 117 diodes) each routed back to 0 violations, and the routing repair's 7 buffers
routed again to 0. The flow's antenna stage after it found no net. All 1,698 SRAM pin diodes stand within one site of
their pin's column, in the nearest 6 rows (``runs/r30/diode_columns.txt``).

The thread count differs from r30's: r31 ran the flow at 8 threads and ``make signoff`` runs it at 7, so placement and
tree differ from r30's from the start, and the two runs do not isolate the column step's change. Comparing the
placement after the tree stage with the final database, cells named ``clk_*`` moved more than 2 um: 165 in r30 (up to
66.7 um) and 37 in r31 (up to 44.5 um). The column step no longer moves them; the later moves come from the design
repairs after it, which the lock does not cover.

The own clock report on r31's database with the sign-off's extraction, run by hand as soon as the extraction was
written (``runs/r30/clock_report_release_1_4_r31_slow.txt``, ``..._fast.txt``):

* slow corner: ``clk`` mean 2.290 ns, +0.064 ns against release 1.1's (miss, limit 0.05); ``cfg_clk`` mean 1.236 ns,
  +0.045 ns (passes); skew from the first SRAM clock pin to the latest flop 0.636 ns, from count bank 1's ``A_CLK`` to
  ``u_neuron.channel_mask[0]`` (miss, limit 0.6); the flops' own skew 0.289 ns;
* fast corner: passes (``clk`` +0.031 ns, ``cfg_clk`` +0.009 ns).

So r31 misses two items too, with a tree that came out about 0.1 ns later than r30's at its latest flop (2.614 against
2.518 ns). Its ``make release-1-4`` (sign-off, routed bench, views and reports) had not ended at the landing. The
strict antenna check, started by hand on its GDS, passes with no gate over the ratio of 200 (``runs/r30/strict_antenna_release_1_4_r31.txt``).
