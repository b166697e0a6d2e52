r25: the self-test release's SRAM-input diodes, one a net, trials to global route
==================================================================================

r25 takes run r23's tree-stage database (``build/bist/t23``, RTL of commit 6b0a75d) through the global-route stage
twice with changed SRAM-input diodes, to remove the SRAM-input slew misses that run r24 met after detailed routing
(runs/r24_release_1_4.rst). Each trial ran the stage alone (``do-5_1_grt``) in a folder of its own, at 2 and 3
threads beside r24. The judge is the SRAM input slew against the pins' 0.60 ns limit on the placement estimate of the
global route's database (``report_check_types -max_slew -violators``), since on r24 that estimate already showed the
31 misses that the routed layout had, while the global route's own repair, on its own estimate, did not.

.. list-table::
   :header-rows: 1

   * - Database
     - SRAM diodes
     - Design repair before global routing
     - Slew misses on the placement estimate
   * - r22, global route
     - none
     - none
     - 0
   * - r24, global route (commit 7de13e8)
     - 1,698, one a pin
     - none
     - 31, the worst 0.78 ns (SRAM BIST data and mask inputs in groups of four)
   * - t25
     - 689, one a net and SRAM
     - none
     - 19, the worst 0.65 ns (``u_membrane_bank0`` BIST data, ``u_count_bank0`` data)
   * - t26
     - 689, one a net and SRAM
     - on the placement estimate, after the diodes
     - 0

In t26 the hook's repair found 84 slew violations and the global route's own repair then 22 slew and 71 fanout
violations; global routing ended without overflow (Metal2 37.76%, Metal3 41.86%, Metal4 13.54%, Metal5 13.23%).
``bist/global_route.tcl`` now places t26's diodes and runs the design repair after them. Not run: detailed routing of
t26, and the strict antenna deck on a layout with one diode a net, so whether one diode a net keeps count bank 0's
ratios under 220 is open.
