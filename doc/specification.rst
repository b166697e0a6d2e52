Antlia-SCE specification
========================

Antlia-SCE is the first convolution layer of an event-vision processor. It counts sensor events per pixel and
polarity over a window, convolves each closed window of counts with a 3x3, stride-2 kernel for eight channels, and
integrates the sums into integrate-and-fire neurons. The neurons' spikes leave on a stream. The block is one flat
hard macro, ``antlia_sce``, on IHP SG13G2 with a 103 MHz core clock, about 32,000 standard cells and six
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs.

The integrate-and-fire formulation follows section 5.2.5 (Integrate-and-fire Neuron) of the thesis "BSTDPG:
binarized spike-timing dependent plasticity-gradient", with the soft reset that subtracts the threshold. The
skipping of empty regions follows its section 6.5.2 (Zero Skip Optimization). The learning rules of that work are
not implemented. The ports and registers are specified in the interface document (Interface), and this document
refers to them by name.

Function
--------

Events arrive on the ``evt_`` stream, one pixel each (column ``x`` and row ``y`` of a 128x128 sensor, and a
polarity ``p``), at most one every two cycles, or two in consecutive cycles when the input register was empty
(Interface, Event stream). A count bank holds a 2-bit saturating count for every pixel and
polarity. An event adds one to its count unless the count is already 3. An event word with ``evt_window_end``
set carries no pixel and closes the window.

When a window closes, the two count banks swap. Binning continues in the other bank while a pass runs over the
closed one. The pass computes, for each issued output position ``(ox, oy)`` (0 to 63 each) and channel ``c``
(0 to 7), the sum

.. math::

   S_c(o_x, o_y) = \sum_{p=0}^{1} \sum_{k_y=0}^{2} \sum_{k_x=0}^{2}
                   n_p(2 o_y + k_y - 1,\; 2 o_x + k_x - 1)\, w_{c,p,k_y,k_x}

where ``n_p(y, x)`` is the count of pixel ``(x, y)`` and polarity ``p``, and counts outside the sensor read 0
(padding of one row above and one column to the left). Weights are 4-bit two's complement. With counts of 0 to 3
and weights of -8 to 7, ``S`` lies in -432 to 378 and is kept exact.

Each neuron holds an 8-bit signed membrane ``m``. For every enabled channel of every issued position, the pass
computes

* ``m1 = sat8(m + S)``, the sum clamped to -128 to 127,
* ``fire = (m1 >= th[c])``, with the 7-bit unsigned threshold of the channel,
* ``m2 = m1 - th[c]`` if the neuron fires, else ``m1``,

and stores ``m2``. Because the threshold is not negative and ``m1`` is at least the threshold when it is subtracted,
``m1 - th[c]`` cannot wrap. There is no leak. Membranes are zero after a core reset and keep their values from one
window to the next. A channel whose enable bit is clear is neither updated nor fires.

After the pass, the counts of the closed bank are zero again, so the bank is ready for the window after next.

Region skipping
---------------

Counts are grouped into input tiles of 16 x 8 pixels, ``(tx, ty) = (x[6:4], y[6:3])``, 128 in all. An occupancy
bitmap has one bit per input tile, set by every event of the window. Outputs are grouped into output tiles of 8 x 4
positions, ``(otx, oty)`` with ``otx`` 0 to 7 and ``oty`` 0 to 15. Output tile ``(otx, oty)`` covers input columns
``16*otx-1`` to ``16*otx+15`` and rows ``8*oty-1`` to ``8*oty+7``, so it is issued when input tile ``(otx, oty)``,
``(otx-1, oty)``, ``(otx, oty-1)`` or ``(otx-1, oty-1)`` is occupied. Tiles outside the sensor count as empty.

Positions of an output tile that is not issued are not updated and cannot fire. Note that this differs from an
update with ``S = 0``, because a membrane that is still at or above its threshold after its last spike would fire
again. The reference model follows the same rule.

Spike order
-----------

Each pass produces its spikes in this order: output tiles in raster order (``oty`` outer, ``otx`` inner), then
output rows ``oy`` ascending, then ``ox`` ascending, then channels ascending. After the last spike of the pass comes
exactly one window-end word. Every accepted window end produces one pass and one window-end word, even when the
window holds no event.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Word address
     - Bits of one item
   * - ``u_count_bank0``, ``u_count_bank1``
     - 2-bit counts of 16 pixels of one row, both polarities
     - ``y*8 + x[6:4]``
     - ``4*x[3:0] + 2*p`` +: 2
   * - ``u_membrane_bank0`` to ``u_membrane_bank3``
     - 8-bit membranes of the eight channels of one position
     - ``oy*16 + ox[5:2]`` in bank ``ox[1:0]``
     - ``8*c`` +: 8

The SRAM gives its read data 7.3 to 7.6 ns after the clock at the slow corner, so every SRAM output is registered
with no logic in front, and a read at edge ``n`` is used from cycle ``n+1``. After a core reset the block writes zero
to every word of all six SRAMs, which takes 1,024 cycles, with ``evt_ready`` low. An unoccupied tile therefore
always reads as zero. No SRAM is enabled while the core reset is asserted, because each ``A_MEN`` is gated with the
synchronized reset, and the initialization writes start with its release.

