Integration notes
=================

``antlia_sce`` is the spike-count convolution engine of the event-vision processor, delivered as one flat hard macro
on IHP SG13G2. Its core clock ``clk`` runs at 103 MHz (9.708 ns) and its configuration clock ``cfg_clk`` at 25 MHz,
asynchronous to it. A second macro of the same function, the 115 MHz grade of release 1.2, drops into the same place
and is covered at the end of these notes. The chip holds one instance, with the sensor interface abutting its west edge and the next
layer beyond its east edge, and it feeds ``clk`` from a tree shared with those two neighbours. What is seen at the
ports and registers is given in the interface document (Interface), and the function in the specification
(Antlia-SCE specification).

Every figure below names the run that produced it. The views of release 1.1 are written from the database of its
SRAM reset repair (run r29), an ECO on release 1.1's database, itself an ECO on release 1.0's layout with its antenna
repair at the SRAM pins; each keeps the ports, pins, outline, clock tree and placement of release 1.0's flow. Figures of runs r11 and r15 that neither ECO can move are given as
they were measured there. The timing and clock figures are printed again by ``make views`` for any later run, in the
logs of the views folder.

Views
-----

``make views`` writes the views of the final database and the sign-off extraction into ``build/views`` and reads
each of them back with OpenROAD, KLayout and OpenSTA. It fails when a view does not load or disagrees with the
sign-off run beyond the stated tolerance. The run records (Hand-off views of run r06, and the release run) give the
comparisons.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``antlia_sce.gds``
     - the final layout with fill, as signed off
   * - ``antlia_sce.lef``
     - abstract with the outline, the pins with their antenna areas, the supply pins and the obstructions
   * - ``antlia_sce_slow_1p08V_125C.lib``, ``antlia_sce_fast_1p32V_m40C.lib``
     - timing models of the ports at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with the
       arcs of both modes
   * - ``antlia_sce_slow_1p08V_125C_ocv.tsv``, ``antlia_sce_fast_1p32V_m40C_ocv.tsv``
     - per output and mode, the slack that the other side of the clock-to-output arc takes away
   * - ``antlia_sce.v``, ``antlia_sce.pg.v``
     - netlist of the final database, without and with supply pins
   * - ``antlia_sce_slow_1p08V_125C.spef``, ``antlia_sce_fast_1p32V_m40C.spef``
     - the sign-off extraction at each corner
   * - ``antlia_sce_func_slow_1p08V_125C.sdc``, ``antlia_sce_func_fast_1p32V_m40C.sdc``,
       ``antlia_sce_shift_slow_1p08V_125C.sdc``, ``antlia_sce_shift_fast_1p32V_m40C.sdc``
     - constraints of each mode at each corner, read as they are

Every macro's sign-off and views time the standard cells with the kit's cell Liberty, revision 0.1.4, and the
views must be read with the same revision. It gives each input pin a capacitance range where the flow platform's
copy (revision 0.1.3) gives one value, and the upper end is taken for late paths and the lower for early ones. The
timing figures of these notes rest on revision 0.1.4 where they come from run r27, and on revision 0.1.3 where they
come from an earlier run.

A clock-to-output arc of a timing model holds one value for both sides of the analysis. The slow-corner model holds
the late one, for setup, and the fast-corner model the early one, for hold. On revision 0.1.4 the early side of the
netlist is faster by the lower ends of the capacitance ranges, so the early arcs are written from a copy of the cell
Liberty with every range at its lower end, made in the views' log folder when the views are written. Every other arc
is written from the kit's Liberty as it is. The grade and the derivative take their early arcs the same way, with
the derate in them.

