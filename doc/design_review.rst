Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding below names the
case that failed, the fix that the specification now carries, and the bench run or flow run that shows the fix.
Bench runs are named by their plusargs (``+test=NAME``). The second review worked further cases through the
register port after the first fixes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A registered ``spk_ready`` is seen one cycle late, so a word taken at one edge is offered again at the next,
       or the serializer must send one word every two cycles and a pass of 2,000 spikes needs 4,000 cycles.
     - serious
     - ``spk_ready`` drives the output register's load enable and the serializer's step directly, with
       4.5 ns of the period.
     - ``ready_alternate``, ``ready_low``, ``random`` (word for word against the model); ``workload`` (one
       word per cycle)
   * - D2
     - A reload of twenty words takes about 750 core cycles, so a window end between two words runs a pass
       with half of the channels new, and a channel enable cleared mid-pass changes only the later tiles.
     - serious
     - Weights, thresholds and channel enables change only between passes, because a write to them waits while a
       pass is busy. A reload of several words is made with the run enable clear, which holds the next window end.
     - ``registers``
   * - D3
     - With full windows back to back, a window end waits for the previous clear, so a count from its
       acceptance gives about 3,150 cycles against the bound of 2,299.
     - serious
     - The pass time is counted from the acceptance of a window end that finds the block idle. The sustained rate
       of one full window in about 3,100 cycles is stated separately.
     - ``workload`` (``FIGURE pass_cycles``), ``windows``
   * - D4
     - Two lanes write one record each per cycle and one spike leaves per cycle, so 28 queued records can hold 224
       spikes that drain after the last tile and overrun the margin of the bound.
     - serious
     - The FIFO is full on records (32) or on queued spikes (200). The workload's weights, thresholds and spike
       pattern are stated in the specification, with the FIFO depth derived from its largest burst.
     - ``workload`` (``FIGURE fifo_full_cycles``), ``ready_low``
   * - D5
     - Event A is accepted at the edge where the stall sets. ``evt_ready`` rises as the stall is released, event B
       is accepted in a cycle with no read slot and overwrites A.
     - serious
     - ``evt_ready`` is low while the input register holds an event that will not leave at the next edge.
     - ``event_rate``
   * - D6
     - With the core's acknowledge cleared between the two synchronizer stages, the port raised ``reg_ack`` on
       cleared read data during a core reset, and after a write ``reg_ack`` could rise with no request pending.
     - serious
     - ``reg_ack`` is a ``cfg_clk`` flop, set from the synchronized acknowledge and cleared when ``reg_req``
       falls. The core's read-data register has no reset. An access caught by a core reset is performed again.
     - ``core_reset``
   * - D7
     - "Position pairs, channels" could be read as (ox, c0), (ox+1, c0), so two correct designs would disagree.
     - minor
     - Tiles in raster order, then output rows, then ``ox`` ascending, then channels ascending.
     - every comparison with the model
   * - D8
     - A count bit feeds up to 16 product inputs, twice the kit's fanout limit of 8.
     - minor
     - The patch register is duplicated per channel pair, and each copy drives its loads through one buffer level.
     - placed timing report of the first trial (fanout of the patch nets)
   * - D9
     - SRAM data and mask inputs need 0.37 to 0.42 ns of hold at the fast corner, against 0.11 to 0.15 ns from a
       flop, which would take 600 to 1,200 delay cells.
     - minor
     - The SRAM clock pins are placed 0.35 ns ahead of the flops' mean arrival in the balancing estimate, inside
       the 0.6 ns skew, and the remaining hold at the SRAM inputs is repaired with delay cells.
     - run r11: lead 0.369 ns and 0.525 ns of skew on the sign-off extraction, 339 hold buffers, hold slack
       0.029 ns at the fast corner and 0.205 ns at the slow one (runs r04 to r09 led there)
   * - D10
     - The repair estimate left out the clock tree, scan enable, reset and port buffers (about 2,600 to 3,200 cells).
     - minor
     - The size table was derived again.
     - cell count of the trial synthesis, without synthesis buffers
   * - D11
     - At 0.46 mm2 of cells and an aspect of 1.5:1, the macro rows leave only about 50 um for 97 pins and two clock
       trunks.
     - minor
     - A south pin channel of at least 50 um, membrane banks 2 and 3 close together, and an aspect between 1.5:1
       and 1.6:1 chosen at the trial netlist.
     - floorplan check, congestion map of the first global route
   * - D12
     - The SRAM periphery supply (``VDD!``) lies only in a 38.8 um strip along the pin edge, so a coarse Metal5 grid
       can miss it, and ``VDDARRAY!`` had no net.
     - minor
     - A macro grid per row with straps inside the strip and over the array, ``VDDARRAY!`` joined to ``VDD``.
     - grid and drop checks of the first full sign-off run, per net

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write waits for a pass on the core side when ``cfg_rst_n`` pulses alone and drops the request. The user then
       writes register B, the request rises again, and the core finishes the old write and acknowledges it as B's,
       so B is never written.
     - serious
     - The core cancels a waiting access when its synchronized request falls, and samples the fields only on a newly
       synchronized request. The ``cfg_clk`` field registers load only when an access starts outside reset.
     - ``cfg_reset``
   * - R2
     - ``rst_n`` clears the last stage of the acknowledge synchronizer asynchronously while ``reg_ack`` and the
       read-data enable sample it, so ``reg_ack`` can go metastable or be set with old read data.
     - serious
     - ``rst_n`` clears only the first stage. The last stage, ``reg_ack`` and ``reg_rdata`` are reset by
       ``cfg_rst_n`` alone, so an acknowledge already in the last stage completes with its held read data.
     - ``core_reset``; the crossings check of the sign-off run