Binning
-------

Binning is a read-modify-write of the active count bank. The word is read at edge ``n``, registered at ``n+1``, the
new count is registered at ``n+2``, and the two changed bits are written under the bit mask at ``n+3``. Reads fall on
one parity of cycles and writes on the other, so one event every two cycles keeps the port busy. An event whose word
is still being written takes its old count from the pending write.

Windows
-------

A window-end event waits in the input register until the previous pass and its clear are complete, the binning
pipeline is empty, the run enable is set and initialization is done. The banks and bitmaps then swap and the pass
starts. While the window end waits, ``evt_ready`` stays low, so no event of the next window is taken early.

Pass
----

The scheduler finds the next issued output tile in raster order in one cycle with a 128-bit priority search, so a
skipped tile costs no cycle. An issued tile takes 16 cycles, four output rows of four position pairs ``(ox, ox+1)``
with ``ox`` even, and no cycle is lost at a tile change. The tile needs the nine count words of rows ``8*oty-1`` to
``8*oty+7`` in word column ``otx``. Reads of rows in unoccupied input tiles are skipped, and those rows count as zero.
The left column ``16*otx-1`` is kept from the previous tile when that tile was ``(otx-1, oty)``. Otherwise it is zero,
because a skipped output tile ``otx-1`` implies that input tiles ``(otx-1, oty)`` and ``(otx-1, oty-1)`` are empty.
Reading both word columns would need 18 reads in 16 cycles, which the single port cannot give.

After the pass, the scheduler writes zero to the eight words of every occupied input tile of the closed bank, one
write per cycle, and then clears the closed bitmap.

Pipeline and membrane loop
--------------------------

A position pair issued in cycle ``I`` passes these edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - I+1
     - patch registers of the array load, membrane read address registered
   * - I+2
     - membrane banks read, array partial products and carry-save levels registered
   * - I+3
     - sums and membrane words registered
   * - I+4
     - ``m1 = sat8(m + S)`` registered
   * - I+5
     - ``m2`` written to the membrane bank, spike records registered
   * - I+6
     - spike records written to the FIFO

A pair with ``ox[1] = 0`` uses membrane banks 0 (lane A, position ``ox``) and 1 (lane B, position ``ox+1``), and a
pair with ``ox[1] = 1`` uses banks 2 and 3. The scheduler issues pairs of the first kind in cycles of one parity and
pairs of the second kind in the other, so each bank reads in one parity and writes three cycles later, in the other.
This fixes the update to exactly three cycles after the read, and the loop cannot be pipelined further.

Stall
-----

The spike FIFO holds records of one position each (``x``, ``y`` and an 8-bit channel mask) and one window-end record
per pass. Each lane writes at most one record per cycle, and a record is written only when at least one channel
fires. The serializer sends one spike per cycle, channels ascending within a record, lane A's record before lane
B's. The FIFO counts its records (capacity 32) and its queued spikes (limit 200, a window-end record counting as one).
Neither count includes the word in the spike output register. A spike leaves the spike count when it is loaded into
that register, and a record leaves the record count with its last spike.
A registered stall is set when either count, with the writes that can still arrive before the stall acts, would pass
its limit. The stall drives the enable of every pipeline clock gate and the MEN of all six SRAMs in the same cycle,
binning included, and ``evt_ready`` falls with it. A stalled SRAM keeps its read data, because the macro's output
register changes only on a read.

Throughput
----------

A fully occupied pass issues all 128 output tiles, which takes 128 x 16 = 2,048 cycles plus the pipeline fill and
the drain of the FIFO. The workload run measures 2,068 cycles, of which 8 or 9 pass before the first pair and the
rest after the last pair. At the ports, the words of the first pair leave 16 or 17 cycles after the window end is
accepted when the binning pipeline is empty, and up to 20 cycles after when the window end follows its last event at
once and waits for the binning pipeline (Windows).
The pass time is counted from the acceptance of a window end that finds the block idle to the
acceptance of the window-end word on ``spk_``, with ``spk_ready`` held high. The bound is 2,299 cycles, and in a pass
that meets it the FIFO never stalls.

Register port
-------------

Weights, thresholds and enables load through a four-phase request and acknowledge port on ``cfg_clk``. The
``cfg_clk`` side registers the request and, when an access starts, loads the write bit, address and write data into
held registers that stay unchanged until the access ends. The request level crosses a two-flop synchronizer into
``clk``. The core samples the held fields on a newly synchronized request, performs the access and raises its
acknowledge level, which crosses back through a two-flop synchronizer. Read data is held on the core side, in a
register without reset, until the request falls, and is sampled into ``reg_rdata`` under the synchronized
acknowledge. ``reg_ack`` is a ``cfg_clk`` flop, set from the synchronized acknowledge and cleared when ``reg_req``
falls. No new access starts until the synchronized acknowledge is low again.

