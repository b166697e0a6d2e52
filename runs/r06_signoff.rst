Run r06: records registered before the FIFO, third full sign-off
================================================================

r06 took the spike-record stage, the antenna repair after the route repair, a load margin of 25% and an SRAM lead
of 0.5 ns in the estimate through the whole flow at eight threads, from commit 8b509d8, in ``build/flow6``. The
sign-off run used ``-D results=build/flow6/results/ihp-sg13g2/antlia_sce/base`` and ``--record``.

Flow
----

::

    route repair: Found 22 endpoints with setup violations, Inserted 2 buffers, Resized 2 instances
    [INFO RSZ-0033] No hold violations found.
    finish report_wns   wns max 0.00
    finish report_tns   tns max 0.00
    finish hold_violation_count   hold violation count 0

Sign-off
--------

Every check passed, drc with the main and extra rules among them (1,267 s), except the rows of
``signoff/pending`` that r05 had left and that nothing failed under any more (antenna nets, two capacitance items
and setup), which the tool asks to remove::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    SIGNOFF FAIL antlia_sce (not signed off): 26 passed; failed: antenna, slack, electrical

With the rows removed, a run of those three groups on the same database gave::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=9.708 setup_slack_ns=0.020107 hold_slack_ns=0.079117

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup slack, slow corner (ns)
     - -0.525
     - 0.020
   * - hold slack, worst corner (ns)
     - 0.089
     - 0.079
   * - antenna nets over
     - 3
     - 0
   * - pins over their load
     - 1
     - 0

Own checks
----------

On the final database: the scan shift passes through all eight chains (455 or 456 registers), the four-state reset
check passes, 3,566 of 3,641 flops (97.9%) are behind the 96 clock gates, and the floorplan check passes (final
utilization 57.5%, reported only). The clock report on the flow's extraction::

    PASS clk flops insertion          min 2.262 mean 2.366 max 2.482 ns, limit 2.7
    PASS clk flops skew               0.220 ns, limit 0.6
    PASS clk srams insertion          min 1.818 mean 1.865 max 1.904 ns, limit 2.7
    FAIL clk flops and srams skew     0.664 ns from u_count_bank0 to u_neuron.g_channel[4].level_b[3], limit 0.6
    FAIL clk sram lead                0.501 ns ahead of the flops' mean, range 0.20 to 0.50
    INFO hold buffers                 387

Open
----

The skew between the SRAM clock pins and the latest register is 0.064 ns over the limit. At a lead of 0.35 ns
hold failed at SRAM inputs after routing (r04), and the sign-off hold slack is now 0.079 ns at a lead of 0.5 ns.
The next run aims at a lead of about 0.4 ns and narrows the registers' spread, which the balance step leaves at
0.22 ns against its target of 0.08 ns, so that the skew fits with hold still met.