Release 1.1
-----------

The change of release 1.1 was worked through the same way, on the interface document's rows for requests that meet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Two window ends back to back, so that the second pass is of an empty window, whose clear ends before the
       pass. A CONTROL write that clears the run enable waits on that pass and is performed in the cycle in which
       the pass ends, and a third window end that waits in the input register is swapped in at the same cycle with
       the old run enable, two cycles before the write reaches its register. A THRESHOLD or WEIGHT write meets the
       same cycle.
     - serious
     - A waiting window end is also held while a write is sampled by the core and until it reaches its register
       (``write_busy`` of the register file). The ECO copies the new enable of the swap into the 1.0 layout.
     - ``meetings`` (fails on the 1.0 RTL, run r13); equivalence and gate-level runs of the ECO's sign-off

Release 1.2
-----------

The plan for the 115 MHz grade was worked through against the budgets, at limits and mode changes and in ordinary
operation, on release 1.1 as landed. The SRAM read margin, the 0.17 ns that 1.0's netlist misses by, the register
port's cycle counts and the IR drop held. The findings below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``spk_ready`` forms ``step``, which also selects the record and spike counters and the stall register. With
       only the storage fenced, the counters stay in the middle of the band, 1,200 to 1,700 um from the pins, with
       3.496 ns of budget at 8.696 ns, and the loop crosses the band twice.
     - serious
     - The whole FIFO, counters, their multiplexers and the stall and output registers included, is fenced at the
       east end beside the spike pins. Only the registered stall and ``stall_ahead`` cross the band.
     - the grade's timing report on the placed and the signed-off database, which lists every ``spk_ready``
       endpoint with its slack (runs r17 and r19)
   * - G2
     - A new tree can land anywhere under the 2.7 ns cap. A later mean arrival eats hold at the ``evt_`` and ``spk_``
       registers (minimum delay 0 ns), and an earlier one eats the 3.9 and 4.9 ns budgets. The frozen check does
       not see it.
     - serious
     - The tree keeps the mean within 50 ps of release 1.1's at both corners (balance of 0.10 ns, and a buffer at
       the ``cfg_clk`` root).
     - the clock report's mean arrival at both corners against release 1.1's, and the timing models' clock figures
       in the views (runs r18 and r19)
   * - G3
     - The pin placer orders pins by wire length to the placed cells and picks the south layer, so a fenced FIFO
       moves the east span and the frozen pins and pin order fail.
     - serious
     - The 133 signal pins are created as release 1.1's final database holds them, and the fences are placed
       beside the existing spans.
     - ``[frozen]`` with ports, pins, pin order and outline from release 1.1's final database (runs r17 and r19)
   * - G4
     - Release 1.1's staging folder is rebuilt from its patch by every ECO target, and its bench reads its cases
       there, so a grade patch applied there breaks release 1.1 or is erased by it.
     - serious
     - The grade stages its own folder with its own design description at 8.696 ns and never writes release 1.1's.
     - one ``make signoff`` builds and signs off release 1.0, release 1.1 and the grade from one clean checkout
       (run r18)