Every register that a pass reads (weights, thresholds, channel enables) changes only between passes. A write to
CONTROL, a THRESHOLD or a WEIGHT register waits, unacknowledged, while a pass is busy. A reload of several words is
made with the run enable clear, which holds the next window end before its swap, so one pass always uses one
complete set of values. The register map and the outcome of every meeting of requests are given in the interface
document.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through a two-flop reset synchronizer on
its own clock. ``test_mode`` routes each reset pin past its synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - every core register (registers of the map, counts, bitmaps, pipeline, FIFO, stall), then all six SRAMs are
       written to zero in 1,024 cycles; the first stage of the ``cfg_clk`` side's acknowledge synchronizer
     - the ``cfg_clk`` side's request, held fields, last acknowledge stage, ``reg_ack`` and ``reg_rdata``
   * - ``cfg_rst_n`` alone
     - the ``cfg_clk`` side of the register port (request, acknowledge synchronizer, ``reg_ack``, ``reg_rdata``)
     - every core register and all SRAM contents; the spike and event streams go on undisturbed

An access caught by a core reset before its acknowledge reached the last ``cfg_clk`` stage is performed again after
the reset. An access whose acknowledge was already in the last stage completes with the read data held before the
reset. A core-side access that waits for a pass is cancelled when a configuration reset drops the request, and the
core starts an access only on a newly synchronized request, so the next access is performed with its own fields
before it is acknowledged. No port accepts a transfer while the logic behind it is in reset: ``evt_ready`` is low
during a core reset and initialization, ``spk_valid`` is low during a core reset, and ``reg_ack`` stays low while
the ``cfg_clk`` side is in reset.

Clocks, gating and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.708 ns (103.0 MHz)
     - the whole core, all six SRAMs
   * - ``cfg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the ``cfg_clk`` side of the register port

Every register group with an enable is clocked through an ``sce_clock_gate`` (sg13g2_slgcp_1), whose test enable is
``scan_en``. The gates of the pipeline take the stall as their enable, so the stall net reaches tens of gates rather
than thousands of flops.

The core clock enters in the south pin channel. A root buffer at the pin drives a trunk of sg13g2_buf_16 repeaters,
one every 400 um, up the channel to the centre of the logic band, and a spine of the same buffers runs west and east
along the middle of the band, one every 300 um. Every clock gate is placed in the middle of its registers, and each
gate, ungated register and SRAM hangs off the nearest spine buffer through a small tree whose leaves (sg13g2_buf_8)
drive at most eight sinks within 250 um, the kit's fanout limit. After the tree is built, one delay cell is placed
as high as possible on each early branch, so that every register ends within 0.08 ns of the latest one. The tree is
built by the flow's own script rather than by the tree builder, which treated the 96 clock gates as macro sinks,
grouped them up to 1.6 mm apart and left nets with a fanout of 16. The configuration clock gets a small tree of its
own from the tree builder.

Every flop and all six SRAM clock pins see at most 2.7 ns of insertion delay with at most 0.6 ns of skew at the
slow corner. The SRAM clock pins are padded to about 0.35 ns ahead of the flops' mean arrival. The SRAM data and
mask inputs need 0.37 to 0.42 ns of hold at the fast corner and a flop gives 0.11 to 0.15 ns, so the early SRAM
clock covers most of the difference and hold buffers take the rest. About 1 mm of trunk and spine and five levels
of buffers give an insertion delay near 2.3 ns.

In the ``shift`` mode both clock pins are driven at 25 MHz in phase, ``scan_en`` is high and ``test_mode`` bypasses
the reset synchronizers. Scan flops are inserted after floorplanning and stitched by location into eight chains
balanced within 10%. A lockup latch (sg13g2_dllrq_1) sits wherever a chain passes between ``clk`` and ``cfg_clk``,
and no chain ends on a synchronizer's first stage. The SRAMs' BIST pins are tied off and A_DLY is tied high.

Throughput workload
-------------------

The workload run of the testbench sends three fully occupied windows back to back. Each window holds 6 to 10
events in every one of the 128 input tiles, at uniform pixels and polarities in shuffled order (seed 4711, about
1,000 events). The kernels are simple feature detectors, each with one strong tap above its threshold and negative
taps around it, so that the membranes do not build up charge from one pass to the next. Rows are listed top first
(``ky`` = 0), entries left first (``kx`` = 0).

.. list-table::
   :header-rows: 1

   * - Channel
     - Feature
     - Polarity 0
     - Polarity 1
     - Threshold
   * - 0
     - on centre
     - 0 -1 0 / -1 -2 -1 / 0 -1 0
     - -1 1 -1 / 1 4 1 / -1 1 -1
     - 3
   * - 1
     - off centre
     - -1 1 -1 / 1 4 1 / -1 1 -1
     - 0 -1 0 / -1 -2 -1 / 0 -1 0
     - 3
   * - 2
     - vertical edge, on at the right
     - 1 0 -2 / 1 0 -3 / 1 0 -2
     - -1 0 2 / -2 0 5 / -1 0 2
     - 5
   * - 3
     - vertical edge, on at the left
     - -2 0 1 / -3 0 1 / -2 0 1
     - 2 0 -1 / 5 0 -2 / 2 0 -1
     - 5
   * - 4
     - horizontal edge, on below
     - 1 1 1 / 0 0 0 / -2 -3 -2
     - -1 -2 -1 / 0 0 0 / 2 5 2
     - 5
   * - 5
     - horizontal edge, on above
     - -2 -3 -2 / 0 0 0 / 1 1 1
     - 2 5 2 / 0 0 0 / -1 -2 -1
     - 5
   * - 6
     - diagonal edge, on at the lower right
     - 2 1 0 / 1 0 -1 / 0 -1 -2
     - -2 -1 0 / -1 0 2 / 0 2 5
     - 5
   * - 7
     - diagonal edge, on at the lower left
     - 0 1 1 / -1 0 1 / -3 -1 0
     - 0 -1 -2 / 2 0 -1 / 5 2 0
     - 4

