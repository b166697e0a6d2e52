Own checks and their failure demonstrations
===========================================

Each of the project's own scripts was run once on a deliberately damaged input, made in a scratch folder under
``build/``, and failed as it should. The damaged inputs are not committed.

.. list-table::
   :header-rows: 1

   * - Script
     - Damaged input
     - What it printed
   * - ``scripts/check_floorplan.tcl``
     - placed database with membrane bank 2 moved 30 um west, membrane bank 3 turned to R0, ``evt_x[0]`` on the
       east edge, a cell in a halo, one scan link opened and a TopMetal1 signal wire
     - 9 FAIL lines (macro orientation, channel 29.72 um, keep-outs, west pins, pins outside the channel, signal
       routing, chains traced, chain balance 28.6%, 160 flops outside a chain), exit 1
   * - ``scripts/check_floorplan.tcl``
     - flow settings with MAX_ROUTING_LAYER TopMetal1 and PIN_CHANNEL 40; a missing settings file
     - 2 FAIL lines; 3 FAIL lines
   * - ``scripts/clock_report.tcl``
     - four delay cells in front of one SRAM clock pin
     - 4 FAIL lines (SRAM insertion 4.481 ns, SRAM skew 2.654 ns, combined skew 2.828 ns, lead -0.443 ns), exit 1;
       a placed database without a tree and a missing SDC also fail
   * - ``scripts/clock_gating_share.tcl``
     - one flop's clock and one gate's clock opened
     - ``FAIL 192 flops with an open clock``, exit 1
   * - ``scripts/scan_shift_sim.sh``
     - one chain-3 register's scan enable tied low; one chain-3 link cut; two links of chain 2 swapped
     - ``FAIL chain 3: 448 registers, 423 of 896 bits wrong``; ``chain 3 broken after 201 registers``;
       ``FAIL 1 of 3585 scan registers in no chain``
   * - ``scripts/reset_xcheck.sh``
     - the reset pin of ``u_spike_fifo.record_count[0]`` tied inactive
     - ``evt_ready``, ``spk_valid`` and ``spk_window_end`` unknown, ``reset x-check: 3 failures``
   * - ``scripts/sram_reset_check.sh``
     - release 1.1 without the SRAM reset repair (RTL, the synthesized netlist and the tree-stage database of
       release 1.0); the repaired RTL with initialization removed; an RTL that stops early; one that does not build
     - ``6,180 SRAM accesses with rst_n low`` (1,030 a macro) and 12 in the two cycles after the release, exit 1
       (``make sram-reset-test`` requires it); 7 FAIL lines; ``ended before its results``; ``not built``
   * - ``model/test_sce_model.py``
     - the saturation of the membrane sum removed
     - ``FAIL test_saturation``, ``10 passed, 1 failed``, exit 1
   * - testbench, all runs
     - lane B firing on ``>`` instead of ``>=``; writes not waiting for a pass; the record limit raised; the swap
       not waiting for binning or for the run enable; a waiting write not cancelled; the first acknowledge stage not
       cleared by ``rst_n``
     - each caught by at least one run (``random``, ``registers``, ``ready_alternate``, ``cfg_reset``,
       ``core_reset`` and others)

Two weaknesses were found this way and are listed here rather than hidden. The testbench does not catch an
``evt_ready`` that ignores the stall while the input register is empty, because the event then only waits and no
port shows the difference. ``scripts/reset_xcheck.sh`` does not catch a missing reset on an output register whose
next value comes from known state, because it is known within the settling cycles.

The reset check found a real fault on its first run: each scan chain ended on an SRAM read-data register, which has
no reset, so ``scan_out`` stayed unknown after reset. ``flow/scan_chains.tcl`` now ends every chain on a register
with a reset, and the check passes on r02.
