Hand-off views of run r06
=========================

The hand-off views were written from r06's final database and its sign-off run, and each was read back by the
tools that an integrator would use. The run was ``make views`` with the inputs pointed at r06::

    make views RESULTS=/var/cache/antlia/r06/results SIGNOFF_RUN=/var/cache/antlia/r06/signoff VIEWS=build/h_views/views

It took 1 min 39 s and ended with ``views: passed``. Every writer and check ran, and the logs are in the views
folder under ``log/``.

.. list-table::
   :header-rows: 1

   * - View
     - Written from
   * - ``antlia_sce.gds``
     - ``6_final.gds``, the layout with fill, identical to the sign-off run's input (SHA-256 ``045c0464bb9a...``)
   * - ``antlia_sce.lef``
     - the database's die, pins and supply pins, with obstructions over Metal1 to Metal5 and TopMetal1 less the
       pins and their spacing, and none on TopMetal2
   * - ``antlia_sce_slow_1p08V_125C.lib``, ``antlia_sce_fast_1p32V_m40C.lib``
     - ``write_timing_model``, one OpenROAD session per corner with that corner's cell and SRAM Liberty and the
       sign-off extraction
   * - ``antlia_sce.v``, ``antlia_sce.pg.v``
     - ``write_verilog`` of the database without fill cells, without and with supply pins
   * - ``antlia_sce_slow_1p08V_125C.spef``, ``antlia_sce_fast_1p32V_m40C.spef``
     - the sign-off run's extraction, copied
   * - ``antlia_sce_func_*.sdc``, ``antlia_sce_shift_*.sdc``
     - ``scripts/views_sdc.tcl``, one file per mode and corner

Lines read
----------

::

    views abstract  PASS database as signed off   6_final.odb 496c0f036bec, sign-off input 496c0f036bec
                    PASS pins                     135 pins, 0 differ
                    PASS free layers              TopMetal2 carry no obstruction
                    PASS obstruction Metal2       161 rectangles, 100.0% of the die, 0 pins closer than 0.21 um
                    PASS obstruction TopMetal1    388 rectangles, 71.2% of the die, 0 pins closer than 1.64 um
    views gds       PASS pin shapes               262 in the layout, 262 in the abstract, 0 only in the abstract, ...
                    PASS pin labels               135 labels, 0 not on their pin, 0 pins without a label
    timing func     PASS parasitics annotated     9 drivers without parasitics (9 of them without load), 0 partly ...
      slow          PASS worst setup              0.0201 ns, sign-off 0.0201 ns, difference -0.0000, tolerance 0.005
                    PASS endpoint slack           largest difference +0.0004 ns, 0 beyond 0.005 ns
    timing func     PASS worst hold               0.0794 ns, sign-off 0.0791 ns, difference +0.0003, tolerance 0.005
      fast          PASS endpoints matched        18571 endpoints, 0 unmatched
    model func slow PASS port slack               largest difference +0.0279 ns, 0 beyond 0.030 ns
                    INFO model without derates    up to 0.276 ns above the derated netlist (scan_out[0])

.. list-table::
   :header-rows: 1

   * - Comparison
     - Slow corner
     - Fast corner
     - Tolerance
   * - worst setup, ``func``, against the sign-off run (ns)
     - 0.0201 against 0.0201
     - 3.0435 against 3.0430
     - 0.005
   * - worst hold, ``func`` (ns)
     - 0.2887 against 0.2887
     - 0.0794 against 0.0791
     - 0.005
   * - worst setup, ``shift`` (ns)
     - 3.2146 against 3.2146
     - 7.4227 against 7.4227
     - 0.005
   * - worst hold, ``shift`` (ns)
     - 0.2888 against 0.2888
     - 0.0794 against 0.0791
     - 0.005
   * - slack of every endpoint against the sign-off run, largest difference (ns)
     - 0.0004 (18,571 in ``func``, 17,533 in ``shift``)
     - 0.0004
     - 0.005
   * - port slack of the Liberty model against the netlist, no derates, largest difference (ns)
     - 0.028 (254 checks)
     - 0.025
     - 0.030
   * - netlist with supply pins, ``func``
     - same worst slacks and endpoints as the netlist
     - not run
     - 0.005

Causes and fixes
----------------

The draft script took its Liberty from the flow's abstract step and never ran. Each view was instead written by a
plain OpenROAD session and then compared, which brought out the points below.

A budget counts from the mean clock arrival at the registers, and that arrival moves between the corners by 1.32 ns
on ``clk`` and 0.77 ns on ``cfg_clk``. A single file per mode cannot hold both. Read at the other corner, the slow
file gave a worst hold of -0.969 ns at the fast corner and the fast file -0.853 ns at the slow corner, so each mode
has one file per corner. The sign-off also takes the late arrival of the reference register for a max delay and the
early arrival for a min delay. The first files held the mean alone and missed the sign-off's port slacks by up to
0.12 ns, and the fast worst setup came out at 3.0925 ns against 3.0430 ns. With the late and early arrivals folded
in, every endpoint agrees within 0.4 ps.