All channels are enabled (CONTROL = 0x0000FF01, THRESHOLD0 = 0x05050303, THRESHOLD1 = 0x04050505).

The spike pattern below is derived by the reference model with an idealized timing of one position pair per cycle,
one spike out per cycle, and records entering the FIFO in the cycle of their pair. The largest burst is the number
of spikes in one tile's 16 cycles. A record counts until its last spike has left.

.. list-table::
   :header-rows: 1

   * - Pass
     - Events
     - Spikes
     - Records
     - Largest burst
     - Peak records
     - Peak queued spikes
   * - 1
     - 1,038
     - 938
     - 857
     - 14
     - 5
     - 6
   * - 2
     - 1,014
     - 904
     - 806
     - 16
     - 6
     - 8
   * - 3
     - 1,019
     - 879
     - 776
     - 15
     - 5
     - 7

No tile gives more spikes than cycles, so the queue stays below ten spikes and drains within a cycle of the last
pair.

FIFO sizing
-----------

A fully occupied pass spends 2,048 cycles in tiles, and the bound of 2,299 leaves 251 cycles for the pipeline fill,
the last pair's six edges to the FIFO, the output register and the drain of the queue after the last tile. One spike
leaves per cycle, so a queue of at most 200 spikes drains in 200 cycles, and the fill and the pipeline take the
rest. The spike limit therefore keeps any pass that never stalls under 2,300 cycles, whatever the spike pattern.

Records are written at up to two per cycle and leave at one per cycle or slower, so the record count is what fills
first when single spikes arrive in both lanes. With 32 records the FIFO rides out 29 cycles of single spikes in both
lanes (58 records) before it stalls, so two full tiles of single spikes stall it for three cycles.
The workload's peak of 8 queued spikes and 6 records lies far inside both limits, so its passes
never stall.

A pass of back-to-back full windows is followed by its clear of 1,024 words, so the sustained rate is one full
window in about 2,060 + 1,024 = 3,100 cycles.

Floorplan
---------

The SRAMs lie in two rows along the north and south edges of the core, north in R0 and south in MX, so that the
pin edges of both rows face the central logic band. Data flows west to east through the band.

.. list-table::
   :header-rows: 1

   * - Row
     - West
     - Middle
     - East
   * - north (R0)
     - ``u_count_bank0``
     - ``u_membrane_bank0``
     - ``u_membrane_bank1``
   * - south (MX)
     - ``u_count_bank1``
     - ``u_membrane_bank2``
     - ``u_membrane_bank3``

The count banks take the west ends, with binning, the scheduler and the window buffer beside them and the event pins
on the west edge. Membrane banks 0 and 2 face each other across lane A near the middle, and banks 1 and 3 across lane
B at the east end, with the spike pins on the east edge. The south row leaves one pin channel between
``u_count_bank1`` and ``u_membrane_bank2`` for the register port, scan, test, clock and reset pins (97 pins) and the
clock trunk. The macros block Metal1 to Metal4, so no signal crosses them.

The outline follows from the trial netlist. Six macros of 784.48 x 336.46 um take 1,583,677 um2, and the standard
cells of the trial synthesis, without synthesis buffers, 383,252 um2. At 53% utilization the core is then
3,711,187 um2. A macro row is three SRAMs and two gaps, and two neighbouring SRAMs must stand 3.2 um apart, because
their wells reach their side edges and the deck's NBL.c rule then asks 3.2 um. The row is 2,356.6 um long, and a
channel of 75 um needs a core 2,431.6 um wide, so the aspect is 1.60, the top of the allowed range of 1.5 to 1.6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 2,437.0 x 1,523.3 um, aspect 1.600
   * - die
     - 2,446.6 x 1,530.9 um
   * - utilization at the trial netlist
     - 53.0%
   * - south pin channel
     - 80.3 um
   * - logic band between the macro rows
     - 850.4 um

The first global route with a 50 um channel overflowed in and beside the channel, which set the wider channel.

The spike FIFO is placed without a region, and the timing-driven placer puts it in the south-west half of the band
(run r11). Its 32 entries (1,344 cells) are centred at x = 774 um and its output register lies between x = 800 and
1,150 um, while the spike pins stand on the east edge at x = 2,446 um. The FIFO's stall and ``stall_ahead`` gate the
clocks of binning, the scheduler, the window buffer and the pipeline, whose cells lie west of x = 1,300 um, and the
placer weights those nets more than the port paths. The storage and the output register follow the stall logic
because they share its counters.