Release 1.3
-----------

The plan for the compact derivative was worked through against release 1.1's placed and routed figures and the
flow's settings. The findings below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The band has no room at the flow's density of 0.5. Its 110 rows inside the halos give about 1.07 mm2, and
       release 1.1's cells take 0.494 mm2 placed and 0.544 mm2 routed, so at 0.5 the placed cells would fill 93% of
       every row, the FIFO's fence takes 0.153 mm2 at its own 0.5, and routability-driven placement is off.
     - serious
     - The placement density is a budget of this outline (0.6), placement is routability-driven, and the strips
       along the six SRAM pin edges are kept sparser (30% of the sites in the first 30 um of rows, fixed fillers).
     - the trial netlist through global routing in the compact outline, judged on the placer's overflow, the
       overflow of Metal2 to Metal5, the congestion map along the pin edges and the placed setup (run r20)
   * - C2
     - The project's floorplan check holds every database to 53% and an aspect of 1.5 to 1.6. The compact core
       holds 1.97 mm2 at 72.6% and an aspect of 2.19, so the check would fail the derivative in CI and in the own
       checks.
     - serious
     - The derivative's outline requirement is its own (specification, section "Compact derivative at 103 MHz"),
       and the check holds the derivative to it through a settings file of its own while releases 1.1 and 1.2 keep
       theirs.
     - the floorplan check on the derivative's placed database in CI and on its final database in the own checks,
       and on release 1.1's and the grade's final databases, in one ``make signoff`` (run r21)

Release 1.4
-----------

The plan for the SRAM self-test was worked through against the algorithm, the register port and the SRAM's select
rule. The findings below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A mask element that writes only ones under 0x5555... and then 0xAAAA... cannot show a write-mask bit stuck
       at 1, because it rewrites a 1 onto a cell that already holds 1. The binning unit would then write pixel 0's
       count on every increment of that word.
     - serious
     - Each masked write carries the complement of the stored word, under 0x5555... and then 0xAAAA..., each read
       back (4 accesses a word), before the solid pass.
     - the four mask runs of the BIST bench (mask bit stuck at 0 and at 1, even and odd bit), each reporting the
       right SRAM and failing bit
   * - B2
     - The run enable gates only the swap, so an event taken at the edge after a start keeps ``A_MEN`` high around
       an ``A_BIST_EN`` change, and the BIST zeroes counts whose tiles stay set in the active bitmap.
     - serious
     - A taken start is handled like a waiting window end: ``evt_ready`` falls, the input register and binning
       drain, every ``A_MEN`` is low for a cycle, then ``A_BIST_EN`` rises. The BIST clears the active bitmap.
     - ``under_events`` (start taken as an event is taken, then an empty window with threshold 0 and a case against
       the model), with the select assertion in the SRAM wrapper live; the assertion fired and the empty window
       failed when the drain or the bitmap clear was removed
   * - B3
     - With the kit's SRAM model no read ever fails, so no bench can catch a mutant in the compare or fail logic.
     - serious
     - The project's fault-injecting model is the SRAMs' model in ``antlia_sce_bist``, shown equal to the kit's
       model, and the BIST bench is an extra bench of the configuration.
     - ``make bist-model-test``; coverage and mutants of ``antlia_sce_bist`` with both benches
   * - B4
     - A core reset during a BIST either drops ``A_BIST_EN`` during a write or leaves it set, so the initialization
       writes nothing and the banks keep the March background.
     - serious
     - ``A_BIST_EN`` and ``A_BIST_MEN`` reset asynchronously, a core reset aborts the BIST and the initialization
       rewrites every word, and the select assertion applies outside reset.
     - ``core_reset`` (reset about 12,000 cycles into a BIST, then a case against the model); the assertion fired
       when the select register lost its reset
