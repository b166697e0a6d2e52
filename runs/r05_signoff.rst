Run r05: repair after routing on the global-route estimate, second full sign-off
================================================================================

r05 rebuilt the clock tree with an SRAM lead of 0.68 ns in the placement estimate and ran the repair after routing
on the global-route estimate, from commit 5a72f0a. The repair after routing found little to do::

    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
    [INFO RSZ-0033] No hold violations found.
    route repair: 31 nets routed again
    finish report_wns   wns max 0.00
    finish report_tns   tns max 0.00
    finish hold_violation_count   hold violation count 0

Sign-off
--------

``signoff run signoff/antlia_sce.toml --record`` passed lock, size, structure, placement, grid, crossings (7 of 7),
parasitics, corners, equiv, design, macros, bench, clocks, constrained, sdc, exceptions, rtl, coverage, gatesim
(22 of 22), power, ir, routing, mutants, lvs and drc (main and extra rules, 1,156 s, so the 3.2 um gap cleared
r02's well faults). Hold was met at every corner in both modes, with 0.089 ns to spare. It failed::

    FAIL antenna     3 nets break an antenna rule: u_conv_array.weights[95] on Metal4 (ratio 201.92),
                     net7417 on Metal3 at fanout4477/A (ratio 766.26), net7419 on Metal4 at
                     u_conv_array.g_pair[1].u_pipe_gate.u_cell/GATE (ratio 358.37)
    FAIL electrical  capacitance/func/slow: 1 pins over; worst u_neuron.row_4[1]/Q 307.1 fF (at most 300)
    FAIL slack       setup/func/slow: -0.52504 ns, u_regfile.gen_threshold[0].value[3]/Q to
                       u_spike_fifo.g_entry[8].u_gate_entry.u_cell/GATE; 9 of 8151 endpoints miss

The project's clock report on the flow's extraction::

    PASS clk flops insertion          min 2.084 mean 2.199 max 2.350 ns
    PASS clk flops skew               0.266 ns
    PASS clk srams insertion          min 1.560 mean 1.568 max 1.579 ns
    FAIL clk flops and srams skew     0.790 ns, limit 0.6
    FAIL clk sram lead                0.631 ns ahead of the flops' mean, range 0.20 to 0.50
    INFO hold buffers                 242

Diagnosis and fixes
-------------------

* The setup miss runs from the thresholds through the compare, the record mask and the FIFO's entry decode to the
  entry clock gates, 8.7 ns of logic and wire, and the gates' clock arrives 0.92 ns before the launching
  register's. The neuron now registers its spike records before the FIFO, so the compare ends at flops, and the
  pass takes one cycle more (2,068).
* The antenna nets are among those routed again by the repair stage after the flow's own antenna repair. The stage
  now repairs antennas after it routes.
* The load margin of the repairs rises from 15% to 25%.
* The lead of 0.68 ns fixed hold but overshot the skew limit of the project's own check. The next run uses 0.5 ns.