Each views folder lists per output and mode what the other side of the arc would take away
(``antlia_sce_slow_1p08V_125C_ocv.tsv`` for hold and ``antlia_sce_fast_1p32V_m40C_ocv.tsv`` for setup). For release
1.1 on the database of run r29 (as on r27's) that is up to 0.111 ns of hold at the slow corner (``scan_out[1]``, 0.067 ns on
``spk_valid``) and up to 0.068 ns of setup at the fast corner. The chip therefore times setup at the registers behind
the block's outputs with the slow-corner model and hold with the fast-corner model. Where it times hold at the slow
corner or setup at the fast corner, it subtracts the listed figure from each output's slack, and the netlist is not
needed. The views' model check compares every port on both sides with the netlist timed on revision 0.1.4, taking
the other side of an output from the netlist's arrival on the model's side. On the databases of run r27 the models
of all three macros agree with it within the tolerance of 0.030 ns (0.024 ns at most, on ``reg_wdata[10]``), and
on release 1.1's database of run r29 within 0.024 ns.

The netlists contain the antenna diodes (1,360 in release 1.1's of run r29, 1,230 of them at the SRAM pins), because the extraction names their pins, and leave out the fill cells.
OpenSTA warns at every supply connection of the netlist with supply pins, since the cell Liberty has no supply pins
and the SRAM Liberty names them without the LEF's ``!``. The warnings are expected and change no timing.

Outline and pins
----------------

The die is 2,446.56 x 1,530.90 um with its origin at the lower left corner, where the abstract's ``FOREIGN`` and
``ORIGIN`` also lie. The core runs from (4.80, 3.78) to (2,441.76, 1,527.12) um. Every signal pin is a rectangle of
0.20 x 0.72 um that touches the die edge, with its long side across the edge.

.. list-table:: Pins of run r11, kept by the ECO of release 1.1, positions along the edge
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - Metal3
     - ``evt_valid``, ``evt_ready``, ``evt_x[6:0]``, ``evt_y[6:0]``, ``evt_pol``, ``evt_window_end``
     - y 669.90 to 955.50
   * - east
     - Metal3
     - ``spk_valid``, ``spk_ready``, ``spk_x[5:0]``, ``spk_y[5:0]``, ``spk_ch[2:0]``, ``spk_window_end``
     - y 458.22 to 658.14
   * - south
     - Metal2
     - ``clk`` (x 792.48), ``cfg_clk`` (x 813.60), ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``reg_req``, ``reg_ack``,
       ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - x 791.52 to 867.36
   * - south
     - Metal4
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - x 791.52 to 867.36
   * - over the core
     - TopMetal1
     - ``VDD``, ``VSS``
     - vertical straps, given under Power

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die, except the pins and a clearance of the
layer's spacing around each (0.21 um on Metal2 to Metal5, 1.64 um on TopMetal1). TopMetal2 carries no obstruction.

Antennas
--------

Each signal pin of the abstract carries the block's side of its net for the chip's antenna check, by layer. For the
pin's own layer and each layer above it that the net uses, ``ANTENNAPARTIALMETALAREA`` is the block's metal on that
layer that is joined to the pin when the layer is etched, and ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` are the
gate and diffusion areas joined to the pin by then. The router often reaches a gate by a jump to a higher layer, so
on many inputs the gate joins the pin only at Metal5 and the pin's own layer carries metal with no gate.

The kit allows a cumulative ratio of metal to gate area of 200 on each metal layer of a net without a diode. In the
views of run r16 the largest ratios of the block's own metal to the joined gate, on pins with no diode joined, are
189 (``evt_y[6]``, Metal3), 179 (``evt_y[5]``, Metal3) and 169 (``evt_pol``, Metal3). The chip's wire on such a net
adds to the block's metal, so it must stay within (200 - 189) x 0.109 = 1.2 um2 of Metal3 on ``evt_y[6]``, less any
lower metal, or the chip must put an antenna diode (sg13g2_antennanp) on its side of the net. The areas are written
from the routed database and read back by OpenROAD. No chip-level antenna check has been run with them.

Inside the block, every SRAM input pin that a logic cell drives has an antenna diode beside it on its own net, and
every cell input that an SRAM output drives has one beside it, because the SRAM's own metal behind a pin adds up to
41% of the kit's ratio on Metal2, which OpenROAD's antenna check does not see (release notes, Antenna diodes at the
SRAM pins). The project's strict antenna check runs the kit's deck on the block's GDS with the SRAMs' metal and
gates, counting a diode or driver only from the metal that joins it (Verification, Strict antenna deck).

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide, which span the core from its south to its
north edge (y 3.56 to 1,527.34 um for all but three). VSS comes first at x 11.7 um and VDD at x 30.6 um, and the
two nets then alternate 18.9 um apart, so each net repeats every 37.8 um. There are 64 VDD and 65 VSS straps.
TopMetal2 is left free for the chip's grid, which lands on the straps through TopVia2. Every strap must be joined to
the chip's grid, because the drop below was analysed with each strap fed as an ideal supply.

.. list-table:: Power and static drop, ECO sign-off of run r15
   :header-rows: 1

   * - Figure
     - Value
   * - power over the throughput workload (``func`` mode, typical corner, 1.20 V, 25 C)
     - 49.34 mW, of which the six SRAMs take 31.29 mW and the clock network 9.37 mW
   * - worst static drop on VDD
     - 0.455 mV (0.038% of 1.20 V)
   * - worst static drop on VSS
     - 0.392 mV (0.033% of 1.20 V)

The drop of the chip's grid down to the straps adds to these figures. The specification's limit of 3% per rail is
shared between the chip and the block, and the block takes less than 0.04% of it.

Clocks
------

Both clock pins are on the south edge. Inside the block ``clk`` climbs a trunk of buffers up the south pin channel
to a spine along the logic band, and ``cfg_clk`` has a small tree of its own. The insertion delays below run from the
clock edge at the sg13g2_buf_2 that the constraints put before each clock pin to the register and SRAM clock pins.
They are taken on the sign-off extraction with the 5% derates applied and the late arrival, as the project's clock
report takes them.

.. list-table:: Clock insertion, run r15
   :header-rows: 1

   * - Sinks
     - Slow corner, least / mean / largest (ns)
     - Slow skew (ns)
     - Fast corner, least / mean / largest (ns)
     - Fast skew (ns)
   * - ``clk``, 3,518 flops
     - 2.245 / 2.338 / 2.467
     - 0.222
     - 0.954 / 0.997 / 1.059
     - 0.105
   * - ``clk``, 6 SRAMs
     - 1.942 / 1.968 / 1.999
     - 0.057
     - 0.823 / 0.842 / 0.852
     - 0.029
   * - ``clk``, flops and SRAMs
     - 1.942 / - / 2.467
     - 0.524
     - 0.823 / - / 1.059
     - 0.236
   * - ``cfg_clk``, 123 flops
     - 1.193 / 1.250 / 1.328
     - 0.136
     - 0.500 / 0.527 / 0.564
     - 0.064

The SRAM clock pins lead the flops' mean by 0.369 ns at the slow corner and 0.155 ns at the fast corner in run r15,
which eases hold at the SRAM inputs. The skew from the first SRAM to the latest flop, 0.524 ns at the slow corner,
is within the specification's 0.6 ns.

To balance the block with its neighbours, their registers should see the block's mean arrival at its registers,
from which every port budget counts. In run r15 that mean, midway between the early and late arrivals, is 2.226 ns
for ``clk`` and 1.191 ns for ``cfg_clk`` at the slow corner, and 0.950 ns and 0.503 ns at the fast corner. The
timing models carry the insertion without derates as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path``: 1.805 and 2.304 ns for ``clk`` and 0.949 and 1.084 ns for ``cfg_clk`` at the slow corner,
0.764 and 0.989 ns and 0.411 and 0.477 ns at the fast corner.

Port timing
-----------

Each budget counts from the mean clock arrival at the block's registers. The neighbours are modelled as
sg13g2_buf_2 drivers on every input, clocks and resets included, and as the loads in the table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, input and output
     - ``shift``, input and output
     - Load
   * - ``evt_``
     - ``clk``
     - 3.9 ns
     - 3.9 ns
     - 10 fF
   * - ``spk_``
     - ``clk``
     - 4.9 ns
     - 4.9 ns
     - 50 fF
   * - ``reg_``
     - ``cfg_clk``
     - 16 ns
     - 16 ns
     - 20 fF
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 2.4 ns
     - 10 ns
     - 20 fF

The hand-off constraints give these budgets as numbers at the block boundary. At the boundary the arrival is
added to every input delay and taken from every output delay. The late arrival of the register nearest the mean
goes into the max delays and the early arrival into the min delays, as the sign-off times them, and because the
arrival moves by more than 1 ns between the corners each mode has a file per corner.

.. list-table:: Arrivals folded into the budgets, run r15
   :header-rows: 1

   * - Clock
     - Slow corner, late / early (ns)
     - Fast corner, late / early (ns)
   * - ``clk``
     - 2.338 / 2.115
     - 0.998 / 0.903
   * - ``cfg_clk``
     - 1.250 / 1.131
     - 0.528 / 0.478

Every output is driven by a flop through one buffer. The inputs are registered as the table shows, traced on the
worst paths of run r06.

.. list-table::
   :header-rows: 1

   * - Ports
     - Path inside
   * - ``evt_x``, ``evt_y``, ``evt_pol``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``scan_in``
     - buffers and hold delay cells only, into a flop
   * - ``evt_valid``, ``evt_window_end``
     - up to seven and six gates of the accept logic into the input register, and for ``evt_valid`` into its clock
       gate
   * - ``spk_ready``
     - up to seven gates into the spike output register's load enable, the serializer and their clock gates, with
       9.708 - 4.9 - 0.3 = 4.5 ns for the path
   * - ``rst_n``, ``cfg_rst_n``
     - the two-flop reset synchronizers and their ``test_mode`` bypass
   * - ``scan_en``, ``test_mode``
     - static in each mode, held by case analysis

The crossings between ``clk`` and ``cfg_clk`` and the reset pins are bounded by a max delay that ignores the clock
latency, with no hold check, and the constraints give the reason for each. The sign-off also times recovery,
removal and clock-gating checks, which OpenSTA leaves out unless they are enabled.

The timing models hold no on-chip variation. ``write_timing_model`` leaves the derates out of its arcs, so the chip's
own derates on the model's delay arcs are the only variation applied. In run r15 the derated netlist has up to
0.269 ns less slack at the ports than the model at the slow corner, and 0.101 ns less at the fast corner. The model
agrees with the netlist timed without derates within 30 ps (16 ps at most in run r15). Where that margin matters, the block is timed flat from
the netlist, the extraction and the hand-off constraints, which reproduce the sign-off's slack at every endpoint
within 1 ps.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop synchronizer on
its own clock. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - Accepted in the first cycle after it ends
   * - ``rst_n``
     - clears every core register, the register map included, so the configuration is written again afterwards,
       then, after its release, writes zero to every word of the six SRAMs in 1,024 cycles. No SRAM is enabled
       while ``rst_n`` is asserted or in the two cycles of its synchronizer after the release, so a block held in
       reset with ``clk`` running draws no SRAM access power. It also clears the first stage of the
       ``cfg_clk`` side's acknowledge synchronizer. ``evt_ready`` is low through the reset and those cycles, and
       ``spk_valid`` is low through the reset. The ``cfg_clk`` side keeps its request, held fields, last
       acknowledge stage, ``reg_ack`` and ``reg_rdata``.
     - A register access raised during the reset, during initialization or in the first cycle after it is held and
       performed once the core leaves reset, without waiting for initialization. An event offered in the first
       cycle after initialization is taken.
   * - ``cfg_rst_n``
     - clears the ``cfg_clk`` side of the register port (request, acknowledge synchronizer, ``reg_ack``,
       ``reg_rdata``) and ends an access without acknowledge. A write that the core had not yet performed is
       cancelled, so a register holds its old value or the full new one. The core, the SRAMs and both streams go
       on undisturbed.
     - An access in the first ``cfg_clk`` cycle after the release is performed with its own fields.

The outcome of a reset during an access, for each point the access can have reached, is given in the interface
document under Meeting requests.

Scan and test
-------------

The block holds eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by location. In shift both
clock pins are driven at 25 MHz (40 ns) in phase, ``scan_en`` is high, and ``test_mode`` is high, which routes
``rst_n`` and ``cfg_rst_n`` past their synchronizers. The resets are held high while shifting. ``scan_en`` also
opens every clock gate, and in the functional mode both ``scan_en`` and ``test_mode`` are held low. A lockup latch
(sg13g2_dllrq_1) sits wherever a chain passes between ``clk`` and ``cfg_clk``.

.. list-table:: Scan chains, own scan shift simulation of run r15
   :header-rows: 1

   * - Chains
     - Registers each
     - Lockup latches each
   * - 0 to 4
     - 455
     - 0
   * - 5, 6
     - 455
     - 2
   * - 7
     - 456
     - 2

The 3,641 registers shift out in exactly their chain length in simulation. Scan was simulated for shift only.

SRAM test pins and what was not built
-------------------------------------

The six SRAMs (RM_IHPSG13_1P_1024x64_c2_bm_bist) have their BIST inputs (``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``) tied low by tie
cells and ``A_DLY`` tied high. The block has no SRAM built-in self-test controller and no at-speed test, its capture
clocks come from the pins, and no ATPG patterns were generated. The SRAM read data is captured in scan registers.

The 115 MHz grade
-----------------

The grade (release 1.2) is a second ``antlia_sce`` with release 1.1's function, closed with ``clk`` at 8.696 ns. It
drops into the 103 MHz macro's place: the outline, the pin positions, layers and order, the supply straps and the
mean clock arrivals that the chip's tree is balanced to are those of release 1.1, so a chip built around the 103 MHz
macro takes the grade by swapping the views and timing the chip at the new period. The port budgets stay in
nanoseconds and do not scale with the period. ``make signoff`` writes the grade's views into ``build/views_115``
from the database and sign-off run of run r19.

What differs from the 103 MHz macro's views:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
   * - ``antlia_sce.lef``
     - identical to the 103 MHz macro's but for the antenna areas of the pins; with a diode at every input, the
       largest ratio of the block's own metal to gate on a pin is 13 (``reg_addr[7]``, Metal2) against 189 in
       release 1.1
   * - ``antlia_sce_slow_1p08V_125C.lib``, ``antlia_sce_fast_1p32V_m40C.lib``
     - arcs of the new netlist at 8.696 ns, with the 5% derate in them
   * - ``antlia_sce_*.sdc``
     - ``clk`` at 8.696 ns in ``func``, and the crossings and resets bounded by that period
   * - ``antlia_sce.gds``, ``antlia_sce.v``, ``antlia_sce.pg.v``, ``antlia_sce_*.spef``
     - the grade's own layout, netlists and extraction

What the chip must not change:

* The macro's place and orientation, and the chip's wires to the pins, which the grade's pins meet exactly.
* The chip's clock tree to ``clk`` and ``cfg_clk``, which stays balanced to the means below.
* The derate of the timing models. The grade's models already carry the sign-off's 5% derate, so the chip must not
  derate the macro's arcs again (``set_timing_derate`` of 1.0 on the macro instance, or no derate on its cell).

.. list-table:: Mean clock arrival at the registers, own clock report of run r28 against release 1.1 (run r15)
   :header-rows: 1

   * - Clock
     - Slow corner, grade / 1.1 (ns)
     - Fast corner, grade / 1.1 (ns)
   * - ``clk``
     - 2.231 / 2.226
     - 0.940 / 0.950
   * - ``cfg_clk``
     - 1.237 / 1.191
     - 0.504 / 0.503

The grade's database of run r28 keeps every mean within the 50 ps that the specification allows. Its ``cfg_clk``
mean lies 46 ps after release 1.1's at the slow corner, so a chip that balances its tree to release 1.1 sees the
grade's configuration registers that much later there. The grade's database of run r27 had ``clk`` 83 ps late at the
slow corner, because one scan lockup latch stretched a clock gate's branch, and is replaced by r28's, which passed
its sign-off (``antlia_sce_115``).

A clock-to-output arc in a timing model has one value. The grade's slow-corner model holds the late one, for setup,
and its fast-corner model the early one, for hold, and each views folder lists per output and mode what the other
side would take away (``antlia_sce_slow_1p08V_125C_ocv.tsv`` and ``antlia_sce_fast_1p32V_m40C_ocv.tsv``). In run r19 that is up to 0.389 ns of hold at the
slow corner (``scan_out[1]``, 0.320 ns on ``spk_valid``) and up to 0.159 ns of setup at the fast corner. The models'
clock figures carry the derate too. Taken back to no derate, ``max_clock_tree_path`` of ``clk`` is 2.303 ns at the
slow corner and 0.983 ns at the fast corner, against 2.304 and 0.989 ns in release 1.1.

Every input pin of the grade has an antenna diode (sg13g2_antennanp) beside it, so the abstract gives each input a
diffusion area and the chip may put any metal on those nets. Three scan inputs (``scan_in[1]``, ``scan_in[4]`` and
``scan_in[6]``) also have a buffer beside the pin, because their first registers stand 500 to 1,210 um away.


The compact derivative
----------------------

The compact derivative (release 1.3) is a third ``antlia_sce`` with release 1.1's function at 103 MHz (``clk`` at
9.708 ns, ``cfg_clk`` at 40 ns), for a chip whose layer slot keeps release 1.1's width and is lower. It is not a
drop-in for the 103 MHz macro. ``make signoff`` writes its views into ``build/views_compact`` from the database and
sign-off run of run r21 (commit 1e5ddc6); every view was read back there by OpenROAD, KLayout and OpenSTA, as for the
other macros.

Outline and pins:

* Die 2,446.56 x 1,118.88 um (2,737,407 um2) with its origin at the lower left corner; core (4.80, 3.78) to
  (2,441.76, 1,115.10) um. The abstract's ``SIZE`` is 2446.560 BY 1118.880.
* The SRAMs stand in two rows of three as in release 1.1: the north row at y = 778.64 um (R0, pins facing south),
  the south row at y = 3.78 um (MX, pins facing north). The band between them is 438.40 um high.
* 133 signal pins on release 1.1's edges, in its order and on its layers: 80 south pins on Metal2 and 17 on Metal4 at
  release 1.1's positions, 18 west pins on Metal3 at y = 416.54 to 702.34 um (release 1.1's positions moved by -253.26
  um), and 18 east pins on Metal3 at y = 458.12 to 658.24 um (release 1.1's positions). Against release 1.1's
  abstract, 115 of 135 pins are in the same place; the 18 west pins and the two supply pins differ.
* The supply pins are the TopMetal1 straps, as in release 1.1, over the lower die.

Clock arrival, the derivative's own, from the project's clock report on the sign-off extraction of run r21:

.. list-table:: Clock insertion of the compact derivative, run r21
   :header-rows: 1

   * - Sinks
     - Slow corner: least / mean / largest (ns)
     - Fast corner: least / mean / largest (ns)
   * - ``clk``, 3,518 flop pins
     - 2.273 / 2.354 / 2.480
     - 0.962 / 1.003 / 1.057
   * - ``clk``, 6 SRAM clocks
     - 1.944 / 2.012 / 2.047
     - 0.829 / 0.858 / 0.877
   * - ``cfg_clk``, 123 flop pins
     - 0.901 / 0.952 / 0.994
     - 0.385 / 0.407 / 0.426

The mean arrival at all registers, as the sign-off reads it, is ``clk`` 2.242 ns slow and 0.955 ns fast, and
``cfg_clk`` 0.906 ns slow and 0.388 ns fast, against release 1.1's 2.226 / 0.950 and 1.191 / 0.503 ns. The chip's
tree is balanced to the derivative's figures, not release 1.1's. The SRAM clocks lead the registers' mean by 0.342 ns
at the slow corner and 0.145 ns at the fast corner.

What differs from release 1.1's views:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
   * - ``antlia_sce.lef``
     - the outline, the west pins' positions and the supply straps; antenna areas of the derivative's own nets, with a
       diode at every input pin, so the largest ratio of the block's metal to gate on a pin is 51 (``reg_wdata[23]``,
       Metal3) against 189 in release 1.1
   * - ``antlia_sce_slow_1p08V_125C.lib``, ``antlia_sce_fast_1p32V_m40C.lib``
     - arcs of the derivative's netlist with the 5% derate in them, as the grade's; the other side of each
       clock-to-output arc is listed in ``antlia_sce_*_ocv.tsv`` (up to 0.423 ns of hold at the slow corner on
       ``scan_out[4]``, up to 0.171 ns of setup at the fast corner)
   * - ``antlia_sce_*.sdc``
     - release 1.1's periods and port budgets, with the derivative's own clock arrivals in the budgets
   * - ``antlia_sce.gds``, ``antlia_sce.v``, ``antlia_sce.pg.v``, ``antlia_sce_*.spef``
     - the derivative's own layout, netlists and extraction

As for the grade, the chip must not derate the macro's arcs again. Each input pin has an antenna diode beside it.

The self-test release
---------------------

The self-test release (release 1.4) is a fourth ``antlia_sce`` with release 1.1's function at 103 MHz and a memory
built-in self-test of its six SRAMs. It drops into the 103 MHz macro's place: the outline, pins, layers, pin order,
supply straps and mean clock arrivals are those of release 1.1, so a chip built around release 1.1 takes it by
swapping the views. The self-test is started and read through the register port, so the chip needs no new wire.
``make signoff`` writes its views into ``build/views_bist``.

What differs from release 1.1's views, by ``scripts/views_compare.py`` on the views of run r30 (commit 1b29bbc,
``runs/r30/views_compare.txt``):

* The outline (2,446.56 x 1,530.90 um) and all 135 pins are the same, with the same layers, rectangles, directions
  and uses, and every pin has the same kinds of timing arcs in both Liberty models.
* The largest antenna ratio of the block's metal to gate on a pin is 28 (``reg_wdata[20]``) against release 1.1's
  189 (``evt_y[6]``).
* The clock-tree path attributes of the models differ: at the slow corner ``clk`` 1.617 to 2.485 ns against 1.791
  to 2.324 ns, ``cfg_clk`` 1.059 to 1.383 ns against 0.930 to 1.101 ns.
* The SDC files' port budgets, which hold the clocks' arrivals, differ by up to 0.05 ns (for example the register
  port's maximum input delay of 17.318 against 17.266 ns at the slow corner).

The release is not signed off yet: in run r30 its own clock report missed the ``cfg_clk`` mean at the slow corner
(+0.054 ns against release 1.1's, limit 0.05) and the skew from the first SRAM to the latest flop (0.662 ns, limit
0.6), so a chip that balances its tree to release 1.1's arrivals sees ``cfg_clk`` 54 ps later at the slow corner.

Production test
~~~~~~~~~~~~~~~

A tester runs the self-test of every SRAM in the block through the register port, with ``clk`` at the functional
period:

#. Release ``rst_n`` and ``cfg_rst_n`` and read STATUS until bit 0 (initialized) is set, about 1,030 ``clk``
   cycles after the core reset.
#. Clear the run enable (CONTROL = 0) if it was set, and read STATUS until bits 1 and 2 (pass busy, clear busy)
   are clear. No window end may wait in the input register, so stop ``evt_window_end`` words beforehand.
#. Write 0xB1570001 to BIST_CONTROL (0x30).
#. Read BIST_STATUS (0x31) until bit 1 (DONE) is set, after about 24,582 ``clk`` cycles (0.239 ms at 9.708 ns).
   Bit 3 (REFUSED) set means that the start was refused: go back to step 2.
#. Bit 2 (FAIL) clear passes every SRAM. Otherwise bits 13:8 name the failing SRAMs. For each of them write its
   number to BIST_SELECT (0x33) and read BIST_RESULT (0x34, first failing address) and BIST_BITS_LOW and
   BIST_BITS_HIGH (0x35, 0x36, failing bits of that word) for the tester's log.
#. Every SRAM now holds zeros, as after initialization. Load the configuration and set the run enable.

A core reset at any point aborts the self-test and leaves the block as after any core reset.
