Run r09: timing-driven placement
================================

r08 showed that setup was lost in placement, not in the repairs. r09 placed r06's scan-stitched netlist
(``3_2_place_iop.odb`` of r06, commit 8b509d8) again with ``GPL_TIMING_DRIVEN = 1`` at four threads, in
``build/flow_tdp``, and took it through the tree and global route at four threads and detailed routing at eight,
in ``build/flow9``, with the settings of r08. The setting had been off with a note that it did not work with the
stitched scan chains on this kit, but no run on record showed a failure, and none appeared: the placer ran for
52 s with the chains in place.

Placement, on the placement estimate with ideal clocks at the slow corner and scan held off::

    r06 placement  worst slack max -3.16   tns max -205.73   Design area 2083932 um^2 56% utilization.
    r09 placement  worst slack max  1.04   tns max    0.00   Design area 2077237 um^2 56% utilization.

The tree and the global route's repair found no setup violation (``worst slack max 0.52`` at global route), and
the estimate after detailed routing still read 0.52 ns. Detailed routing ended with no violations, and the repair
after routing found no hold misses and routed 11 nets again.

Sign-off of the slack, electrical and antenna groups on r09's database::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=9.708 setup_slack_ns=0.84845 hold_slack_ns=0.028795

The project's clock report on that run's slow-corner extraction::

    PASS clk flops insertion          min 2.244 mean 2.335 max 2.466 ns ..., limit 2.7, 3518 pins
    PASS clk flops skew               0.223 ns ..., limit 0.6
    PASS clk srams insertion          min 1.942 mean 1.966 max 1.991 ns at u_count_bank0.u_macro/A_CLK, limit 2.7, 6 pins
    PASS clk flops and srams skew     0.525 ns from u_membrane_bank0.u_macro/A_CLK to u_regfile.gen_weight[17].value[3]$_DFF_PN0_/CLK, limit 0.6
    PASS clk sram lead                0.369 ns ahead of the flops' mean, range 0.20 to 0.50

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
     - r09
   * - placed worst slack (ns)
     - -3.16
     - -3.16
     - 1.04
   * - setup slack, sign-off (ns)
     - 0.020
     - -0.032
     - 0.848
   * - hold slack, sign-off, worst corner (ns)
     - 0.079
     - 0.016
     - 0.029
   * - flops and SRAMs skew, sign-off extraction (ns)
     - 0.682
     - not read
     - 0.525
   * - cell area (um2)
     - 552,020
     - 552,978
     - 542,230

Timing-driven placement is kept. The fast-corner hold slack of 0.029 ns is the thinnest figure: the flow repairs
hold to 0.12 ns on its own fast corner, and sign-off's extraction takes about 0.09 ns of it. The rest of the
sign-off checks were not run on r09. The same settings were then run from a clean checkout as the candidate for
sign-off.
