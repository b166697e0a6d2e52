Run r10: Metal5 straps across the core, to global routing
=========================================================

The plan's grid has horizontal Metal5 straps across the core, and the committed grid leaves them out after
PDN-0179. r10 repeated r06 from its tapcell database with Metal5 straps added to the core grid, through placement,
the clock tree and global routing at four threads. The synthesis and floorplan results up to
``2_3_floorplan_tapcell.odb`` were copied from r06, the flow settings were those of commit 86b5e75 (unchanged from
r06's 8b509d8, and the logs show r06's repair margins and balance rounds), and the stages ran as::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=/work/main/flow/config.mk WORK_HOME=/work/main/build/h_power/flow \
      NUM_CORES=4 PDN_TCL=/work/main/build/h_power/power_grid_metal5.tcl do-2_4_floorplan_pdn do-2_floorplan \
      do-2_floorplan.sdc do-place do-cts do-5_1_grt

The ``do-`` targets skip the dependency checks, so synthesis and the floorplan did not run again. The trial grid
script differs from the committed one only in the core grid::

    +add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 5.67
     add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 8.0
     add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    +add_pdn_connect -grid core -layers {Metal5 TopMetal1}

Cause of PDN-0179
-----------------

With the straps' centres at 5.0 um above the core edge, the grid step stopped::

    [WARNING PDN-0178] Remaining channel (4.8000, 358.8800) - (2441.7600, 374.4400) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (4.8000, 377.7800) - (2441.7600, 393.3400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.
    make: *** [/opt/orfs/flow/Makefile:424: do-2_4_floorplan_pdn] Error 1

Metal5 runs horizontally, along the rails, so a strap never crosses a rail and joins the rails only through
TopMetal1. The rails' stacks to TopMetal1 land on Metal5 with a pad 0.62 um high on the rail. Direct runs of the grid
step on the same database failed in the same way (81 channels) with the centres at 3.78, 4.5, 6.5 and 7.56 um, where
a strap overlaps such a pad, and passed at 1.89, 5.3 and 5.67 um, where each strap keeps at least 0.21 um from it.
At 7.56 um every strap lies over a rail of its own net, so the net makes no difference. The trial used 5.67 um,
halfway between two rails, and no Metal5 shape of the other net lay within 0.24 um of a strap. The grid step then
wrote 40 warnings of this kind::

    [WARNING PDN-0110] No via inserted between Metal5 and TopMetal1 at (1656.0000, 27.3500) - (1657.0400, 29.3500) on VDD

They lie in the 3.2 um gaps between membrane banks 0 and 1 and between banks 2 and 3, where no strap piece is left.
Four of them are on the SRAM grids' own straps, which now end at the macro edge and lose one via each to that
TopMetal1 strap. ``check_power_grid`` found every shape of both nets connected at global routing.

Results
-------

Placement and the clock tree came out as in r06, since neither reads Metal5. At global routing the straps took
11.5% of Metal5's resources, with no overflow. In r06::

    Metal5     Horizontal     672839        549625          18.31%

and in r10::

    Metal5     Horizontal     592654        486165          17.97%
    Total          1756250        328787           18.72%             0 /  0 /  0
    [WARNING RSZ-0062] Unable to repair all setup violations.

The warning concerns one endpoint left inside the 0.05 ns repair margin. The drop was read with the flow's
``analyze_power_grid`` on both global-route databases, in one script with the typical corner's Liberty files, the
placement estimate and the default activity (84.6 mW), so the figures compare the grids and are not the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r10
   * - placed WNS, TNS (ns)
     - -3.16, -205.73
     - -3.16, -205.73
   * - WNS after the clock tree (ns)
     - -3.48
     - -3.48
   * - global route WNS before repair (ns), endpoints
     - -0.631, 56
     - -0.556, 45
   * - global route worst slack after repair (ns)
     - 0.05
     - 0.02
   * - hold buffers at global routing
     - 58
     - 63
   * - Metal5 resources after adjustment
     - 549,625
     - 486,165
   * - Metal5 usage
     - 8.13%
     - 9.21%
   * - overflow
     - 0
     - 0
   * - wire length, vias
     - 2,973,916 um, 237,597
     - 2,974,600 um, 237,739
   * - worst drop VDD, VSS (flow analysis)
     - 3.78 mV, 2.48 mV
     - 3.78 mV, 2.48 mV
   * - mean drop VDD, VSS
     - 50.7 uV, 52.2 uV
     - 50.1 uV, 51.7 uV

Tracks per via stack
--------------------

Counted over the 14,558 rail stacks of r06 from the via definitions in the database, for wires of minimum width on
the flow's tracks (0.48 um across, 0.42 um along the rows) and the LEF's spacing (0.21 um, and 0.24 um beside Metal5
shapes wider than 0.39 um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Landing
     - Tracks taken
     - Length
   * - Metal2, Metal4
     - 1.84 x 0.29 um
     - 5 at 12,706 stacks, 6 at 1,852
     - 0.91 um
   * - Metal3
     - 1.93 x 0.20 um
     - 1
     - 2.55 um
   * - Metal5
     - 1.93 x 0.62 um
     - 3
     - 2.61 um

A core Metal5 strap of 2.0 um halfway between two rails takes six Metal5 tracks across the band. The 45 straps in
the band take 270 of its 2,025 Metal5 tracks.

Outcome
-------

Straps clear of the rails build and pass global routing, but they cost 11.5% of Metal5 and leave the drop where it
was, because the rails reach them only through the TopMetal1 stacks and the TopMetal1 straps are the supply pins. The
committed grid stays without core Metal5 straps. Detailed routing, the deck's DRC of the straps, sign-off of any kind
(the drop included) and a run at the sign-off's activity were not run. The trial database is not used further.
