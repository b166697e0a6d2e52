r26: the self-test release's clock layers, and a release run
============================================================

The routed slow-corner ``clk`` mean
-----------------------------------

Runs r22 and r24 routed the self-test release with a ``clk`` mean that the grade's root trim could not bring within
50 ps of release 1.1's at the slow corner (+0.077 ns by the own clock report in r22, +0.067 ns on the trim's reading
in r24, with the root and its first buffers already at ``sg13g2_buf_16``). r24's tree-stage estimate had read
+0.014 ns. This is the third attempt at that target.

Read first, on r24's routed database (``5_2_route.odb`` of ``/var/cache/antlia/rel23_build/bist``), with
``runs/r26/clock_paths_routed.tcl`` (the latest register's clock path on the placement estimate with clock wires on
Metal4, then on the trim's extraction of the routed layout, ``5_2_route_trim_{slow,fast}.spef``)::

    placement estimate  latest 2.379 ns  mean slow 2.160 fast 0.954
    routed extraction   latest 2.563 ns  mean slow 2.293 fast 0.978
    stage outputs on the latest register's path, estimate -> routed (ns):
      clk_trunk_0 0.213 -> 0.220   clk_trunk_1 0.389 -> 0.422   clk_trunk_2 0.605 -> 0.663
      clk_tree_7  0.797 -> 0.900   clk_tree_8  0.973 -> 1.074   (balance delay) 1.282 -> 1.384
      collar clock gate 1.869 -> 2.002   clk_tree_559 2.205 -> 2.366   last delay cell 2.376 -> 2.561

The routed layout is 0.13 ns later than the estimate at the slow corner, and the difference grows at every stage,
not only on the trunk. The routed clock nets (1,259 nets, read from a DEF of that database) lie mostly on the lower
layers, while the tree stage estimates them on Metal4::

    Metal2 20.2 mm   Metal3 40.6 mm   Metal4 5.8 mm   Metal5 6.6 mm    (signal nets: Metal2 975 mm, Metal3 1,363 mm,
    Via1 3,130  Via2 2,583  Via3 237  Via4 113                           Metal4 493 mm, Metal5 524 mm)

Trial of the cause, with ``runs/r26/clock_layers.tcl`` on r24's global-route database: the global route's own
estimate of the means, then a new global route with the clock nets held to a layer range, and its estimate. Each ran
at 3 threads; their logs kept no router messages, so their overflow was not read::

    clock layers             clk mean slow   fast     cfg_clk slow   fast
    Metal2 to Metal5 (r24)   2.351           1.021    1.323          0.544
    Metal3 to Metal5         2.241           0.947    1.309          0.533
    Metal4 to Metal5         2.148           0.908    1.277          0.519
    release 1.1's means      2.226           0.950    1.191          0.503

On r24's layout the global route's estimate read 0.058 ns (slow) and 0.043 ns (fast) more than the routed extraction.
With that offset, Metal3 to Metal5 gives about -0.04 ns at both corners before the trim, which the trim can move
towards zero with a smaller root; Metal4 to Metal5 gives about -0.14 and -0.08 ns, which needs more than the trim's
reach at the fast corner. ``bist/global_route.tcl`` now sets the clock nets' layers to Metal3 to Metal5 before global
routing (``CLOCK_ROUTING_LAYERS`` in ``bist/config.mk``); the setting is kept in the database for the later stages,
as a read-back showed (clock layers 2 to 5 before, 3 to 5 after). Signal nets keep Metal2 to Metal5. The figures above
are estimates; the routed result is read in the release run below.

Global route of the release run's self-test layout (estimate)
-------------------------------------------------------------

On the release run's own global-route database (below), with ``runs/r26`` scripts: placement estimate ``clk``
2.170 / 0.958 ns, global route's estimate 2.268 / 0.959 ns (slow / fast), against release 1.1's 2.226 / 0.950 ns.
On r24 the global route's estimate read 0.058 / 0.043 ns more than the routed extraction; with that offset the
routed mean would be about -0.016 / -0.034 ns. This is an estimate: no routed extraction of r26's self-test layout
was read, so the third attempt at the routed slow-corner mean is not judged yet. Global route: no overflow (Metal2
36.32%, Metal3 41.94%, Metal4 15.33%, Metal5 14.75%); congestion map ``runs/r26/congestion_map.png``
(``congestion_map.txt``); placed setup +1.171 ns with the sign-off's case analysis (``runs/r26/timing_placed.txt``,
the cycle counter of commit ed334d3 no longer binds; r23: +0.382 ns). Tree stage: ``clk`` mean +0.023 / +0.014 ns,
``cfg_clk`` -0.028 / -0.020 ns from release 1.1's on the placement estimate.

