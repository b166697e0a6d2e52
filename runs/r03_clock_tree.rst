Run r03: planned clock tree, SRAM gap and register-port fixes
=============================================================

r03 takes r02's fixes through the whole flow at eight threads: the register words' clock-gate enables from flops,
membrane banks 3.2 um apart, repair margins, and the planned clock tree (trunk from the pin channel, spine along the
band, gates moved into their registers, balance cells and the SRAM lead). The outline came out at
2,437.0 x 1,523.3 um with an 80.3 um channel, and was frozen at these figures.

Clock tree
----------

On r03's placement, by ``scripts/clock_report.tcl`` with the placement estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Planned tree
   * - flop insertion, min / mean / max (ns)
     - 3.016 / 3.204 / 3.537
     - 2.211 / 2.266 / 2.371
   * - flop skew (ns)
     - 0.521
     - 0.160
   * - SRAM insertion, min / max (ns)
     - 3.195 / 3.318
     - 1.920 / 1.969
   * - flops and SRAMs skew (ns)
     - 0.521
     - 0.451
   * - SRAM lead on the flops' mean (ns)
     - -0.045
     - 0.324
   * - hold buffers
     - 657
     - 245

The stock step spent about 1 ns before its root buffer, because the port's driver fed 0.2 pF, and it treated the
96 clock gates as macro sinks, grouping them up to 1.6 mm apart with fanout-16 nets. With global-route parasitics
the planned tree still passes (flops 2.09 to 2.31 ns, lead 0.333 ns).

Route and sign-off timing
-------------------------

Detailed routing took 484 s and ended with no violation. The timing part of sign-off then gave::

    FAIL parasitics  slow: 1218 of 33973 loaded nets have no or partial parasitics: clk_tree_25, ...
    ERROR structure  yosys: Cannot add cell `\\clk_balance6887' because a signal with the same name was
                     already created
    PASS electrical  19 of 19 items passed
    PASS clocks      16 of 16 items passed
    FAIL slack       setup/func/slow: -1.033 ns, u_regfile.access_address[1]/Q to u_regfile.core_read_data[9]/D;
                       56 of 8161 endpoints miss
                     hold/func/fast: -0.053 ns, u_neuron.g_channel[7].level_a[2]/Q to
                       u_membrane_bank2.u_macro/A_DIN[58]; 43 of 8057 endpoints miss

Diagnosis and fixes
-------------------

* The clock-tree script gave each buffer's output net the buffer's own name, and ``insert_buffer`` appended a
  number to the balance cells' net names that made them equal to other balance cells' names. The netlist that
  sign-off writes was then not legal Verilog and its nets lost their parasitics. Nets now have names of their own.
* The read path ran from the address through the decode and an 18-way word mux. The read now ands each word with
  its registered select, decoded as the fields are sampled.
* The hold misses at the SRAM inputs appeared after detailed routing. A repair stage after detailed routing
  (``flow/route_repair.tcl``) now extracts the routed parasitics, repairs slew, load, setup and hold with margins,
  legalizes only new and resized cells and routes again only the nets that changed.
* Electrical items now pass with the margins and the new tree.