The cost is on the port side. The ``spk_ready`` input reaches the serial clock gate of the FIFO
(``u_spike_fifo.u_gate_serial``) across about 1,550 um of band, and this path has 0.99 ns of slack at the slow
corner, the least of any port (sign-off of run r11). The slack meets the specification's budget, so release 1.1
keeps the placement. A new layout would first fence the storage, the read side and the output register at the east
end of the band between membrane banks 1 and 3, and leave the record and spike counters with the stall logic in the
middle, so that only the stall and the write data cross the band.

Power grid
~~~~~~~~~~

The block takes its supply on TopMetal1, where the chip's TopMetal2 grid joins it, and TopMetal2 is left to the
chip. The grid of run r06 is given below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - TopMetal1
     - vertical straps over the whole core and the SRAMs, VSS first at 8.0 um inside the core edge, then VDD and
       VSS in turn; the straps are the block's supply pins (64 VDD, 65 VSS)
     - 2.2 um
     - 37.8 um for each net, 18.9 um between neighbours
   * - Metal5, over each SRAM's periphery strip
     - two VDD and VSS pairs of horizontal straps in the 38.8 um strip along the pin edge, across the Metal4 pins of
       ``VDD!`` and ``VSS!``
     - 6.0 um
     - 18.0 um between pairs
   * - Metal5, over each SRAM's array
     - six VDD and VSS pairs across the pins of ``VDDARRAY!`` (joined to ``VDD``) and ``VSS!``
     - 4.0 um
     - 48.0 um between pairs
   * - Metal1
     - rails along every row edge, VDD and VSS in turn
     - 0.44 um
     - 3.78 um (one row)

Each rail is joined to every TopMetal1 strap of its own net by a via stack through Metal2 to Metal5, so a rail
meets a stack every 37.8 um. The SRAM straps are joined to the Metal4 pins below them and to the TopMetal1 straps
above. Metal5 carries no supply in the core and is left to signals, which use Metal2 to Metal5.

Metal5 runs horizontally, along the rails, so a Metal5 strap never crosses a rail and can reach the rails only
through the TopMetal1 stacks. When a strap of either net lies over a rail, or within the spacing rule of the Metal5
landing of its stacks, the grid generator reports the rails as unconnected and stops::

    [WARNING PDN-0178] Remaining channel (4.8000, 358.8800) - (2441.7600, 374.4400) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The core grid was therefore built without Metal5 straps. Run r10 placed 2.0 um Metal5 straps every 37.8 um for
each net halfway between two rails, where the generator builds them, and took the design through global routing.
Global routing had no overflow with or without them, and its worst setup slack after repair was 0.02 ns on the
estimate against r06's 0.05 ns. The straps took 11.5% of Metal5's routing resources. The flow's drop analysis at
global routing gave the same worst drop with and without them (3.78 mV on VDD, 2.48 mV on VSS), because the
TopMetal1 straps above them are the supply pins. The core grid keeps Metal5 for signals.

The via stacks cost these routing tracks, counted for wires of minimum width on the flow's tracks and the LEF's
spacing:

.. list-table::
   :header-rows: 1

   * - Shape
     - Layer
     - Tracks taken
     - Length
   * - rail stack
     - Metal2, Metal4 (vertical)
     - 5, or 6 at one strap position in eight
     - 0.9 um
   * - rail stack
     - Metal3 (horizontal)
     - 1, the track over the rail
     - 2.6 um
   * - rail stack
     - Metal5 (horizontal)
     - 3
     - 2.6 um
   * - Metal5 strap of 2.0 um (r10 only)
     - Metal5
     - 6
     - the width of the band

Under each TopMetal1 strap the stacks recur every 7.56 um, so five of every 39 vertical Metal2 and Metal4 tracks
(13%) are cut into pieces of that length.

The static drop must stay within 3% of the supply on each rail. Sign-off run r06 measured it at the power of the
throughput workload (typical corner, 1.20 V and 25 C), with each net fed over its TopMetal1 pins as ideal supplies.
The chip's own drop down to those pins adds to these figures and is budgeted at the chip level.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Share of 1.20 V
     - Place
   * - VDD
     - 0.390 mV
     - 0.033%
     - ``ANTENNA_56`` at (560.4, 801.36) um
   * - VSS
     - 0.404 mV
     - 0.034%
     - ``ANTENNA_56`` at (560.4, 805.14) um

The power that run measured over the workload (112.1 us of the ``test=workload`` run of the testbench, in the
``func`` mode) is 50.36 mW. Its activity comes from a simulation without cell delays, so glitch power is not
counted.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - six SRAMs
     - 31.30
   * - clock network
     - 10.28
   * - registers and latches
     - 6.56
   * - combinational cells
     - 2.22
   * - total (internal 45.15, switching 5.20, leakage 0.01)
     - 50.36

RTL freeze
----------

The RTL is frozen from run r06 on. A later change to it needs a reason from a report, a review or a failing test,
and the outline given under Floorplan stays as it is.

Release 1.0 froze the RTL, the testbench, the constraints and the flow's settings and hooks, so that ``make``
rebuilds its database. Release 1.1 changes the register file and the event input (``write_busy``, Interface, Meeting
requests) through a patch that ``make`` applies to a copy of the frozen sources. Its layout is an engineering change
order on the routed 1.0 database, which copies the changed logic into the layout and keeps the ports, pins, outline,
clock tree and placement of 1.0.

