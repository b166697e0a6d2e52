Run r02: wider channel, first route to GDS and first sign-off
=============================================================

r02 repeats r01 from the floorplan with the south pin channel widened to 81.5 um (aspect 1.599) and a global-route
adjustment of 0.3 on Metal2 and Metal3, with scan chains that end on registers with a reset. It was taken through
the stock clock tree, routing and GDS at eight threads, from commit d8bd80e, and then through the whole sign-off run.

Flow
----

::

    Metal2   365759  112339  30.71%   0 / 0 / 0
    Metal3   454746  143045  31.46%   0 / 0 / 0
    Total                             0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 2347119 um.
    5_2_route  1074 s

Global routing had no overflow, and the detailed router ended with no violation after 18 minutes. The flow's final
report gave setup WNS -0.27 ns and 16 hold violations.

Sign-off
--------

``signoff run signoff/antlia_sce.toml`` passed lock, design, bench (15 of 15), coverage, mutants, gatesim (22 of
22), size, equiv, rtl, placement, macros, grid, routing, antenna, power, ir, lvs (10 of 10), corners, parasitics,
clocks, sdc, constrained and exceptions. It failed four checks::

    FAIL structure   latch: 6 latches not listed under [[allow]]: scan_lockup_5_0, ...
    FAIL crossings   unlisted/func: 81 crossings with no [[crossing]] entry
    FAIL electrical  slew/func/slow: 5 pins over; worst u_conv_array.g_pair[3].patch_copy[47]/D 2.663 ns (at most 2.507)
                     capacitance/func/slow: 3 pins over; worst u_neuron.row_4[2]/Q 330.5 fF (at most 300)
                     fanout: clkbuf_0_u_conv_array.g_pair[2].load_clk/X 16 (at most 8)
    FAIL slack       setup/func/slow: -0.892 ns, u_regfile.access_address[0]/Q to
                       u_regfile.gen_weight[15].u_gate.u_cell/GATE; 16 of 8117 endpoints miss
                     hold/func/fast: -0.111 ns, u_binning.slot_mask[2]/Q to u_count_bank1.u_macro/A_BM[5];
                       30 of 8034 endpoints miss

Diagnosis and fixes
-------------------

* The lockup latches are intended and are now listed under ``[[allow]]``. The crossings are the register port's
  two synchronizers, its held fields and read data (qualified by them) and the two resets, now listed with their
  reasons.
* The setup miss is the address decode feeding the clock-gate enables of the weight words. A gate's enable must
  settle before the gate's own clock, which arrives early at the root of the gated branch. The word selects are now
  decoded and registered as the fields are sampled, and the write lands one cycle after the access is performed,
  so each enable comes from two flops.
* The hold misses are at SRAM data and mask pins, where the stock tree clocked the SRAMs 0.06 ns ahead of the flops
  instead of the planned 0.35 ns. The planned tree with the SRAM lead follows in the next run.
* The slew, load and fanout misses appeared after the last repair of the flow. The repairs now keep margins (slew
  and load 15%, hold 0.12 ns, setup 0.05 ns), and the gated branch with a fanout of 16 is left to the new tree.

The DRC run of the deck's main and extra rules was still going when this record was written.

DRC
---

The deck's main and extra rules took 1,151 s and found one fault class, at x = 1655.5 um in both rows::

    FAIL drc  rule/NBL.c: 8 of 'Min. PWell width between nBuLay regions (different net) is 3.2 um'
              rule/NBL.d: 8 of 'Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
              rule/NW.b1: 4 of 'Min. PWell width between NWell regions (different net) is 1.8 um'

That is the 0.62 um gap between membrane banks 0 and 1 and between banks 2 and 3. The SRAM's NWell reaches both
side edges of the macro, and the deck reads the two neighbours' wells as different nets, so the least gap the kit
allows is 3.2 um. The flow now uses that gap; the channel keeps 78.9 um.

The ``record`` check had no row yet in ``runs/signoff.csv``; it is recorded once a run passes the main checks.
