r15: release run of release 1.1
================================

r15 is ``make signoff`` on a fresh clone of commit 3a6b517, beside the project so that sign-off compared the locked
files, with an empty build folder and the thread counts pinned in the Makefile (flow 8, sign-off 8). It rebuilt the
1.0 database, signed it off, ran the ECO of release 1.1 on it, signed off the ECO's database, and ran every own check
and ``make views`` on the ECO's database. The whole run took 60 minutes.

Verdicts
--------

::

    SIGNOFF PASS antlia_sce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS antlia_sce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s        (1.0: 0 of 33 locked files are missing or changed)
    PASS  frozen       7 of 7 items passed, 68 s       (ECO: frozen.except allows 6 changes)
    PASS  goals        8 of 8 items passed, 0 s        (ECO)
    views: passed

The record check is not applicable in a run with ``--record``, which writes the figures. They equal the committed
ones of runs r11 and r14. The 1.0 synthesis netlist and final netlist are identical to those of run r11, and the
patch generator wrote the committed commands again::

    cone_patch: the database equals the new netlist at 9237 register, macro and port inputs in 2048 random states
    cone_patch: 868 cut points, 1 changed, 0 register inputs changed, 10 cells added, 6 removed
    eco: 205 nets routed again

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - 1.0 database
     - ECO database (release 1.1)
   * - setup, slow corner, ``func`` / ``shift``
     - +0.848 / +5.377 ns
     - +0.840 / +5.376 ns
   * - hold, fast / typical / slow corner
     - +0.029 / +0.088 / +0.205 ns
     - +0.101 / +0.185 / +0.322 ns
   * - static IR drop, VDD / VSS
     - 0.038% / 0.033%
     - 0.038% / 0.033%
   * - power at the workload's activity (SRAMs, clock)
     - 49.30 mW (31.29, 9.37)
     - 49.34 mW (31.29, 9.37)
   * - logic cells at synthesis, placed cells
     - 24,878, 33,321
     - 24,880, 33,418
   * - cell area, utilization
     - 542,230 um2, 57.27%
     - 543,709 um2, 57.31%
   * - cells added, removed, resized, moved; nets routed again
     -
     - 100, 6, 0, 0; 276 (goals 110, 6, 0, 0; 300)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - pass cycles, FIFO-full cycles (RTL and routed netlist)
     - 2,068, 0
     - 2,068, 0

Own checks on the ECO's database: the floorplan and pin check, clock insertion 2.467 ns to flops and 1.999 ns to
SRAMs with 0.524 ns of skew across flops and SRAMs (SRAM lead 0.369 ns), clock gating 97.9% of flops, scan shift
through all eight chains (455 or 456 registers each), and the four-state reset check all passed. ``make views``
wrote and read back every view of the ECO's database, and its timing equalled the ECO's sign-off within 0.5 ps at
every endpoint.

Every figure equals that of runs r11 (1.0) and r14 (the ECO on r11's database). The commits after 3a6b517 change
documents, the run records, and the code of the patch generator, whose commands were checked to be unchanged
(``make eco-patch`` compares them with the committed file).
