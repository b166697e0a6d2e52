Run r11: make signoff from a clean checkout
===========================================

r11 is ``make signoff`` on a fresh clone of commit 22381aa with an empty build folder, the flow at eight threads
(pinned in the Makefile) and the sign-off run at eight. The clone stood outside the project's usual parent folder,
so sign-off found no lock to compare (``N/A lock``). The limits it read were those committed in b93db67, copied from
the lock. It took 34 minutes for the flow (2,018 s, of which 1,521 s in detailed routing), 24 minutes for the
sign-off run (drc 1,464 s) and a few minutes for the project's own checks and the views.

The database is the same as r09's: the detailed placement's checksum (``d83752743ca9f7199071``) and every
timing and clock figure below match r09, which had placed r06's scan-stitched netlist at four threads.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 1464 s
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS antlia_sce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, both modes (ns)
     - 0.848 (func), 5.377 (shift)
   * - hold slack, worst corner (ns)
     - 0.029 (fast corner), 0.088 (typical), 0.205 (slow)
   * - static IR drop, VDD and VSS (% of 1.2 V)
     - 0.038 (0.455 mV), 0.033 (0.392 mV)
   * - power at the workload's activity, typical corner (mW)
     - 49.3 (SRAMs 31.3, clock 9.4, sequential 6.6, combinational 2.0, leakage 0.012)
   * - DRC markers, main and extra rules
     - 0 (862 rules)
   * - LVS
     - 0 opens, 0 shorts, 0 port faults; 160,291 instances, 33,659 nets, 135 ports compared
   * - antenna nets over the rule
     - 0
   * - cells at synthesis, buffers and ties aside
     - 24,878
   * - cell area, utilization
     - 542,230 um2, 57.3% with the SRAMs
   * - die area (um2)
     - 3,745,439 (goal at most 3,745,452)
   * - coverage, lines and branches
     - 514 of 514, 181 of 182
   * - mutants, all and control
     - 26 of 30, 18 of 20

Gate-level simulation of the final netlist ran every bench run from three random and one all-ones initial
state. The workload run on that netlist printed, in each of the four::

    FIGURE pass_cycles 2068
    FIGURE fifo_full_cycles 0
    FIGURE window_cycles 3082

so the throughput of the routed netlist matches the RTL's and meets the pass bound of 2,299 cycles.

Own checks
----------

::

    floorplan check: passed
    PASS scan chain balance                 lengths 455 455 455 455 455 455 455 456, spread 0.2% of the shortest, limit 10%
    PASS clk flops insertion              min 2.244 mean 2.335 max 2.466 ns ..., limit 2.7, 3518 pins
    PASS clk srams insertion              min 1.942 mean 1.966 max 1.991 ns at u_count_bank0.u_macro/A_CLK, limit 2.7, 6 pins
    PASS clk flops and srams skew         0.525 ns from u_membrane_bank0.u_macro/A_CLK to u_regfile.gen_weight[17].value[3]$_DFF_PN0_/CLK, limit 0.6
    PASS clk sram lead                    0.369 ns ahead of the flops' mean, range 0.20 to 0.50
    clock report: passed
    INFO clock gating 3566 of 3641 flops behind 96 gates, 97.9%
    scan shift: all 8 chains passed
    reset x-check: 1491 samples over 1200 core cycles

The clock report read the sign-off run's slow-corner extraction. With every check passing, the row
``clock_skew`` left ``signoff/pending``, which is now empty. The views that ``make views`` wrote in this run came
from the first draft of the views script and were not read. The release run repeats ``make signoff`` with the
finished script.
