r23: the self-test release's clock tree and SRAM-input diodes, trial to global route
=====================================================================================

r23 traces the two layout misses of run r22 that the sign-off or the own checks found in the clock tree (the
slow-corner ``clk`` mean 0.077 ns late, power 0.33 mW over the goal) and the strict antenna deck's two nets at count
bank 0's inputs, tries a change for each, and takes the corrected controller RTL (commit 6b0a75d) through the flow to
global routing, where the trial is judged. It ran in ``build/bist/t23`` (synthesis and placement at 8 threads,
tree at 4, global route at 8) and in ``build/bist/x_cts`` (tree stage alone on r22's placement at 4 threads). The
flow settings at the end are those of commit 7de13e8. Detailed routing was not run in r23: the release run r24
lays the release out from synthesis with these settings.

Why r22's tree came late
------------------------

The tree stage builds the tree, then delays every register that sees the clock more than 0.08 ns before the latest
register, so the mean follows the latest register. ``runs/r23/clock_paths.tcl`` reads a tree stage's database on
the placement estimate and lists the latest registers' clock paths with the arrival at each cell
(``runs/r23/clock_paths.txt``)::

    release 1.0, r22    registers 3,641  latest 2.344 ns  mean 2.208 ns
    release 1.4, r22    registers 4,407  latest 2.426 ns  mean 2.289 ns

Both trees have the same trunk: four ``sg13g2_buf_16`` stages from the pin to the tap, 0.68 ns at the tap's output.
In r22 the latest registers (``u_regfile.gen_threshold[1]``) sit behind a spine node, a rib buffer, a clock gate, two
buffers and a balance delay cell; before balancing, the latest were membrane bank 3's 64 read registers, spread over
700 um of its pin edge behind one gate, one buffer level deeper than in release 1.0's tree because the spine node
near them now also drives the collars' clock gates and registers. The balance step then delayed 4,284 registers
towards that later arrival, with 424 delay cells against release 1.0's 289. Of the 424, 328 were ``sg13g2_buf_8``,
the smallest delay cell, each driving a single clock pin: 1.80 mW at the workload (sign-off's per-instance power of
r22), against 1.18 mW for 246 in release 1.0. That is the 0.9 mW by which r22's clock buffers exceeded release
1.0's.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Database
     - Latest register (ns)
     - ``clk`` mean against release 1.1's, slow / fast (ns)
     - Delay cells
   * - r22 as laid out
     - r22 placement
     - 2.426
     - +0.072 / +0.031
     - 424
   * - x: collars' clock gates and ungated registers (32 sinks) moved off the spine onto their SRAM's ``A_CLK``
       branch, so that the spine nodes' parts stay as in release 1.0
     - r22 placement
     - 2.443
     - +0.086 / +0.036
     - 545
   * - y: trunk at 600 um spacing (three stages in place of four), ``sg13g2_buf_2`` as the smallest delay cell
     - r22 placement
     - 2.328
     - -0.015 / -0.002
     - 380
   * - y on this trial's own placement (t23)
     - t23 placement
     - 2.360
     - +0.014 / +0.010
     - 457

All figures are the tree stage's placement estimate, as its log prints them. Attempt x made the collar gates need
delay cells of their own and did not bring the latest register earlier, so it was dropped (commit 7de13e8 has the
tree script without it). Attempt y shortens the part that every register shares and leaves the tree's shape alone;
the grade's root trim after routing stays available in both directions. An ``sg13g2_buf_2`` into a single pin has the
delay of an ``sg13g2_buf_8`` (0.156 against 0.152 ns into 3 fF, 0.187 against 0.160 ns into 16 fF, slow corner
Liberty) for a quarter of the internal energy and a third of the input capacitance. Release 1.0's flow scripts are
locked, so the self-test flow's post-tree hook (``bist/cts.tcl``) runs a copy of the balance script, made in the build
folder, in which only the delay-cell line differs. Attempt y and t23's tree ran with an earlier form of the same
change (commit 310331d gave the list to the flow's script through a variable, which edited a locked file and was
reverted); the balance script that ran equals the copy that ``bist/cts.tcl`` makes. Power is judged by the sign-off of r24; it was not estimated here.

SRAM input diodes
-----------------

r22's two nets over 220 in the strict deck fed count bank 0's address inputs (``A_ADDR[4]`` to ``[7]`` and
``A_BIST_ADDR[4]`` to ``[6]`` stand at x 381 to 404 um, below the gates at x 380 to 402 um that the deck marked).
Their nets are 176 to 462 um long (half-perimeter), while over a hundred SRAM input nets of the same layout are longer
than 800 um and were not marked, so no figure known before routing singles them out. The SRAM's abstract gives each
input 0.2 um2 of gate and 12.2 um2 of its own Metal2, so the router's wire adds to a ratio that starts at 61. The
closing guide's remedy for a hardened block is a diode beside each of its inputs: ``bist/global_route.tcl`` puts an
``sg13g2_antennanp`` beside every SRAM data input outside the macro (clock and tied pins excepted), 1,698 in all,
before global routing. On r22's tree-stage database the hook placed them without moving any other cell, the farthest
105 um from the nearest SRAM pin of its net. Whether the deck passes is judged on r24's GDS.

Trial t23 to global route
-------------------------

- Synthesis: 27,408 logic cells (446,377 um2), 117 clock gates, 5,421 synthesis buffers left out.
- Placement: placed setup +0.382 ns (``grade115/timing_report.tcl`` with ``bist/ocv.sdc``, ideal clocks;
  ``runs/r23/timing_placed.txt``), on ``u_bist.cycles[1]`` to ``u_bist.cycles[15]``, the controller's cycle counter,
  a 15-stage carry chain of single-strength gates whose first bit drives 169 fF; the next worst are two more bits
  of the counter (+0.575 and +1.379 ns), then the SRAM reads at +1.405 ns. r22's placement read +1.033 ns on a neuron path; its controller path, then 24 gates from the element
  number to the next address, is gone with the corrected RTL.
- Tree: as attempt y above; SRAM lead target 1.907 ns, 18 SRAM-pin delay cells.
- Global route: no overflow on any layer (Metal2 37.87%, Metal3 41.88%, Metal4 13.69%, Metal5 13.14% by the router's
  count); the congestion map (``runs/r23/congestion_map.png``, ``congestion_map.txt``) has no gcell over 100%; along the
  six pin edges the strips' mean usage is 52 to 65% on Metal2 and 69 to 78% on Metal3, within 5 points of r22's.
  The flow's antenna repair found 423 violations on its first pass (r22: 493) and ended at none.
- Functional setup after global routing, placement estimate with propagated clocks, 5% derate, ``scan_en`` and
  ``test_mode`` held at 0: +0.415 ns (``spk_ready`` into the spike FIFO's serial clock gate), hold +0.084 ns;
  the cycle counter is no longer among the six worst.

The trial was judged ready for detailed routing: no overflow, setup positive with margin on the estimate, and the
tree's means within 15 ps of release 1.1's.
