Run r01: trial netlist to the first global route
================================================

The first full-size netlist was taken through floorplan, placement, placement repair, the stock clock tree and
global routing at 9.708 ns, eight threads, from commit b915c3e.

Synthesis and floorplan
-----------------------

Synthesis gave 24,382 cells (380,498 um2) without the 4,668 synthesis buffers, 96 clock gates and six SRAMs, with
3,585 flops. That is well inside the planned size of about 32,000 cells, so the design keeps two output positions
per cycle. The outline script derived a core of 2,404 x 1,542 um (aspect 1.559) from the cell area at 53%, with the
south pin channel at 50.7 um. The floorplan check passed every item.

Placement timing
----------------

After placement repair (``make place_repair_timing``) with scan flops, clock gates, 5% derates and 0.3 ns of
uncertainty, at the slow corner with ideal clocks::

    place repair timing report_wns   wns max -0.03
    place repair timing report_tns   tns max -0.03
    max_fanout_check_slack 0.0 (limit 8)

The worst path ran from the FIFO's read pointer to the stall register. Before repair it had been the path from the
neuron's records through the FIFO counts to ``evt_ready`` on the far edge (-3.11 ns unrepaired). The RTL was
changed so that ``evt_ready`` is a flop loaded from ``stall_ahead``, which comes from the FIFO's registered counts.

Clock tree
----------

The stock tree (cluster size 8, buffer distance 100 um) measured with ``scripts/clock_report.tcl``::

    FAIL clk flops insertion   min 2.580 mean 2.895 max 3.151 ns, limit 2.7, 3462 pins
    PASS clk flops skew        0.570 ns, limit 0.6
    FAIL clk srams insertion   min 2.676 mean 2.836 max 3.002 ns, limit 2.7, 6 pins
    FAIL clk sram lead         0.058 ns ahead of the flops' mean, range 0.20 to 0.50
    INFO hold buffers          392

The planned trunk from the pin channel is needed.

Global route
------------

::

    Metal2   174720   67797   38.80%   0 / 1 / 32
    Metal3   332073  115565   34.80%   1 / 0 / 375
    Metal4   446326   74745   16.75%   0 / 1 / 31
    Metal5   548212   66802   12.19%   1 / 0 / 74
    Total                              2 / 2 / 512
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay in the south-west: 402 horizontal ones over count bank 1, where only Metal5 is free between the
macro grid's straps, and the rest in and beside the pin channel. The channel carried the 97 south pins and their
nets at 50.7 um, and the router sent the excess sideways over the SRAM row.

Fix for the next run: the channel is widened to 75 um (aspect 1.60, the top of the allowed range) and the
global-route adjustment on Metal2 and Metal3 drops from 0.65 and 0.5 to 0.3, as the tracks now lie on the cells'
grid. Detailed routing was not started.