Speed grade at 115 MHz
----------------------

Release 1.2 adds a second hard macro with the function of release 1.1, closed with ``clk`` at 8.696 ns (115.0 MHz),
for a product of the chip family that runs the layer faster. The 103 MHz macro stays as it is. The grade is a
drop-in, so a chip swaps one abstract for the other without moving anything.

.. list-table::
   :header-rows: 1

   * - Item
     - 115 MHz grade
   * - sign-off configuration
     - ``signoff/antlia_sce_115.toml``, with the limits ``signoff/antlia_sce_115.limits.toml``; top ``antlia_sce``
   * - clocks
     - ``clk`` 8.696 ns and ``cfg_clk`` 40 ns in ``func``; both 40 ns in ``shift``
   * - port budgets
     - the 103 MHz macro's, in nanoseconds, because the sensor interface and the next layer do not get faster
   * - throughput
     - the pass bound in cycles (2,299, FIFO never full), so a full pass of 2,068 cycles takes 17.98 us
   * - kept from release 1.1
     - function cycle for cycle, ports, pin positions, order and layers, outline, SRAM places, pin channel, power
       grid, modes, scan in eight chains, clock gating
   * - clock
     - insertion at most 2.7 ns and skew at most 0.6 ns to every flop and SRAM, SRAM lead near 0.35 ns, and the
       mean arrival at the registers within 50 ps of release 1.1's at the slow and fast corners

The grade is implemented again from synthesis at its own clock. Its sources are the frozen sources with release
1.1's patch, staged in a folder of their own (``build/g115/src``), and a timing patch may follow only where a placed
timing report calls for it. Release 1.1's staged copy is never written, because its ECO and sign-off read it. Every
change keeps the results bit-exact against the reference model and the cycle counts of the pass, the membrane loop,
the scheduler and the register port.

The SRAM reads bind the period. A_DOUT comes 7.27 to 7.58 ns after A_CLK at the slow corner, so with the SRAM clock
about 0.35 ns ahead of the registers a read into a flop at the macro pins keeps about 0.6 ns, and any logic or long
wire before that flop would not close. The read registers of ``sce_sram_1024x64`` take A_DOUT with no logic in
front, and the placer puts them at the pins.

The floorplan is release 1.1's, with three additions.

* The 133 signal pins are not placed again. The flow creates each pin with the layer and box that release 1.1's
  final database holds (``grade115/pins_release_1_1.txt``), because the pin placer orders pins by wire length to the
  placed cells and would move the east span with the FIFO.
* The whole spike FIFO is fenced at the east end of the band, between membrane banks 1 and 3 and beside the spike
  pins (y = 458 to 658 um): its storage, serializer, record and spike counters, their multiplexers, the stall
  register and the output register. ``spk_ready`` forms ``step``, which selects all of them in the same cycle, so
  only the registered stall, ``stall_ahead`` (a compare of the count registers) and the write records cross the
  band. The event input's first register is fenced beside the event pins on the west edge. A fence holds a unit's
  registers and clock gates and every gate whose outputs reach only them or the unit's output ports. It spans the
  unit's pins with 60 um above and below, keeps 40 um from an SRAM pin edge, and is sized for 50% utilization. The
  fences guide global placement and are taken down after it, so that clock and repair buffers may stand among the
  unit's cells.
* An antenna diode (sg13g2_antennanp) stands beside every input pin, because the chip's wire to an input pin adds to
  the block's own metal on that net.

The core clock's tree is built as in release 1.1, with its register balance of 0.08 ns. Release 1.1's mean arrivals
at the registers, as the port budgets count them, are 2.226 ns for ``clk`` and 1.191 ns for ``cfg_clk`` at the slow
corner and 0.950 ns and 0.503 ns at the fast corner, and the grade keeps each within 50 ps at both corners in two
steps. Before the tree is built, each lockup latch moves beside the register that launches into it, because the
stitching leaves it beside the register that it feeds, and a latch far from its clock gate's other sinks delays that
gate's whole branch, which the register balance then follows. At the tree stage a buffer is put between the ``cfg_clk`` pin and the tool's tree, among the tree's first
cells, in the size that brings the placement estimate closest to release 1.1's. After routing, the database is
extracted as the sign-off extracts it, and the root cell of each clock and the buffers that it drives take the sizes
that bring the means closest, because the routed trees moved by up to 0.09 ns from the estimate.

The flow times each corner with the wire capacitance that the sign-off extracts for it (12% above nominal at the slow
corner, 12% below at the fast corner), so that its repairs judge the corner that the sign-off judges. An input whose
farthest cell stands more than 500 um from its pin gets a buffer beside the pin, which keeps the timing models'
lumped pin loads within their tolerance.

The scan chains are stitched as in release 1.1, with one change. A slice of registers whose configuration-clock run
holds no register that may end it (all of them drive ``reg_rdata``) hands that run to the nearest slice that holds
one and takes back as many ``clk`` registers, because the fenced FIFO moves the slice edges. The chains stay at 455
or 456 registers.