The flow's ``6_final.v`` leaves out the 129 antenna diodes, whose pins the extraction names, and the timer then drops
the parasitics of 11 nets (``Warning 1650: ... net ANTENNA_95 not found``). Timed that way, the byte-mask pins of
the membrane banks moved by up to 0.386 ns. The views' netlists are written from the database and keep the diodes.

``write_timing_model`` takes neither the derates nor the clock uncertainty into its arcs (three models written with
and without them were identical), and it counts a port's driving cell into every arc. The models are therefore
written with no driving cell, each input port getting the transition that its sg13g2_buf_2 gives in the sign-off
session, and they are compared with the netlist with the derates removed on both sides.

The kit's cell Liberty in ``$PDK_ROOT`` is revision 0.1.4, while the flow and the sign-off read revision 0.1.3 from
the flow's platform. With 0.1.4, r06 times at -0.281 ns of setup at the slow corner and 0.054 ns of hold at the fast
corner, against 0.020 ns and 0.079 ns. The views are timed with the platform's revision, as signed off.

The flow's bloated abstract covers the pins with its obstructions and stops 3.15 um short of the die's north edge,
so the abstract is written from the database instead.

.. list-table::
   :header-rows: 1

   * - Point
     - Before
     - After
   * - constraints, largest endpoint difference from the sign-off run
     - 0.12 ns (budgets from the mean arrival)
     - 0.0004 ns (late and early arrival of the reference register)
   * - constraints of one corner read at the other
     - worst hold -0.969 ns (fast), -0.853 ns (slow)
     - one file per corner, 0.0003 ns
   * - netlist, partly annotated drivers and largest endpoint difference
     - 11, 0.386 ns (flow's ``6_final.v``)
     - 0, 0.0004 ns (written from the database)
   * - Liberty model at the slow corner, largest port difference, checks beyond 30 ps
     - 0.137 ns, 206 of 254 (no driving cell, no transition); 0.300 ns, 254 of 254 (driving cells on the data
       inputs)
     - 0.028 ns, 0 (transitions from the sign-off session)

Each check seen to fail
-----------------------

Every check was run once on a damaged input in ``build/h_views/bad``.

.. list-table::
   :header-rows: 1

   * - Check
     - Damaged input
     - What it printed
   * - ``scripts/views_abstract.tcl``
     - the abstract with ``cfg_clk`` moved 1 um east and a TopMetal2 obstruction added; then ``5_route.odb`` in
       place of the final database
     - 5 FAIL lines (``pins 135 pins, 1 differ cfg_clk shapes``, obstructed and free layers, Metal2 obstruction 0.21 um
       from the pin, TopMetal2), exit 1; ``FAIL database as signed off``, exit 1
   * - ``scripts/views_gds.py``
     - the same abstract against the GDS
     - 3 FAIL lines (1 pin shape only in each, ``cfg_clk on Metal2`` not on its pin, TopMetal2 in the abstract),
       exit 1
   * - ``scripts/views_timing.tcl``
     - the committed ``constraints/func.sdc``; the spike outputs' max delay raised by 0.5 ns; the flow's
       ``6_final.v``; the slow file read at the fast corner
     - 5 FAIL lines, the first ``constraints stand alone`` on 26 lines of the file; ``FAIL endpoint slack largest
       difference -0.5002 ns, 17 beyond``; 4 FAIL lines (parasitics read, 11 partly annotated, 2 diode endpoints
       unmatched, 703 endpoints beyond); 3 FAIL lines. Each exited with 1.
   * - ``scripts/views_model.tcl``
     - the fast model compared with the slow corner's netlist
     - ``FAIL port slack largest difference +3.3555 ns, 253 beyond 0.030 ns``, exit 1
   * - ``scripts/views_sdc.tcl``
     - a sign-off report whose mean ``clk`` arrival was raised by 0.1 ns
     - ``the mean arrival of clk is 2.3077... ns here and 2.4077... ns in the sign-off run``, exit 1
   * - ``make views`` with its default inputs
     - ``build/flow`` holding r06's database and ``build/signoff/full`` a sign-off run of another database
     - ``FAIL database as signed off 6_final.odb 496c0f036bec, sign-off input 3c1c2132344c``, the constraints not
       written, 27,299 partly annotated drivers, ``views: 16 failed``, exit 2 from make

Not compared
------------

* The reset ports in the models. The constraints bound a reset by a max delay that ignores the clock latency, while
  the model turns it into a recovery arc against the clock pin, so the two checks differ.
* The models against the derated netlist. They hold no on-chip variation, and at the ports they show up to 0.276 ns
  more slack than the derated netlist at the slow corner and 0.108 ns at the fast corner. These figures are
  printed and not judged.
* The typical corner, for which no view is written.
* The netlist with supply pins at the fast corner and in ``shift``. OpenSTA warns at its 67,932 supply connections,
  because the cell Liberty has no supply pins and the SRAM's names them without the LEF's ``!``.
* Antenna figures of the pins, which the abstract does not carry, and the GDS beyond its outline, pins, labels and
  TopMetal2, which the sign-off run's DRC and LVS cover on the same file.
* Power in the models, which carry none.
