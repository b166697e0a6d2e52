r27: the SRAM reset repair of releases 1.1 to 1.3, and timing on the kit's cell Liberty
=======================================================================================

Two faults of the released macros were mended in this run.

* Every SRAM wrote word 0 at every ``clk`` edge while ``rst_n`` was held low, because the scheduler's
  initialization flag and address reset to 1 and 0 and the SRAM wrapper formed ``A_MEN`` from them alone. The
  project's own SRAM reset check (``scripts/sram_reset_check.sh``) counts 6,180 writes in a reset of 1,030 cycles on
  release 1.1's RTL, its synthesized netlist and its tree-stage database. At the typical corner that is about
  68.5 mW of SRAM write power while the block is held in reset with its clock running.
* The flows, the sign-off and the views timed the standard cells with the flow platform's copy of the cell Liberty
  (revision 0.1.3), where the kit carries revision 0.1.4. The later revision gives each input pin a capacitance range.

``eco/sram_reset.patch`` gates each SRAM's ``A_MEN`` with the synchronized core reset (``enable & ~hold & rst_n`` in
the wrapper), after release 1.1's patch. Initialization then starts with the release, and ``evt_ready`` still rises
1,027 cycles after it, as before. Release 1.4's patch is rebased on the repair. The sign-off configurations of
releases 1.1 to 1.4 name the kit's Liberty for each corner (``signoff/kit_liberty.toml``). The flows of the grade,
the derivative and release 1.4 map and repair with it, and so do the views, the clock report and the timing reports.

Runs
----

All runs were made in one working copy at commits c9d633a to the commit of this record, with pinned thread counts
(release 1.0's flow at 8, the others at 4, release 1.4's flow at 7).

* Release 1.0's flow was built again from the frozen sources. Its final database has the SHA-256 of run r11's
  (``ff16eb039cd7...``). Release 1.1's ECO on it gave the sign-off's figures of r15 (100 cells added, 276 nets
  routed again).
* Release 1.1's SRAM reset repair is an ECO on release 1.1's routed database, on its sign-off extraction with the
  kit's Liberty (``make reset-eco``). ``eco/cone_patch.py`` wrote the patch (``eco/sram_reset.tcl``). Against
  release 1.1's synthesis it found 24 cut points whose names carried other logic and grew to 1,475 cells. Against
  release 1.0's synthesis, which gave the database its net names, it found only the six ``A_MEN`` inputs, with
  13 cells added and 15 removed. The repair added 13 buffers and found no hold miss under its 0.03 ns margin. The
  sign-off counts 26 cells added, 15 removed, none resized or moved, and 90 nets routed again.
* The grade and the derivative are new runs from synthesis with the repair and the kit's Liberty.
* Trial t29 routed release 1.4 at commit 98a5a45 with the controller region at 35% utilization (below).
* Release 1.4's flow with the repair, the kit's Liberty and the controller region at 35% (below).

Sign-off on the kit's cell Liberty
----------------------------------

Slack in ns, functional mode, the least of every endpoint. "As released" means the database of the last release run
(r15, r19 and r21 for releases 1.1, 1.2 and 1.3), timed with revision 0.1.3.

.. list-table::
   :header-rows: 1

   * - Macro
     - Database
     - Setup, slow
     - Hold, fast
     - Power (mW)
     - Verdict
   * - release 1.0
     - r27 flow, identical to r11's
     - +0.451 (0.1.3: +0.848)
     - +0.012 (0.1.3: +0.029)
     - not run on 0.1.4
     - timing, corners, parasitics, clocks and electrical only (``build/antlia_sce_kit.toml``, not committed)
   * - release 1.1 as released
     - r27 ECO, same flow as r15
     - +0.443 (0.1.3: +0.840)
     - +0.068 (0.1.3: +0.101)
     - 49.524 (0.1.3: 49.34)
     - SIGNOFF PASS ``antlia_sce_eco``
   * - release 1.1 with the repair
     - r27 reset ECO
     - +0.441
     - +0.068
     - 49.462
     - SIGNOFF PASS ``antlia_sce_reset``
   * - release 1.2 with the repair
     - r27 new run
     - +0.303 (r19: +0.483)
     - +0.039 (r19: +0.051)
     - 54.65 (r19: 54.47)
     - SIGNOFF PASS ``antlia_sce_115``
   * - release 1.3 with the repair
     - r27 new run and SRAM clock ECO
     - +0.658 (r21: +0.970)
     - +0.061 (r21: +0.0185)
     - 49.17 (r21: 48.42)
     - SIGNOFF PASS ``antlia_sce_compact``

Release 1.0's fast-corner hold fell by 0.017 ns and its setup by 0.40 ns on the same database. Release 1.1's fell by
0.033 and 0.40 ns. The grade and the derivative were repaired by their flows on the new revision, so their figures
are not a before and after of one layout.

Misses found and mended in this run
-----------------------------------

The grade's sign-off failed its antenna check on its first database::

    FAIL  antenna      0 of 1 items passed, 94 s
            fail nets: 2 nets break an antenna rule: net3490 on Metal2 at u_cfg_port.address_in[4]$_DFF_P_/D
            (ratio 216.79, at most 200.00), u_cfg_port.u_read_gate.enable on Metal3 at
            u_cfg_port.u_read_gate.u_cell/GATE (ratio 240.02, at most 200.00)

The clock root trim in ``grade115/route.tcl`` routes its nets again after the flow's own antenna rounds, and the
route log ends with ``Found 2 net violations``. ``grade115/antenna_repair.tcl`` is now a stage of ``make g115-finish``
between routing and the final stages: after one round of ``repair_antennas`` and detailed routing it found
0 violations.

