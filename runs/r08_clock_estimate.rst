Run r08: clock arrivals from placement to sign-off, SRAM lead 0.35 ns
====================================================================

r04 had read some branches' clock arrivals up to 0.5 ns earlier after routing than in the placement estimate that
the tree was balanced on, and the SRAM lead had since been set by runs. Before r08, the same clock pins were
compared on r06's databases (commit 8b509d8) with ``scripts/clock_arrivals.tcl``, which writes the slow-corner
arrival, slew, wire length and routed layers at every input pin of the core clock's tree.

Arrivals by source of parasitics
--------------------------------

All 3,524 clock pins of registers and SRAMs (latches and clock gates excluded) on r06, compared with the sign-off
run's slow-corner extraction:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Mean difference (ns)
     - Standard deviation (ns)
     - Range (ns)
     - Skew, flops and SRAMs (ns)
   * - after the tree, placement estimate (balanced on)
     - -0.040
     - 0.035
     - -0.125 to +0.044
     - 0.607
   * - after the tree, global route
     - +0.029
     - 0.032
     - -0.064 to +0.151
     - 0.728
   * - final, the flow's extraction
     - -0.057
     - 0.006
     - -0.075 to -0.036
     - 0.664
   * - final, sign-off extraction
     - 0
     - 0
     - 0
     - 0.682

The figures are sign-off minus the named source, so a negative mean means that sign-off sees the clock later.
Stage by stage, the placement estimate and the sign-off extraction of the final database differ by at most
0.035 ns at a tree buffer and 0.017 ns at a delay cell or clock gate, and no branch loses 0.5 ns. The delay
cells did not move with their loads as feared: their stage errors stay within -0.009 to +0.017 ns. The 0.5 ns
that r04 read came from a session whose resizer reported ``EST-0027 no estimated parasitics. Using wire load
models``. r04's database no longer exists, so that reading could not be repeated.

What is left is the sum of small stage errors along each branch, a standard deviation of 0.035 ns. Two parts of
it are systematic. The clock nets were routed 37% on Metal2, 50% on Metal3, 4% on Metal4 and 9% on Metal5 (162 mm
in all; the longer nets take a quarter of their length on Metal5), while the platform's estimate for clock wires
uses a resistance close to Metal2's. And the estimate saw the registers spread by 0.160 ns where sign-off saw
0.235 ns, so the balance step worked on a spread that was a third too small.

Estimate settings compared
--------------------------

The final database's arrivals were estimated with five clock wire settings and compared with the sign-off
extraction:

.. list-table::
   :header-rows: 1

   * - Clock wire setting
     - Mean difference (ns)
     - Standard deviation (ns)
     - Register spread, estimate (ns)
   * - platform default
     - -0.036
     - 0.035
     - 0.162
   * - Metal2
     - -0.126
     - 0.041
     - 0.190
   * - Metal3
     - -0.050
     - 0.033
     - 0.179
   * - Metal4
     - +0.095
     - 0.028
     - 0.225
   * - 1.8 ohm/um, 0.175 fF/um
     - -0.055
     - 0.034
     - 0.174

Sign-off saw a register spread of 0.235 ns. Metal4's figures gave the smallest scatter and the spread closest to
sign-off's, so the balance step now estimates clock wires at Metal4's resistance and capacitance
(``CLOCK_WIRE_LAYER``).

Budget for the lead
-------------------

The skew between the SRAM clock pins and the latest register is the lead plus the latest register's distance
above the registers' mean plus the earliest SRAM's distance below the SRAMs' mean. In r06, sign-off read the
lead 0.03 ns above the estimate, the latest register 0.13 ns above the mean and the earliest SRAM 0.04 ns below
theirs. With a lead of 0.35 ns in the estimate, the skew comes to about 0.35 + 0.03 + 0.13 + 0.04 = 0.55 ns,
which leaves 0.05 ns of the 0.6 ns limit. Insertion stays near 2.55 ns, under 2.7 ns. Hold at the SRAM inputs,
about 1 ns of macro hold time at the slow corner, is left to the hold repair with its margin of 0.12 ns.

Other changes in r08
--------------------

* ``SETUP_SLACK_MARGIN`` went from 0.05 to 0.25 ns. r06's global route repair stopped at +0.05 ns on its estimate,
  the estimate after detailed routing read -0.16 ns, and sign-off +0.020 ns.
* The repair after routing (``flow/route_repair.tcl``) no longer repairs setup. In r07 its setup repair crashed
  under the incremental global route::

      [INFO RSZ-0094] Found 22 endpoints with setup violations.
      13# grt::GlobalRouter::updateDirtyRoutes(bool)
      14# est::EstimateParasitics::updateParasitics()
      15# rsz::RepairSetup::repairSetup_Legacy(...)
      Command terminated by signal 11

  The crash is in the tool. The stage now repairs hold, slew and load only, and setup keeps the margin that
  the global route's repair leaves.

r08 started from r06's placement (``3_place.odb``) with these settings, at eight threads, in ``build/flow8``.

Results
-------

The balance step placed the SRAM clock pins 0.35 ns ahead of the registers' mean in the estimate. The global
route's repair reached its margin (``WNS 0.251``), detailed routing ended with no violations, and the repair after
routing found no hold misses and routed 26 nets again for slew and load. The project's clock report on the
flow's extraction::

    PASS clk flops skew               0.253 ns ... limit 0.6
    PASS clk flops and srams skew     0.500 ns from u_membrane_bank2.u_macro/A_CLK to u_neuron.g_channel[4].level_b[3]$_DFF_P_/CLK, limit 0.6
    PASS clk sram lead                0.319 ns ahead of the flops' mean, range 0.20 to 0.50
    INFO hold buffers                 436 named hold* (sg13g2_dlygate4sd3_1 436)

Sign-off of the slack and electrical groups on r08's database::

    fail setup/func/slow_1p08V_125C: -0.032234 ns (at least 0), u_neuron.pair_3[0]$_DFF_P_/Q to u_neuron.g_channel[6].level_a[4]$_DFF_P_/D; 3 of 8231 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_regfile.core_read_data[29]$_DFF_P_/D 2.602 ns (at most 2.507)
    figures: period_ns=9.708 setup_slack_ns=-0.032234 hold_slack_ns=0.015872

Hold at the SRAM inputs held at the smaller lead: 0.175 ns at the slow corner and 0.016 ns at the fast one, where
the worst path ends at ``u_count_bank1.u_macro/A_BM[21]``. Setup missed by 0.03 ns although the global route's
estimate had kept 0.25 ns. r06's twenty worst setup paths in sign-off showed why: every one of them spent 1.8 to
5.4 ns in fanout buffer trees of ``sg13g2_buf_1`` that the placement repair had built for the fanout limit of 8,
from ``u_spike_fifo.stall``, ``u_spike_fifo.read_pointer``, ``u_scheduler.pass_end``, ``u_scheduler.init_busy``
and ``u_neuron.pair_3``. The placement had put those drivers far from their loads, and repair could not recover
the distance. That is a placement fault, taken up in r09.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - SRAM lead, flow's extraction (ns)
     - 0.501
     - 0.319
   * - flops and SRAMs skew, flow's extraction (ns)
     - 0.664
     - 0.500
   * - registers' spread, flow's extraction (ns)
     - 0.220
     - 0.253
   * - setup slack, sign-off (ns)
     - 0.020
     - -0.032
   * - hold slack, sign-off, worst corner (ns)
     - 0.079
     - 0.016
   * - hold buffers
     - 387
     - 436

The slew misses on ``_26110_/Y`` were not followed up, because r09 replaced the placement. The full sign-off was not
run on r08.