Compact derivative at 103 MHz
-----------------------------

Release 1.3 adds a third hard macro with the function of release 1.1 at 103 MHz, for a cost-reduced product of the
chip family. The chip's layers stand in one row from the sensor interface (west) to the next layer (east), so the
layer's slot keeps its width and gives up height. Releases 1.0, 1.1 and 1.2 stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
   * - sign-off configuration
     - ``signoff/antlia_sce_compact.toml``, with the limits ``signoff/antlia_sce_compact.limits.toml``; top
       ``antlia_sce``
   * - clocks, modes, ports
     - release 1.1's: ``clk`` 9.708 ns and ``cfg_clk`` 40 ns in ``func``, both 40 ns in ``shift``, with the same port
       budgets, uncertainty and OCV
   * - outline
     - die 2,446.56 x 1,118.88 um (296 rows), 2,737,407 um2, aspect 2.19:1, about 72.6% starting utilization
   * - kept from release 1.1
     - function cycle for cycle, ports, pin edges, the pin order along each edge and the pin layers, the south pins'
       positions and the pin channel, SRAM rows and orientations, the grid's layers and pitch, scan in eight chains,
       clock gating
   * - not kept
     - the west and east pins' positions, the mean clock arrival, the placement
   * - clock
     - insertion at most 2.7 ns and skew at most 0.6 ns to every flop and SRAM
   * - power
     - at the workload, at most release 1.1's 49.34 mW

Outline
~~~~~~~

The six SRAMs keep their two rows of three along the north and south core edges. A row needs 2,356.6 um and the pin
channel 75 um, so the width cannot shrink, and only the band between the rows does. The core is 2,436.96 x 1,111.32
um (294 rows) and the die 2,446.56 x 1,118.88 um, with release 1.1's margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - band between the SRAM rows
     - 1,111.32 - 2 x 336.46 = 438.40 um (release 1.1: 850.42 um)
   * - rows of the band inside the 10 um halos
     - 110 rows, 415.8 um
   * - placeable area
     - 2,436.96 x 415.8 um of band and the two 80.3 um row gaps, about 1.07 mm2
   * - starting utilization
     - 72.6% (1.97 mm2 of SRAMs and synthesized cells, without synthesis buffers), aspect 2.19:1

