r28: release run on a fresh clone, views on one-sided arcs, the grade's lockup latches
=====================================================================================

``make signoff`` ran on a fresh clone of commit d20cac7 (``/work`` clone, build folder under ``/var/cache``, locked
files copied beside it), started at 03:16 UTC with the thread counts that the Makefile pins. Two repairs were made
while it ran and pulled into the clone before the steps that read them: the views' scripts (commit 00ec912, pulled at
04:26, before any views step) and the grade's tree-stage hook (commit 014a0b9, pulled at 04:37, before the grade's
flow started at 04:55). Every other file is commit d20cac7's.

The views' model check
----------------------

Run r27's views failed the model check on every macro, at the early side of the outputs only (up to +0.111 ns
against the tolerance of 0.030 ns). Timing release 1.1's netlist of r27 with run-time copies of the cell Liberty
showed the cause. With every capacitance range at its upper end the early gap fell to 0.016 ns, the figure of
revision 0.1.3, and with every range at its lower end it did not move, so the netlist takes the lower end on early
paths while ``write_timing_model`` writes each clock-to-output arc from the upper end::

    netlist timed with          output min, slow   output min, fast
    kit 0.1.4 as is             +0.1110 (59)       +0.0618 (58)
    ranges at the upper end     +0.0161 (0)        -0.0133 (0)
    ranges at the lower end     +0.1110 (59)       +0.0618 (58)

A model written wholly from a lower-end copy fixed the early outputs (+0.013) and broke the outputs' late side and
the input checks (+0.071 and +0.047), so only the clock-to-output arcs may come from such a copy. Every macro's views
now do as the derated views of the grade and the derivative did: the slow-corner model holds the late side of each
clock-to-output arc, for setup, and the fast-corner model the early side, written from a copy of the cell Liberty with
every range at its lower end, for hold. The model check compares the outputs with the netlist's arrival on the
model's side, and ``antlia_sce_<corner>_ocv.tsv`` lists per output and mode what the other side takes away. On r27's
three databases the check then passed, at 0.024 ns at most. A copy of release 1.1's fast model with 40 ps added to
``spk_valid``'s arcs failed it (``spk_valid,max -0.0452``), and a Liberty copy with one range written without its
comma stopped the early session (``411 of 412 capacitance ranges understood``).

The grade's clock mean
----------------------

The grade's routed ``clk`` mean of r27 lay 0.083 ns after release 1.1's. The tree-stage target still holds on
revision 0.1.4: release 1.0's tree reads 2.136 and 0.936 ns on the placement estimate with it, against 2.137 and
0.937 ns with 0.1.3, and the grade's r27 placement reads the same 2.248 ns with either revision. The tree before the
balance step had its latest register at 2.535 ns, with only three registers within 0.10 ns of it. Count bank 0's read
clock gate drives its 64 read registers along the SRAM pin edge and ``scan_lockup_1_0``, which the stitching had left
551 um away beside the register it feeds. The gate then stood 235 um off the pin edge, three of its leaves took an extra
repeater, and the balance step delayed about 3,500 registers towards them.

``grade115/clock_tree.tcl`` (the grade's ``PRE_CTS_TCL``) moves every lockup latch that takes its launching register's
clock beside that register, with its tie cell, and then builds release 1.1's tree as before. Tree-stage trials on r27's
placement, at 3 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk`` mean, slow / fast (ns)
     - Latest register (ns)
     - Setup / hold (ns)
   * - r27's settings
     - 2.250 / 0.988
     - 2.494
     - +0.234 / +0.113
   * - trunk repeaters every 600 um
     - 2.169 / 0.960
     - 2.409
     - +0.234 / +0.116
   * - lockup latches moved
     - 2.148 / 0.944
     - 2.383
     - +0.287 / +0.091

The release run's grade flow printed the same figures at its tree stage (``lockup scan_lockup_1_0 beside
u_count_bank0.read_data[43], moved 551.2 um``; ``mean arrival clk: 2.148 ns slow, 0.944 ns fast``).

On the routed database of the release run the grade's own clock report reads::

    PASS clk mean arrival                 2.231 ns, reference 2.226 ns, difference +0.005 ns, limit 0.05
    PASS cfg_clk mean arrival             1.237 ns, reference 1.191 ns, difference +0.046 ns, limit 0.05
    PASS clk flops and srams skew         0.554 ns from u_count_bank0.u_macro/A_CLK to u_neuron.row_4[2]$_DFF_P_/CLK, limit 0.6
    PASS clk mean arrival                 0.940 ns, reference 0.950 ns, difference -0.010 ns, limit 0.05
    PASS cfg_clk mean arrival             0.504 ns, reference 0.503 ns, difference +0.001 ns, limit 0.05

The root trim after routing had room to work again and took ``clk_trunk_0`` down to an ``sg13g2_buf_4``::

    clock trim clk: -0.058 and -0.026 ns from release 1.1's mean at the slow and fast corners, +0.011 and -0.008 ns
    with clk_trunk_0 sg13g2_buf_4, clk_trunk_1 sg13g2_buf_16

The ``cfg_clk`` mean at the slow corner, +0.046 ns, is the closest to its limit.

The release run
---------------

