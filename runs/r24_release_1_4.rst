r24: release run of release 1.4 (not finished when this session landed)
=========================================================================

r24 is ``make signoff`` on a fresh clone of commit 7de13e8 in ``/work/rel23``, with the locked files copied beside it
(no file changed), an empty build folder linked under ``/var/cache`` and the thread counts that the Makefile pins:
the self-test release's flow at 6 threads beside release 1.0's at 8, then the grade's and the derivative's flows at 6
beside release 1.0's sign-off and the ECO. It started at 23:32 UTC. An attempt of the same run at commit 310331d
was stopped after a minute, because that commit had changed a locked flow script (``flow/clock_tree_repair.tcl``);
commit 7de13e8 restores the locked text.

State when the run was stopped at 04:33 UTC, before the session's landing:

.. list-table::
   :header-rows: 1

   * - Part
     - Times (UTC)
     - State
   * - release 1.0's flow, 8 threads
     - 23:32 to 00:53
     - GDS written
   * - release 1.0's sign-off
     - to 01:51
     - ``SIGNOFF PASS antlia_sce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - the ECO of release 1.1
     - to 02:15
     - GDS written; its sign-off waits for the flows
   * - the grade's flow, 6 threads
     - 00:53 to 02:23
     - GDS written
   * - the derivative's flow, 6 threads
     - 02:23 to 04:06
     - GDS written
   * - the self-test release's flow, 6 threads
     - 23:32 to 03:56
     - GDS written, after a routing repair of almost two hours (below)
   * - sign-offs of releases 1.1 to 1.4, own checks, views, reports
     - 04:06 to 04:33
     - stopped without a verdict

The self-test release's flow
----------------------------

Synthesis, placement, tree and global routing gave run r23's trial figures to the picosecond (placement 23:33 to
23:43, tree to 23:51, global route to 00:02): placed setup +0.382 ns, ``clk`` mean on the tree stage's estimate
+0.014 and +0.010 ns from release 1.1's, no overflow on any layer.

Detailed routing took two hours (00:02 to 02:04): the first routing ended at no violation, and the flow's antenna
repair then needed six more routings (123, 26, 2, 1, 1 and 0 diodes added). The repair after routing
(``flow/route_repair.tcl`` through the grade's hook) then found 39 slew and 14 fanout violations, inserted 64 buffers
in 53 nets and routed 115 nets again; r22's layout, without the SRAM-input diodes, had 2 slew and 13 fanout
violations there and routed 36 nets again. That routing left 13 antenna violations, the repair added 24 diodes,
and the routing after it stood at 15 violations (shorts and one spacing on Metal4 and Metal5) through its stubborn
iterations, the last of them over 17 minutes long at 03:31; it then reached no violation, and the flow ended at 03:56. The grade's root trim after routing, on the sign-off-style extraction, could not bring ``clk`` back::

    clock trim clk: +0.067 and +0.028 ns from release 1.1's mean at the slow and fast corners,
                    +0.067 and +0.028 ns with clk_trunk_0 sg13g2_buf_16, clk_trunk_1 sg13g2_buf_16
    clock trim cfg_clk: +0.018 and -0.002 ns ..., +0.002 and -0.011 ns with cfg_clk_root sg13g2_buf_2, ...

The three-stage trunk took the routed slow-corner miss from r22's +0.092 to +0.067 ns on the trim's reading, while
the tree stage's estimate had read +0.014: the routed trunk's two 600 um runs are slower than the estimate puts them.
This is the second attempt at the mean that misses it. The flow's own report at that point read
``worst slack max -1.53`` on the flow's constraints, which leave ``scan_en`` free; the functional figure with the
sign-off's case analysis was not read.

The slew violations were read on the database before that repair (``5_2_route_unrepaired.odb``, placement
estimate, ``report_check_types -max_slew -max_fanout -violators``): all 31 listed are SRAM BIST-port and data
inputs in groups of four with equal slew, 0.61 to 0.78 ns against the SRAM pins' limit of 0.60 ns
(``u_membrane_bank3.u_macro/A_BIST_DIN[0,2,4,10]`` at 0.78 ns, ``u_count_bank1.u_macro/A_BIST_BM[50..53]`` at 0.71 ns).
A collar drives one background or mask value to many bits, through a buffer tree whose leaves each drive several
SRAM pins, and r23's hook added a diode beside each of those pins after the tree stage's repair had sized the leaves.
The 14 fanout violations (up to 13 loads on a placement buffer, 11 on ``u_bist.command_address[0]``) are of the same
kind as r22's 13. The next layout needs one diode per net and SRAM rather than per pin, and the design repair run
again after the diodes are placed, before global routing.

Not run in r24 by the landing: the sign-offs of releases 1.1 to 1.4, every own check, ``make views``, the strict
antenna deck on the derivative's and this release's GDS, the BIST bench on this release's routed netlist, and the
congestion maps of the grade's and the derivative's global routes (they come with their release targets). A script
(``/var/cache/antlia/pre_bist.sh``, outside the repository) was set to run the self-test release's sign-off,
strict antenna deck, reports and own checks in ``build/signoff/bist_pre`` as soon as its flow ends, so that the figures
come before the release targets repeat them on the same database. It started at 03:56. By 04:23 its sign-off had
passed lock, size, structure, placement, crossings, grid, design, antenna, equiv, macros, frozen (4 of 4),
parasitics, electrical (19 of 19), corners and routing, and failed slack::

    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -1.6484 ns (at least 0), u_bist.cycles[0]$_DFFE_PN0P_/Q to
          u_bist.cycles[15]$_DFFE_PN0P_/D; 10 of 10638 endpoints miss, by 6.828 ns in all

The path is the controller's 16-bit cycle counter: a carry chain of 17 single- and double-strength gates whose nets
carry 27 to 77 fF each (10.65 ns from the first register's output to the last input), where placement had read
+0.382 ns on the estimate (run r23). Commit ed334d3 counts the upper byte on a registered carry, so the chain is
eight bits long; ``make bist-function`` passes on it (the BIST bench reads BIST_CYCLES back as 24,582). It has not been
laid out. The closing guide's strict antenna deck (``scripts/strict_antenna.sh`` on the self-test release's GDS, 03:56 to
about 04:30) passed (``runs/r24/strict_antenna.txt``): four gate polygons over the kit's 200, at 202.2 and 200.7,
under the 220 that may stand; r22's GDS had two nets at 254.3 and 239.8. This is with r23's diode at every SRAM input;
run r25's one diode a net and SRAM has not been through the deck. The rest of that sign-off and the own checks had no
result before the landing.

The derivative's flow ended at 04:06 with status 0, and ``make signoff`` then started the sign-offs of the ECO,
the grade, the derivative and the self-test release (``--record``, 4 jobs each). The release run and the hand-started
sign-off were stopped at 04:33 UTC, before the session's landing and before any of those four had a verdict; r24 has
no further results.