The derivative's sign-off passed, and the own clock report failed at the slow corner::

    FAIL clk flops and srams skew         0.603 ns from u_membrane_bank0.u_macro/A_CLK to
         u_conv_array.g_pair[1].patch_copy[54]$_DFF_P_/CLK, limit 0.6

``runs/r27/late_clock_sinks.tcl`` showed membrane bank 0's clock 0.093 ns before the next SRAM's (2.048 ns against
2.141 to 2.191 ns), behind the tree stage's ``sg13g2_dlygate4sd2_1`` where the others have ``sg13g2_buf_8``, and the
latest flops within 21 ps of one another. Membrane bank 0 was not among the ten least fast-corner hold endpoints at
SRAM inputs (0.067 to 0.094 ns). ``compact/sram_clock_eco.tcl``, run by ``eco/eco.tcl`` as a stage of
``make compact-finish`` on the sign-off's extraction, puts an ``sg13g2_buf_8`` in front of each SRAM clock pin that
arrives more than 0.57 ns before the latest flop. It delayed membrane bank 0 only (4 cells added with the repair's diodes, 6 nets routed again), and the
skew became 0.511 ns with the SRAMs within 0.050 ns of one another. Fast-corner hold went from +0.067 to +0.061 ns.

Own checks and views
--------------------

The floorplan, clock gating, scan shift, four-state reset and SRAM reset checks passed on all three databases; the
SRAM reset check counted 0 accesses with ``rst_n`` low and 0 in the two cycles after it on each routed netlist. Two
misses stay open in ``signoff/pending``.

The grade's own clock report::

    FAIL clk mean arrival                 2.309 ns, reference 2.226 ns, difference +0.083 ns, limit 0.05
    PASS clk mean arrival                 0.986 ns, reference 0.950 ns, difference +0.036 ns, limit 0.05

The root trim after routing read the same and kept its largest cells::

    clock trim clk: +0.083 and +0.036 ns from release 1.1's mean at the slow and fast corners, +0.083 and +0.036 ns
    with clk_trunk_0 sg13g2_buf_16, clk_trunk_1 sg13g2_buf_16

In r19 the grade's mean lay 10 ps before release 1.1's on revision 0.1.3. Release 1.1 itself reads within 1 ps of
its r15 means on revision 0.1.4 (2.225 and 0.949 ns), so the move is the grade's new tree, not the reference.

The views of all three macros fail the model check, at the early side of the outputs only::

    repaired 1.1  FAIL port slack  largest difference +0.1110 ns, 59 beyond 0.030 ns (slow); +0.0618 ns, 58 (fast)
    grade         FAIL port slack  largest difference +0.0839 ns, 59 beyond 0.030 ns (slow); +0.0432 ns, 58 (fast)
    derivative    FAIL port slack  largest difference +0.1104 ns, 59 beyond 0.030 ns (slow); +0.0603 ns, 58 (fast)

Revision 0.1.4 gives each input pin a capacitance range. The netlist takes the lower end on early paths, while
``write_timing_model`` writes one value per arc from the late side, so the models' early arcs are too slow. With
revision 0.1.3 the same check passed within 16 ps (r21). Every other view check passed, once the timing check took an
endpoint that two path groups report (the shift mode's ``rst_n`` through the reset bypass to the SRAM enables) by
its nearest sign-off figure (commit 1b90ea3).

The derivative's reports (``make compact-reports``) read +0.669 ns of setup on the sign-off's slow extraction, with
and without the sign-off's case analysis (finding a of release 1.3's review, where r24 had read 0.941 and 0.646 ns),
against the sign-off's +0.658 ns. Its least fast-corner hold endpoints after the clock ECO are SRAM data inputs, from
0.061 ns on membrane bank 0's ``A_DIN[43]``.

Release 1.4's routing
---------------------

Trial t29 routed release 1.4 at commit 98a5a45, before the repair, with ``CONTROL_UTILIZATION=0.35`` on the command
line, at 4 threads. Global route had no overflow (Metal2 36.70%, Metal3 42.54%). Detailed routing::

    violations by pass   18541  8638  7735  316  132  13  5  0
    [INFO DRT-0267] cpu time = 03:12:52, elapsed time = 00:58:41

Run r26 at 50% took 15 passes and five and a half hours, with every late violation in the controller's corner. The
trial was stopped after detailed routing to free its cores. ``bist/config.mk`` now sets 35%.

Release 1.4's flow of r27 (commit cd0ad7b's settings, with the repair and revision 0.1.4) ran at 7 threads while the
machine's load stood at 17 to 30. Global route had no overflow. Detailed routing took 20 passes and 2 hours 8 minutes,
and spent passes 7 to 19 on 93 down to 1 violation::

    violations by pass   18595  8261  7653  447  207  104  93  38  36  36  30  29  28  28  3  3  1  1  1  0

At the landing the flow was in its routing repair, so release 1.4 has no routed extraction, clock trim reading or
sign-off from r27.

What was not run
----------------

* Releases 1.2 and 1.3 as released (runs r19 and r21) were not built again on this machine, so they were not timed
  with revision 0.1.4. Their repaired layouts replace them.
* Release 1.0's full sign-off was not run in r27, only the timing groups with revision 0.1.4. Release 1.0 is the
  frozen start of release 1.1's ECO and is not delivered on its own.
* No ``make signoff`` on a fresh clone was run. The parts above ran one by one, several side by side on a loaded
  machine (load up to 30 on 15 cores).
