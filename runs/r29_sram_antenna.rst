r29: antenna diodes at the SRAM pins, release 1.0's antenna repair
==================================================================

The kit's antenna deck run on the GDS with the SRAMs' own metal and gates, and with a driver or diode counted only
from the metal that joins it, found one SRAM address input over the ratio in each of release 1.0's, release 1.1's (as
released and repaired) and release 1.4's layouts. This run puts an antenna diode beside every SRAM input pin that a
logic cell drives and beside every cell input that an SRAM output drives, in release 1.0's layout by a scripted ECO
(``eco/antenna.mk``, since release 1.0's flow settings are locked) that release 1.1's two ECOs start from, and in
release 1.4's flow before global routing.

Everything ran in a fresh clone (``/work/rel12``, build folder under ``/var/cache``, locked files copied beside it),
started at 11:01 UTC at commit c484bed with the thread counts that the Makefile pins, and brought to later commits by
``git pull`` before each step that reads the changed files. The commit that each result comes from is named below.

Release 1.0's flow
------------------

Release 1.0's locked flow ran at 8 threads beside release 1.4's at 7 and ended with status 0 after 52 minutes. A
later ``make antenna-eco`` of commit 09fbc29, which still called the flow's ``finish`` target at 4 threads, found
``flow/config.mk`` newer than the results (``git`` and the locked files' copy had rewritten it with the same content)
and ran synthesis, the floorplan and the first global placement again before it was stopped. The final database and
GDS are those of the 8-thread run; the synthesized netlist written again equals the first apart from its source path
attributes. ``eco/antenna.mk`` no longer calls the flow (commit 08e8eb3).

The strict antenna check (``scripts/strict_antenna.sh``) on the flow's GDS failed (``runs/r29/strict_antenna_flow.txt``):
eight gate polygons over the kit's ratio of 200, two of them at 226.9 inside membrane bank 0 at its address pins
(x 1,266.9 um, y 1,231 um), over the 220 that may stand. That is the check's failing input for this run.

Release 1.0's antenna repair
----------------------------

The repair runs ``eco/eco.tcl`` with no patch on the flow's final database, with the sign-off's extraction of that
database for the repair (``signoff run signoff/antlia_sce.toml -D results=... --only parasitics``). Three trials, each
on the same start:

.. list-table::
   :header-rows: 1

   * - Commit
     - Diodes and buffers
     - Result
   * - 05a1024 (one diode pass, then the design repair)
     - 1,230 diodes (846 SRAM input pins, 384 cell inputs behind SRAM outputs); the design repair put 101 buffers in
       the 59 nets that the diodes took over the fanout limit of 8, and parted 42 SRAM pins from their diodes' nets
     - strict check passes (two gates at 200.8); release 1.1's ECO then found the 42 pins. Not used.
   * - f8e7449 (a second diode pass after the repair)
     - as above, and the second pass connected the 42 diodes again
     - strict check passes (two gates at 200.8), but 24 nets over the fanout limit, since each diode connected again
       added a load to a buffer's net; release 1.1's ECO on it added 121 cells, over its goal of 110. Not used.
   * - 1071c9c (diode pass and design repair alternating)
     - 25 buffers and 38 diodes connected again in every one of four rounds
     - does not converge: the design repair's buffering parts the same pins from their diodes each time. Not used.
   * - bd7e679 (nets over the fanout limit split by the diode pass's own buffers)
     - 1,230 diodes and 104 buffers (``sg13g2_buf_2``), each buffer driving SRAM pins with their diodes in order
       along the pin edge; the repair then found 2 slew, 2 fanout and 3 load misses and put in 3 buffers; no diode
       moved after it
     - 1,339 cells added, none moved or resized, 958 nets routed again; detailed routing 1,772 violations after the
       first pass, 0 after the fifth, then 3 diodes of the antenna round and 0 violations again

On the third trial's GDS the strict check passes (``runs/r29/strict_antenna_release_1_0.txt``): two gate polygons at
200.8, which stand, at x 1,170 um, y 610 um, and none at an SRAM. OpenSTA's fanout report on the final database
lists one driver at 9 loads against 8, a scan-enable buffer of the flow whose net holds one of the flow's own antenna
diodes; the flow's database has the same net.

Release 1.1's ECOs
------------------

Release 1.1's ECO (commit bd7e679) starts from the repaired database with an extraction of its own. Its patch,
generated again from the netlists and the database, equals the committed one. It kept all 1,230 diodes, added 97
cells (10 of the patch, delay cells, buffers, diodes of the antenna round) and routed 193 nets again. On the second
trial's database it had added 121, over its goal of 110, with 27 buffers for the 24 nets over the fanout limit.

The SRAM reset repair's patch, generated again on release 1.1's new database, swept the six diodes of the old
``A_MEN`` nets with their dead drivers (21 cells removed against the goal of 15). The generator now keeps an SRAM
pin's diode when it sweeps a dead driver (commit adf36eb), and the patch generated again equals the
committed one. The ECO connected the six diodes to the new enables' nets and kept the other 1,224.

Sign-offs, own checks and views
-------------------------------

Each sign-off ran in the clone with its Makefile target and thread count (``make release-1-0``, ``release-1-1`` and
``release-1-1-reset``, the last two at 4 jobs), beside each other and release 1.4's flow. Figures on revision 0.1.3 of
the cell Liberty for release 1.0 and on revision 0.1.4 for release 1.1:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
     - Change against its start (sign-off's count, without diodes)
     - Strict antenna check
   * - ``antlia_sce`` (release 1.0 with the antenna repair)
     - bd7e679
     - SIGNOFF PASS, 30 passed (DRC 2,115 s)
     - +0.832 ns
     - +0.040 ns
     - 49.31 mW
     - 107 cells added, 0 removed, 0 moved, 1,057 nets routed again
     - passes, two gates at 200.8
   * - ``antlia_sce_eco`` (release 1.1 as released)
     - bd7e679
     - SIGNOFF PASS, 30 passed
     - +0.428 ns
     - +0.064 ns
     - 49.54 mW
     - 94 added, 6 removed, 0 resized, 0 moved, 251 nets
     - passes, two gates at 200.8
   * - ``antlia_sce_reset`` (release 1.1 repaired)
     - adf36eb
     - SIGNOFF PASS, 30 passed (DRC 2,438 s)
     - +0.426 ns
     - +0.062 ns
     - 49.48 mW
     - 28 added, 15 removed, 0 resized, 0 moved, 93 nets
     - passes, two gates at 200.8

Release 1.0's sign-off ran with a cells-added goal of 1,400. The goal is now 120, from the diode pass's 104 buffers,
with a cells-resized goal of 0 added; a partial run (``--only frozen,goals``) on the committed configuration passes
the frozen check and those five goals, and cannot judge the three goals whose checks it leaves out
(``runs/r29/antlia_sce_goals_partial.txt``).

On the repaired release 1.1 the own checks passed: floorplan, clock reports at both corners (``clk`` mean 2.220 /
0.947 ns, -6 / -3 ps from the reference; ``cfg_clk`` 1.190 / 0.502 ns), clock gating (97.9%), scan shift in 8 of 8
chains, the four-state reset check and the SRAM reset check (no access in 1,030 cycles of reset and the 2 after it,
at each SRAM). ``make views`` passed: the model check differs from the netlist by 0.0239 ns at most, against 0.030 ns,
and the views' netlist holds 1,360 antenna diodes. The strict antenna check passed on all three GDS, with the same
two gates at 200.8 as on release 1.0's.

A local ``.ci/run`` on a clean clone with an empty HOME passed in 598 s at commit 6239fce, beside release 1.4's flow
and release 1.1's sign-off, and in 463 s at commit 78ef888 on an idle machine.

Release 1.4's flow
------------------

Release 1.4's first layout of this run (``bist/global_route.tcl`` of commit f8e7449: a diode at every SRAM input pin
and cell input behind an SRAM output, the design repair on the placement estimate, a second diode pass, no fanout
split) made 2,082 SRAM diodes before global routing; the design repair put 376 buffers in 175 nets, and the second
pass connected 210 diodes again. Detailed routing reached 0 violations; the flow's antenna round then found 62 nets,
and its detailed routing went from 2,151 violations to 0 in about 40 minutes, with 36 at its longest plateau, all in
the controller's corner (x 1,300 to 1,350 um, y 800 to 850 um) as in r28. The antenna stage after routing found
nothing to repair.

Before its final stages the flow's ``finish`` target, seeing ``bist/global_route.tcl`` newer than its global route
(commit bd7e679 had been pulled), started global routing again with the fanout split: 2,082 diodes, 324 buffers for
the fanout, 9 diodes connected again after the design repair. That layout was in detailed routing at the landing and
was stopped; it has no result.

The first layout's routed database (``5_route.odb``) was taken through the flow's report and GDS steps in a folder of
its own. The strict antenna check fails on it (``runs/r29/strict_antenna_release_1_4_first.txt``): two gate
polygons at 222.4 inside count bank 1, 46 um from its nearest pin, ``A_ADDR[6]``, whose diode is on the pin's net
but stands 10 um west and 11.5 um north of the pin (the collar strip begins 10 um from the macro's edge). Which metal
joins that pin to its diode was not read. Release 1.4's layout does not pass the check yet.
