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

Release 1.4's flow
------------------

Release 1.4's flow (``bist/global_route.tcl`` of commit f8e7449, without the fanout split) made 2,082 SRAM diodes
before global routing; the design repair on the placement estimate put 376 buffers in 175 nets, and the second diode
pass connected 210 diodes again. It was started at 11:01, stopped at 12:10 for the diode names and started again (from
synthesis, since ``flow/config.mk`` was newer than its results), and stopped at 12:44 and started again from global
routing for the second diode pass.