The derivative's outline requirement is its own. The project's floorplan check holds it to 72.6% +- 4.7 points (a
third of the trial netlist's standard-cell area, as for release 1.1), an aspect of 2.18 to 2.20 and a band of 438.40
um through the settings in ``compact/floorplan_check.tcl``, and still holds releases 1.1 and 1.2 to 53% +- 4 and 1.5
to 1.6.

Release 1.1's standard cells take 0.494 mm2 placed and 0.544 mm2 routed, 46% and 51% of the placeable area. At
release 1.1's placement density of 0.5 they would fill 93% of the rows, so the derivative places at a density of 0.6,
above the band's routed utilization, with routability-driven placement.

Pins and fences
~~~~~~~~~~~~~~~

The south pins keep release 1.1's positions, because the south SRAM row and the channel stand where they stood. The
band's middle line lies 206 um lower than release 1.1's, so each side edge's pins move as one group, spacing and
order kept, until the group's middle meets the band's middle line, in whole rows so that every pin stays on its
track. The event pins move down by 253.26 um to y = 416.5 to 702.3 um. The spike pins already stand on the middle
line and keep y = 458.1 to 658.2 um.

The spike FIFO's fence and the event input's fence, the antenna diodes at the input pins, the input buffers at far
pins and the wire capacitance by corner are the grade's (section "Speed grade at 115 MHz"). The FIFO's fence spans
the spike pins with 60 um above and below and is 478 um wide at 50% utilization.

Along each SRAM's pin edge, the first 30 um of rows past the halo keep at most 30% of their sites for cells. Fixed
filler cells take the rest, in blocks of 28.3 um in every 40.3 um, staggered from row to row, so that the wires into the
data, mask and address pins do not meet a full strip of cells. A placement blockage with a maximum density would
express the same, but the global placer adds every blockage's area to each fence region's fixed area and then reads
the FIFO's fence as 200% full.

Clock
~~~~~

The trees are built as in release 1.1, with its register balance of 0.08 ns and an SRAM lead of 0.35 ns. The
derivative goes into another chip, so its mean arrivals at the registers are measured and stated in the integration
notes rather than matched to release 1.1's.

The SRAM lead comes from the SRAM inputs' hold at the slow corner, where the SRAM's hold time is longest (0.89 ns on
A_BM). The least SRAM-input hold there read +0.175 ns with a lead of 0.342 ns (run r21, on count bank 1's A_BM[1]
from ``u_binning.slot_mask[0]``), so without a lead that input would miss by about 0.17 ns, and the lead must be at
least about 0.2 ns. The skew limit of 0.6 ns less the registers' spread of 0.206 ns bounds it from above at about
0.39 ns. The release 1.1 figure of 0.35 ns lies inside both bounds, and the clock report holds it to 0.20 to 0.50 ns
at the slow corner. Measured in run r21: clock insertion at most 2.480 ns, skew 0.536 ns, lead 0.342 ns slow and
0.145 ns fast.

SRAM built-in self-test
-----------------------

Release 1.4 adds a memory built-in self-test (BIST) of the six SRAMs to release 1.1 at 103 MHz, started and read
through the register port. It is a drop-in for release 1.1 in the same chip. Releases 1.0 to 1.3 stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - BIST release
   * - sign-off configuration
     - ``signoff/antlia_sce_bist.toml``, with the limits ``signoff/antlia_sce_bist.limits.toml``; top ``antlia_sce``
   * - clocks, modes, ports
     - release 1.1's, with its port budgets, uncertainty and OCV; the BIST runs on ``clk`` in ``func``, at speed
   * - kept from release 1.1
     - ports, pins, pin order and outline; SRAM rows; the function and every cycle count outside a BIST; the mean
       ``clk`` and ``cfg_clk`` arrivals within 50 ps at both corners; insertion at most 2.7 ns and skew at most
       0.6 ns to every flop and SRAM clock pin, ``A_BIST_CLK`` included; scan in eight chains within 10%
   * - power
     - at the workload, at most 50.3 mW
   * - BIST time
     - 24,576 access cycles, 24,582 ``clk`` cycles from the taken start to done with no event in flight, and 24,581
       when ``evt_ready`` is already low at the start

Algorithm
~~~~~~~~~

All six SRAMs are tested in parallel, one access a cycle. The test has three parts, each a sweep over the 1,024
words for every element:

#. March C- on the checkerboard background, which holds 0x5555... at even addresses and 0xAAAA... at odd ones:
   up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0 (10 accesses a word). Here 0 is the background word and
   1 its complement.
#. The mask element, up, four accesses a word. Each write carries the complement of the stored word, first under
   the mask 0x5555... and then under 0xAAAA..., and each is read back (the background with its even bits inverted,
   then the complement of the background). A write-mask bit stuck at 0 therefore leaves its bit unchanged, and one
   stuck at 1 changes its bit during the other write.
#. March C- on the solid background (all zeros), as in the first part.

The solid part runs last, so every SRAM holds zeros at the end, which is the state that initialization leaves. A
read is compared two cycles after its access, when its word is in the wrapper's read register. Each SRAM keeps a fail
flag, the address of its first failing read and that word's failing bits (expected word XOR read word).

Start and entry
~~~~~~~~~~~~~~~

A start is a write of 0xB157 in bits 31:16 and 1 in bit 0 of BIST_CONTROL. It is taken only when the core is idle:
the run enable is clear, initialization is done, no pass or clear is busy, no window end waits in the input register
and no BIST is busy. A start request with another key, or at any other time, has no effect except that
BIST_STATUS shows REFUSED. A write with bit 0 clear does nothing.

The run enable gates only the swap, so events are still binned when a start is taken. The start is therefore handled
like a waiting window end: ``evt_ready`` falls, the input register and the binning pipeline drain, every ``A_MEN``
stays low for at least two cycles, then ``A_BIST_EN`` rises and the first BIST access follows a cycle later. At the
end, ``A_BIST_MEN`` falls a cycle before ``A_BIST_EN``. Outside reset, ``A_BIST_EN`` therefore changes only with
``A_MEN`` and ``A_BIST_MEN`` both low in the cycle before and the cycle after. A full spike FIFO stalls the binning
pipeline, so a start taken during a stall enters the test once ``spk_ready`` lets the FIFO drain.

During a BIST
~~~~~~~~~~~~~

``evt_ready`` is low. A write to CONTROL, a THRESHOLD or a WEIGHT waits unacknowledged, as during a pass, and is
performed when the BIST is done. Reads are answered at once. A start request is refused. The configuration
registers keep their values. The BIST clears every count and membrane word and the active occupancy bitmap, so
events binned before the start leave no occupied tile without counts. Once BIST_STATUS shows DONE, the results are
static until the next taken start or core reset, and ``evt_ready`` rises again.

Reset
~~~~~

A core reset aborts a BIST. ``A_BIST_EN`` and ``A_BIST_MEN`` reset asynchronously, so the SRAMs return to their
functional ports at once, and the initialization that follows the reset rewrites every word. Every BIST register
resets to zero. ``scan_en`` holds ``A_BIST_EN`` and ``A_BIST_MEN`` low and stops ``A_BIST_CLK``, so scan shift never
opens the BIST port.

Structure
~~~~~~~~~

The controller stands beside the register file. It walks the parts, elements and addresses and sends all six collars
one registered command a cycle: select, access, write, address, the data polarity of even and odd bits, the
background and the two halves of the write mask. Each collar stands in the strip along its SRAM's pin edge and
registers the command once more, so the ``A_BIST_*`` pins are driven from registers within about 100 um, and the
data and mask pins from one register for even bits and one for odd bits. ``A_BIST_CLK`` is ``clk`` through a clock
gate that is enabled only while the collar selects the BIST port. The Liberty has no arc from ``A_BIST_CLK`` to
``A_DOUT``, so BIST reads are timed through the ``A_CLK`` arc and both clock pins of each SRAM are balanced within the
tree's skew.