Times in UTC on 24 December. Thread counts as the Makefile pins them (release 1.0's flow 8, the self-test release's
7, the grade's and the derivative's 6, sign-offs of releases 1.1 to 1.4 at 4 jobs).

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Result
   * - release 1.0's flow
     - 04:55
     - status 0, detailed routing 24 minutes to 0 violations
   * - release 1.0's sign-off (``antlia_sce``, 8 jobs)
     - 06:30
     - SIGNOFF PASS, 29 passed: setup +0.848 ns, fast-corner hold +0.029 ns, 49.30 mW (revision 0.1.3, as
       release 1.0 was signed off); DRC took 5,445 s of it
   * - release 1.1's ECO
     - 07:00
     - status 0
   * - the grade's flow
     - 07:22
     - status 0
   * - the derivative's flow, with its SRAM clock ECO
     - 07:42
     - status 0
   * - release 1.1's sign-off (``antlia_sce_eco``, 4 jobs)
     - 08:20
     - SIGNOFF PASS, 30 passed: setup +0.443 ns, fast-corner hold +0.068 ns, 49.52 mW (the figures of r27)
   * - the derivative's sign-off (``antlia_sce_compact``, 4 jobs)
     - 08:39
     - SIGNOFF PASS, 30 passed: setup +0.658 ns, fast-corner hold +0.061 ns, 49.17 mW (limit 49.34; r27's figures)
   * - the grade's sign-off (``antlia_sce_115``, 4 jobs)
     - 08:40
     - SIGNOFF PASS, 30 passed: setup +0.504 ns (r27 +0.303), fast-corner hold +0.042 ns (r27 +0.039), 53.83 mW
       (r27 54.65)
   * - the grade's and the derivative's views (release targets)
     - 08:45
     - ``views: passed`` on the grade; model check 0.009 ns at most on the grade and 0.020 ns on the derivative,
       against 0.030 ns
   * - the self-test release's flow
     - not ended
     - detailed routing after the antenna round reached 0 violations at about 08:40; the flow's later stages were
       running at the landing

The top-level ``make signoff`` was terminated at 07:55:54 (``make: *** [Makefile:90: signoff] Terminated``). A
``make -n signoff`` typed in the working copy to read the new recipe executed its lines, because they call
``$(MAKE)``, and the ``pkill -f`` that ended its waiting loops also matched the release run's recipe shell, whose
text holds the same loop. The parts already started ran on: release 1.1's sign-off, the grade's and the
derivative's release targets and the self-test release's flow. The subshells that would have written their status
files and started the self-test release's sign-off after its flow were ended with the recipe, so no part after
07:56 is the release run's own, and the run gives no exit status.

``make signoff`` orders the repaired release 1.1 after release 1.1's whole sign-off, whose DRC alone takes about an
hour and a half, so the repair's ECO and sign-off were started by hand at 07:25 in a second clone of the same commit
with a build folder of its own, reading the release run's release 1.0, release 1.1 and release 1.1 extraction
folders through links (``make reset-eco``, then ``make release-1-1-reset SIGNOFF_JOBS=4``). The ECO ended at 08:00
with status 0. Commit 74210d9 makes that order the Makefile's own: the ECO starts from an extraction run on its own
(``signoff --only parasitics``), beside release 1.1's sign-off. That recipe was checked with ``bash -n`` only.

The own checks of the grade and the derivative were run by hand on the release run's databases and the sign-offs'
extractions as soon as those existed, with the arguments of their release targets, because the release targets run
them only after the whole sign-off.

Both own-check runs ended with status 0: floorplan, both clock reports, clock gating, scan shift (all eight chains),
the four-state reset check (1,491 samples over 1,200 core cycles) and the SRAM reset check (0 accesses with ``rst_n``
low and 0 in the two cycles after it) passed on the grade's and the derivative's databases. The derivative's own
means, which it states rather than matches, are 2.344 ns for ``clk`` and 0.918 ns for ``cfg_clk`` at the slow corner.

Release 1.4's routing
---------------------

The release's tree stage put the ``clk`` mean -0.016 and -0.003 ns from the tree-stage target. Detailed routing
repeated r27's counts pass by pass and ended at 0 violations after 20 passes in 2 hours 34 minutes (06:17). The flow's
antenna round after routing then found 68 nets over the ratio, put in 111 diodes and routed again::

    violations by pass   2075  493  421  193  192  192  192  190  176  176  62  48  48  ...

Every violation of the later passes lies in one spot, x 1,300 to 1,350 um and y 800 to 850 um, as Metal2 to Metal4
shorts and spacing faults. On the global-route database the 70 um square around it holds 4,492 um2 of cells (92%),
213 of them synthesized gates without a unit's name and 38 of the controller's. A density limit or a blockage there,
and diodes that the router need not fit in afterwards, are the next step; neither was tried. At the landing the flow
was still routing.

The own checks of the repaired release 1.1, run by hand in the second clone on its ECO database and its sign-off's
extraction, ended with status 0. Its means lie 1 ps before release 1.1's r15 figures for both clocks at both
corners (``clk`` 2.225 and 0.949 ns), and the SRAM reset check counted 0 accesses.

What was not run
----------------

* The repaired release 1.1's sign-off, run by hand in the second clone, gave SIGNOFF PASS ``antlia_sce_reset``
  (30 passed) at about 09:05: setup +0.441 ns, fast-corner hold +0.068 ns, 49.46 mW, r27's figures. Its views were
  not written before the landing.
* The self-test release's sign-off, routed clock mean, power, routed BIST bench, views, view differences and strict
  antenna deck were not reached.
* The release run gave no exit status (above), and release 1.0's own checks and views are not part of it.
* CI time was not measured.
