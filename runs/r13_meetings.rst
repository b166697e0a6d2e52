r13: a waiting write and a waiting window end after an empty window's pass
=========================================================================

The release notes of 1.0 listed a case found by reading the RTL: after the pass of an empty window, a CONTROL write
that waits on the pass and a window end that waits in the input register are released in the same cycle. The
``meetings`` bench run was written from the interface document's rows (Interface, Meeting requests) and played on
the frozen 1.0 RTL and on the patched RTL of release 1.1, with the patched bench in both cases.

Commands, on the patched copy that ``make eco-sources`` writes::

    signoff run signoff/antlia_sce_eco.toml -D design=eco/frozen_rtl.json --only design,bench --out build/signoff/eco_fault
    signoff run signoff/antlia_sce_eco.toml --only design,bench --out build/signoff/eco_bench

Release 1.0 RTL
---------------

Meetings 1 to 4 pass, among them the occupied window and the THRESHOLD and WEIGHT writes. Meeting 5 fails::

    meeting 5: probe read STATUS 0000000f (pass busy, bank of the second swap) with reg_req raised 8 cycles before the second swap
    meeting 5: the write that cleared the run enable was timed as its probe, which read STATUS 0000000f in the second pass, and the second swap and the third window end came in the probe's cycles
    ERROR meeting 5: the third window end was swapped in 7 cycles after it was taken, with the run enable cleared by a write that reached the core in the second pass, case meetings, cycle 4973, word 430 of 545
    BENCH FAIL meetings: meeting 5: the third window end was swapped in 7 cycles after it was taken, with the run enable cleared by a write that reached the core in the second pass

Every other run of the bench passes (15 of 16 items). Meeting 6 does not run after meeting 5 fails. A scratch case
without meeting 5 failed meeting 6 in the same way.

Cause
-----

An empty window's pass finds no tile, so its bitmap clear is issued one cycle after the pass ends its search and
``clear busy`` falls two cycles later. ``pass busy`` covers four more cycles of the neuron pipeline's drain. The
waiting write is performed in the first cycle with ``pass busy`` low, and reaches its register two cycles later
(``write_strobe``, then the register's gated clock). The waiting window end needs only ``pass busy`` and ``clear
busy`` low and the run enable set, so it is swapped in at the cycle in which the write is performed, with the old
run enable. After an occupied window the clear lasts at least eight cycles more, which hides the two cycles.

Fix
---

The register file gives ``write_busy``, high from the cycle in which a write is sampled by the core until it has
reached its register, and the swap of a waiting window end also needs it low. The first form took the write's
performance term, whose wait condition brought the address decode of the twenty registers into the swap's path:
ECO sign-off setup fell from +0.848 ns to +0.138 ns (``u_regfile.select_weight[6]`` to
``u_binning.active_bitmap[121]``). The pending write is now taken without its wait condition, because a write waits
only while a pass is busy, which holds the swap anyway. The patch then copies 10 cells in place of 31.

Patched RTL
-----------

All 16 items pass::

    meeting 5: write CONTROL 0000ff00 with reg_req raised 7 cycles before the second swap, timed as its probe, so the core sampled it in the second pass
    meeting 5: third window end taken in cycle 1 after the second swap and 8 cycles before the second window-end word, then held with evt_ready low and no window-end word for 324 cycles, 300 of them after the acknowledge
    meeting 6: third window end taken in cycle 1 after the second swap and 8 cycles before the second window-end word, then held with evt_ready low and no window-end word for 325 cycles, 300 of them after the acknowledge
    meetings: 6 writes reached the core in the pass of a second window with a third window end waiting, 3 cleared the run enable and held it
    meetings: reg_ack latency on a free core, range 5 to 6 edges, edge 5: 52 edge 6: 1
    BENCH PASS

The workload run still prints ``FIGURE pass_cycles 2068`` and ``FIGURE fifo_full_cycles 0``. Removing either term
of ``write_busy`` by hand fails meeting 5 (swapped seven or eight cycles after it is taken). Mutant 29 of the
sign-off draw (the pending term of the register file stuck at 0) is caught by meeting 6 on the first form of the
fix; its result on the final form is in the ECO's sign-off record.

Not run here: coverage, mutants and gate-level runs, which the ECO's sign-off runs.
