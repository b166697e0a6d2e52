r17: first layout of the 115 MHz grade
======================================

r17 is the grade's flow from synthesis to GDS at commit c5d1927, on release 1.1's sources at 8.696 ns, with 8
threads, followed by ``signoff run signoff/antlia_sce_115.toml`` and the own checks on its database. Its setup miss at
sign-off and its scan chain spread set the changes of run r18.

Synthesis and floorplan
-----------------------

At 8.696 ns ABC mapped one output to an ``sg13g2_IOPad*`` cell used as a buffer, which stopped the placement's
repair (RSZ-2001, failed bnet construction for ``_27123_/pad``). The pads are now in ``DONT_USE_CELLS``. Synthesis then
gave 24,882 logic cells (389,987 um2) without the 4,737 synthesis buffers, and 96 clock gates.

The pins come from release 1.1's final database through ``FOOTPRINT_TCL``. The flow's pin placer still runs in the
placement stage, and with release 1.1's pin constraints in place it found no free slot (PPL-0111), so the grade gives
it none. Without constraints it keeps every FIRM pin (0 of 135 pins moved in a trial on the placed database).

The fences, from the post-floorplan netlist:

::

    fence spike_fifo: 4287 instances (758 registers and clock gates, 3529 gates; 9 gates shared with other units left
        out), 76546 um2, box 1963.53 398.12 2441.76 718.24 um
    fence event_input: 50 instances (19 registers and clock gates, 31 gates; 21 gates shared with other units left
        out), 1422 um2, box 4.80 609.80 24.80 1015.60 um

Placement
---------

With every pin placed, the flow skips its placement without pins, which the scan chains are stitched by, so the
grade's hook runs it. Release 1.1's stitching then stopped (FLW-0905), because a slice edge fell among the register
port's registers and one slice held 19 ``cfg_clk`` registers that all drive ``reg_rdata``. The grade's copy of the
stitching hands such a run to the nearest slice that holds a register that may end it. r17's chains came out at 433 to
477 registers, a spread of 10.2%, which the floorplan check fails against 10%.

The placed database (placement estimate, ideal clocks, slow corner, ``grade115/timing_report.tcl``):

::

    worst setup slack 0.395 ns, total negative 0.000 ns
    SRAM reads, worst path of each macro: +0.395 to +0.401 ns, A_DOUT straight into the read register
    every endpoint of spk_ready: +0.884 ns (u_spike_fifo.record_count[1]) to +2.385 ns (u_gate_output)
    stall and stall_ahead, worst path that leaves the FIFO: +2.141 ns (to u_binning.active_bitmap[28]), +4.805 ns
    spike FIFO: 1430 instances in x 1960.3 to 2435.5 um, y 393.1 to 714.4 um
    event input registers: 34 instances in x 6.2 to 23.0 um, y 676.6 to 805.1 um

The layout picture of the tree stage (``scripts/layout_picture.tcl`` and ``.py`` on ``4_cts.odb``) showed the FIFO as
one block between membrane banks 1 and 3 at the east end, the event input's registers in a strip at the west edge,
the convolution array and the register file filling the middle of the band, and the SRAM read registers in rows along
the macros' pin edges.

The placed setup is within 5% of the period (0.435 ns) and needs no timing patch. The ``spk_ready`` loop, 0.99 ns
in release 1.1 across the band, now has 0.88 ns at its worst endpoint inside the fence.

Clock
-----

The chip balances its neighbours to release 1.1's mean arrival at the registers. That mean was measured, as the port
budgets count it, on release 1.0's tree-stage database with the placement estimate (2.133 ns slow, 0.939 ns fast)
and against its sign-off extraction (2.224 and 0.949 ns), so that the tree stage of a grade run can be judged before
routing. Trials on r17's placement, on the estimate:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` slow / fast (ns)
     - ``cfg_clk`` slow / fast (ns)
   * - release 1.0, for reference
     - 2.133 / 0.939
     - 1.238 / 0.534
   * - release 1.1's settings
     - 2.170 / 0.957
     - 1.093 / 0.467
   * - trunk repeaters 600 um apart
     - 2.090 / 0.929
     - 1.093 / 0.467
   * - register balance 0.10 ns
     - 2.143 / 0.945
     - 1.093 / 0.467
   * - register balance 0.12 ns
     - 2.131 / 0.940
     - 1.093 / 0.467
   * - sg13g2_buf_2 at the ``cfg_clk`` root
     - 
     - 1.253 / 0.530

The FIFO at the east end puts the latest register farther from the tap, and the tree of the configuration clock
came out shallower than release 1.0's. r17 ran with a balance of 0.10 ns and the buffer at the ``cfg_clk`` root. Its
sign-off mean arrivals were 2.222 and 0.947 ns for ``clk`` and 1.187 and 0.487 ns for ``cfg_clk``, all within 16 ps of
release 1.1's.

Routing and sign-off
--------------------

Global routing had no overflow (Metal2 31%, Metal3 33%, Metal4 6%, Metal5 7%) and +0.26 ns of setup on its estimate.
Detailed routing ended with 0 violations, the repair after it routed 19 nets again, and the flow's final report read
+0.29 ns of setup.

The sign-off passed 29 checks, DRC (0 markers), LVS, antennas, ``[frozen]`` (ports, pins, pin order and outline of
release 1.1) and the goals among them, and failed two:

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.085791 ns (at least 0), u_neuron.pair_3[0]$_DFF_P_/Q to
                 u_neuron.g_channel[1].level_a[4]$_DFF_P_/D; 7 of 8229 endpoints miss, by 0.4136 ns in all
    FAIL  record (no recorded figures for the grade; run without --record)

The failing path spends 3.4 ns in the buffer tree of ``pair_3[0]``, the select of the membrane multiplexers of all
eight channels (a buf_2 driving 285 fF at a slew of 0.90 ns). The flow times the slow corner with the platform's
nominal wire capacitance, while the sign-off extracts it with 12% more (``*C_UNIT 1.12 PF``) and the fast corner with
12% less. On this net-heavy path the difference is 0.37 ns, beyond the setup margin of 0.25 ns. On release 1.0's
worst path the global route's estimate and the sign-off differed by 0.03 ns (run r06).

Other sign-off figures: hold +0.028 ns at the fast corner, shift setup +5.913 ns, IR drop 0.048%, power 54.44 mW at
the workload's activity, 33,386 placed cells.

Changes for run r18
-------------------

* The flow's estimates scale wire capacitance per corner as the sign-off extracts it (slow 1.12, fast 0.88), so that
  every repair judges the corner that sign-off judges.
* The scan hand-over returns as many ``clk`` registers to the slice that gave up its register-port run, so the chains
  stay at 455 or 456 registers.
* The cell at the ``cfg_clk`` root is chosen by trial against release 1.1's mean at both corners, because each
  placement gives the tool's small tree another depth. The register balance goes back to release 1.1's 0.08 ns, which
  with the new placement gave the closest ``clk`` mean.
