r14: the release 1.1 ECO on the 1.0 database
=============================================

Run r14 took the routed 1.0 database of run r11 (``make signoff`` on a clean checkout of 22381aa, which run r12
repeated at the release commit) and its sign-off extraction, applied the patch of release 1.1 with ``make eco``
(8 threads), and ran the ECO's sign-off configuration and every own check on the result (``signoff run
signoff/antlia_sce_eco.toml``, 10 threads). The first form of the fix, whose record is in run r13, gave the same
flow with 31 patch cells and +0.138 ns of setup; the figures below are those of the final form.

The patch
---------

``eco/cone_patch.py`` compared the patched RTL's netlist with the frozen one at 868 cut points (registers, macros,
ports and nets with the same RTL name in both netlists and in the database). One net has new logic in front of it,
and no register input::

    cone_patch: the database equals the new netlist at 9237 register, macro and port inputs in 2048 random states
    cone_patch: 868 cut points, 1 changed, 0 register inputs changed, 10 cells added, 6 removed

The changed net is the window swap (``u_binning.window_swap``). Its 10 new cells take ``u_regfile.request``,
``pending``, ``access_write`` and ``write_strobe`` besides the terms of 1.0. The generator writes the commands of
``eco/release_1_1.tcl`` and ``make eco-patch`` fails if they differ from the committed file. The same simulation
was seen to fail on the 1.0 database (226 register inputs differ) and passes on the ECO's final netlist.

The layout stage
----------------

The ECO script removes the fill, applies the patch, starts the new cells at the centre of the cells that they
connect to and legalizes them with every other cell locked (largest move 6.1 um). The nets whose pins changed lose
their wires, the global router takes the rest from their wires, and the repair runs with the sign-off extraction::

    worst slack max 0.30
    worst slack min 0.03
    [INFO RSZ-0038] Inserted 4 buffers in 9 nets.
    [INFO RSZ-0046] Found 154 endpoints with hold violations.
        final |       0 |       3 |            0 |    +0.1% |   0.100 |   0.000 | u_cfg_port.write_in$_DFF_P_/D
    worst slack min 0.10
    eco: 205 nets routed again

``worst slack max`` is the scan-enable clock-gate path, which the sign-off's ``func`` mode holds by case analysis.
RSZ-0032 counts only the last pass of the hold repair; the database gained 86 delay cells. Detailed routing went
from 408 violations to 0 in four passes, antenna repair added 3 diodes, and a second routing ended at 0 violations
with no antenna net. The stage took about three minutes, and the final report and GDS two more.

Hold at the fast corner
-----------------------

The flow's repair after routing judged hold on the global-route estimate, which gives long nets about twice the
extracted capacitance (net ``_07011_``: 815 um of wire, 0.137 pF estimated against 0.0743 pF extracted). It read
every SRAM mask and data input 0.13 to 0.41 ns above the sign-off and saw nothing to repair at its 0.1 ns margin.
The sign-off's fast extraction is the flow's own extraction with its capacitance scaled by 0.88. Loading it in the
flow's session (``read_spef -corner fast``) reproduced the sign-off's slack within 0.1 ps at all 768 SRAM data and
mask inputs, so the ECO's repair reads the 1.0 sign-off extraction per corner, after a placement estimate that
stays on the nets that the patch and the repair change.

The worst path of 1.0, ``u_binning.slot_mask[18]`` to ``u_count_bank0.u_macro/A_BM[36]``, at the fast corner:

.. list-table::
   :header-rows: 1

   * - View
     - 1.0 (ns)
     - 1.1, run r14 (ns)
   * - global-route estimate, as the flow's repair after routing saw it
     - 0.2487
     - not built
   * - the flow's final extraction, read without a corner as its report does
     - 0.0353
     - 0.2658
   * - sign-off
     - 0.0288
     - 0.2593

A delay cell before the mask inverter of ``slot_mask[18]`` covers bits 36 and 37 of both count banks. The worst hold
of the ECO is ``u_membrane_bank1.u_macro/A_DIN[26]`` at 0.1007 ns (0.0987 ns on the flow's final extraction).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - 1.0, run r11
     - 1.1, run r14
   * - setup, slow corner, ``func``
     - +0.848 ns
     - +0.840 ns
   * - hold, fast / typical / slow corner
     - +0.029 / +0.088 / +0.205 ns
     - +0.101 / +0.185 / +0.322 ns
   * - static IR drop, VDD / VSS
     - 0.038% / 0.033%
     - 0.038% / 0.033%
   * - power at the workload's activity
     - 49.30 mW
     - 49.34 mW
   * - placed cells, cell area
     - 33,321, 542,230 um2
     - 33,418, 543,709 um2
   * - cells added, removed, resized, moved
     -
     - 100, 6, 0, 0
   * - nets routed again (sign-off's count)
     -
     - 276
   * - DRC, LVS, antennas
     - clean
     - clean

The worst setup path is the neuron's of 1.0 (``u_neuron.pair_3[0]`` to ``u_neuron.g_channel[2].level_b[3]``), 8 ps
slower in 1.1. The new swap enable's worst path (``u_regfile.write_strobe`` to ``u_binning.active_bitmap[121]``)
has 1.962 ns. The 100 added cells are the 10 of the patch, 86 delay cells and 4 buffers; sign-off does not count the
3 antenna diodes. The sign-off's rerouted count also holds nets whose wires the router moved beside the touched ones.

The ECO's sign-off gave 30 checks passed, among them frozen (ports, pins, pin order, outline, clock tree, and the
placement with the 6 removed cells named), equivalence with the patched RTL's netlist, and the gate-level runs of the
patched bench. Only the record check failed, because ``runs/signoff.csv`` had no row for the ECO's configuration yet.
Every own check passed on the ECO's database: floorplan and pins, clock insertion 2.467 ns to flops and 1.999 ns to
SRAMs with 0.524 ns of skew, all eight scan chains, and the four-state reset check.