Release run r26
---------------

``make signoff`` on a fresh clone of commit 9a1bfb5 in ``/work/rel26``, the locked files copied beside it (no file
changed), an empty build folder linked under ``/var/cache`` and the Makefile's pinned threads: release 1.0's flow at
8 and the self-test release's at 7 from 05:28 UTC, the grade's and the derivative's flows at 6 each from the end of
release 1.0's flow, each sign-off at 4 jobs once its flow and the ECO had ended. Machine load 8 to 17.

.. list-table::
   :header-rows: 1

   * - Part
     - Times (UTC)
     - Result
   * - release 1.0's flow and sign-off
     - 05:28 to 07:02, sign-off to 08:16
     - ``SIGNOFF PASS antlia_sce: 29 passed``; setup +0.848 ns, hold +0.029 ns fast, 49.30 mW
   * - the ECO and release 1.1's sign-off, own checks, views
     - to about 09:50
     - ``SIGNOFF PASS antlia_sce_eco: 30 passed``; setup +0.840 ns, hold +0.101 ns fast, 49.34 mW; own checks
       (scan shift 8 of 8 chains, reset x-check) and ``views: passed``; final database SHA-256 equal to r24's
   * - the grade's flow and sign-off, own checks, views
     - 07:02 to about 08:45, sign-off to about 09:50
     - ``SIGNOFF PASS antlia_sce_115: 30 passed``; setup +0.483 ns, hold +0.051 ns fast, 54.47 mW; own checks
       and ``views: passed``; final database equal to r24's
   * - the derivative's flow and sign-off, own checks, views
     - 07:02 to about 08:45, sign-off to about 09:50
     - ``SIGNOFF PASS antlia_sce_compact: 30 passed``; setup +0.970 ns, hold +0.018 ns fast, 48.42 mW; own checks
       and ``views: passed``. Its final database differs from r24's in bytes (r24 ran this flow after the grade's,
       r26 beside it); its sign-off figures equal r21's. Its reports (finding a, strict deck) had not ended.
   * - the self-test release's flow
     - 05:28 to 11:44, stopped
     - detailed routing from 06:10 reached 0 violations after about 15 iterations, and the flow's antenna repair
       had found 6 violations when the run was stopped for the landing; no sign-off

The self-test release's detailed routing was slow: 20,356 violations after the first pass, then 9,879, 8,384,
1,467, 972, 756, 464, 361, 356, 215, 146, 133, 125, 108, 67, 16 and 0 (r24: 477 at the fourth pass, 158 at the
sixth). From the fifth pass on each pass ran on about one core (CPU time equal to elapsed time, 9 to 13 minutes a
pass). The router's reports at passes 5 and 10 (``5_route_drc.rpt-5.rpt``, ``-10.rpt``) put every violation in
x 1,300 to 1,450 um, y 550 to 750 um (756 and 146; Metal2 shorts and spacing first), on nets of ``u_bist``, beside
the controller's region. Cell area in that box was 71% of it on r26's global-route database (1,572 cells, 107 named
``u_bist``) against 58% on r24's (16 named ``u_bist``); read with ``runs/r26/hotspot_density.tcl``. The controller
sits packed there since the counter change moved the placement.

Trial t28 (to global route only, 4 threads, commit e6a80c9's flow with ``CONTROL_UTILIZATION=0.35`` on the command
line in place of 0.5): cell area in the same box 65% (79 ``u_bist`` cells), no overflow (Metal2 36.70%, Metal3
42.54%). It was not routed, so whether it shortens detailed routing is open; the setting is not committed.

Not reached: the self-test release's sign-off, own checks, BIST bench on the routed netlist, views, reports (strict
antenna deck, hold report) and the comparison of its views with release 1.1's; the derivative's reports. The run was
stopped at 11:44 UTC for the landing. The project's SRAM model's select-rule check (commit e6a80c9) came after
this run's commit.
