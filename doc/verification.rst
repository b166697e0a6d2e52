Verification
============

``antlia_sce`` is verified at its ports by one self-checking testbench, ``antlia_sce_tb``, against the bit-exact
reference model in Python. The bench drives only the ports of the single instance ``dut``. Sign-off rejects a
bench that reaches inside the design, so every check below is stated in terms of the ports, the clocks and the
words that the model expects. Sign-off builds the bench with Verilator and runs it once for each run named in the
design's JSON file, and a run passes when its last line is ``BENCH PASS``.

Testbench
---------

``clk`` runs at 9.708 ns and ``cfg_clk`` near 40 ns. The phase of ``cfg_clk`` (its first edge between 1 and
41 ns) and a frequency offset of 100 to 400 ppm either way are taken from a hash of the run's name, or from
``+cfg_seed``, so each run sees its own alignment, and the alignment drifts within a run. The release 1.0 bench
started ``cfg_clk`` at 13.371 ns at exactly 40 ns in every run. Inputs are driven and outputs
sampled at the falling edge of their clock. A watchdog fails a run that makes no progress (no event taken, no word
received, no register access completed) for 40,000 core cycles, or that runs past 400,000 cycles.

Each run plays one or more cases. A case is a command stream and the list of spike words that the reference model
gives for it, written to ``tests/cases`` by the case generator (``make cases``), which is committed with them. The
generator keeps the model in step with every command, so the expected words include the effect of every write and
window end in the order that the bench performs them.

.. list-table::
   :header-rows: 1

   * - Command
     - Bench action
   * - write
     - Waits until every queued event is taken and, while the run enable is set, until no window end waits. Then
       it writes the register and records the value that a read must return.
   * - event
     - Offers a pixel event after a random gap of up to the run's gap in cycles.
   * - window end
     - Offers a window-end word. In the workload run it waits for the previous pass's window-end word first.
   * - barrier
     - Waits for every event and window-end word, polls STATUS until pass busy and clear busy are clear, and
       checks STATUS. In the registers run it also reads back the registers.
   * - write at once
     - Writes a register that no pass reads while a pass is busy, then reads STATUS, which must still show pass
       busy.
   * - hold ready
     - Waits for every window-end word so far, then holds ``spk_ready`` low.
   * - stall check
     - Arms the stall probe and holds the commands behind it until the probe starts.

These checks apply in every run:

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - ``spk_``
     - Every word equals the model's next word, and no word follows the last. A word offered with ``spk_valid``
       stays unchanged until it is taken. ``spk_valid`` is low during a core reset.
   * - ``evt_``
     - ``evt_ready`` is low during a core reset and for 1,024 cycles after it. It is never low with an event
       offered while no pass runs and no window end waits, apart from the cycle after an accepted event.
   * - ``reg_``
     - ``reg_ack`` is low during a configuration reset, rises only while ``reg_req`` is high, and does not rise
       later than the first ``cfg_clk`` edge of a core reset. Reads at a barrier return the last written value
       under the register's mask, zero for an unlisted address, and STATUS as the interface document gives it.
   * - ``reg_``, latency
     - On a free core, ``reg_ack`` rises at the fifth or sixth ``cfg_clk`` edge after ``reg_req`` rises. On
       every acknowledged access that no configuration reset ends, it falls at the second edge after ``reg_req``
       falls (Interface, Register port).

The core counts as free for an access that meets no reset of either clock domain, starts more than four core
cycles after a core reset ends, and sees no window end taken before it is acknowledged. A write to CONTROL, a
THRESHOLD or a WEIGHT register must also start with no pass open and no window end waiting.

Each run prints how many checked accesses were acknowledged at each edge, and at which eighth of the ``clk`` period
after a ``clk`` edge the ``cfg_clk`` edge that registered ``reg_req`` fell. A latency outside the fifth and sixth
edges fails the run; the check was seen to fail with the range narrowed to the sixth edge alone. Which of the two
edges an access on a free core reaches depends on the phase of ``cfg_clk`` against ``clk``, and the bench's runs
see the sixth on the first access after the first core reset, while the ``cfg_clk`` side of the acknowledge
synchronizer leaves reset (``ready_alternate``, ``cfg_reset`` and ``meetings``). A synchronizer flop that resolves
the other way after a metastable sample cannot be produced in this simulation.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - ``spk_ready``
     - Adds
   * - ``random``
     - eight windows on random and block-shaped tile sets, random weights and thresholds, a register write after
       each window
     - high in 60% of cycles
     - event gaps of up to three cycles
   * - ``workload``
     - the throughput workload of the specification, three fully occupied windows
     - high
     - the figures ``pass_cycles`` and ``fifo_full_cycles``, which sign-off holds to the specification's goals,
       and ``window_cycles`` and ``pass_spikes``
   * - ``ready_alternate``
     - three windows with mostly positive weights and low thresholds
     - toggles every cycle
     -
   * - ``ready_low``
     - two such windows, then the stall probe
     - low for 700 to 1,500 cycles, high for 20 to 120
     - the pipeline must stall, and the stall probe must run
   * - ``event_rate``
     - four windows of 600 events on repeated pixels and their neighbours, for saturation and the pending-write
       bypass
     - low for 60 to 400 cycles, high for 5 to 60
     - events offered in every cycle, and an event must be taken as a stall begins
   * - ``registers``
     - every register and unlisted address, writes issued during passes, a full reload with the run enable clear
     - high in 80% of cycles
     - STATUS polled during passes must show pass busy and clear busy, a write must wait at least 200 cycles for
       a pass, and every address is read back at the end
   * - ``core_reset``
     - five cases of three windows
     - high in 80% of cycles
     - ``rst_n`` during a pass, a read, a write and a write that waits for a pass, then 24 resets stepped 7 ns
       apart across one access, which must reach both outcomes of the interface document
   * - ``cfg_reset``
     - one case of six windows
     - high in 80% of cycles
     - ``cfg_rst_n`` in the same four places and the same sweep, and an access in the first cycle after each
       release
   * - ``windows``
     - the first window end during initialization, back-to-back and empty windows, corner tiles, skipped tiles
       after the thresholds drop
     - high in 70% of cycles
     - the first window end must be taken in the first cycle after initialization
   * - ``meetings``
     - six meetings of a register write, the pass of a second window and a third window end that waits in the
       input register (release 1.1)
     - high
     - see Meeting requests below
   * - ``extremes``
     - sums at both ends of their range, thresholds of 0 and 127, channels disabled
     - high in 50% of cycles
     -
   * - ``tile_sweep``
     - one event in every input tile in turn, 128 passes, channel 0 firing at every issued position
     - high in 90% of cycles
     - a tile that the search or the clear misses changes the words

The 115 MHz grade runs the same testbench, model and cases as release 1.1, from its own staged copy of the sources
and with the period of its design description (``+period_ns=8.696``). The locked testbench reads its cases from
release 1.1's staged copy, so the grade's targets stage that copy first and require the grade's cases to equal it.
The grade adds no run. Its sign-off runs the bench on the RTL and on the routed netlist, coverage and the mutants,
with the same outcome as release 1.1 in run r19: every run passes, 2,068 cycles for the fully occupied pass, and
mutants 9, 12, 18, 95 and 99 survive for the reasons given under Mutants.

The compact derivative of release 1.3 runs the same testbench, model and cases at 9.708 ns from its own staged copy
(``build/compact/src``), whose cases must equal release 1.1's in the same way. It adds no run either, and its
sign-off runs the bench on the RTL and on the routed netlist, coverage and the mutants (run r21).

Meeting requests
----------------

The ``meetings`` run plays the interface document's rows for a write that waits on a pass while a window end waits
in the input register (Interface, Meeting requests). Two window ends are offered back to back, so the second pass is
of an occupied or an empty window, a write reaches the core during that pass, and a third window end is offered
at once. Each meeting is played three times on the same windows with ``spk_ready`` high. The first trial finds the
cycle of the second swap. The second sends a STATUS read timed as the write will be, which must read pass busy with
the bank of the second swap. The third sends the write. The run fails unless the write trial repeats its probe
exactly (the same request lead, second swap, third window end and second window-end word) and the third window end
is taken before the second pass's window-end word, so no meeting can pass without taking place.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Write
     - Second window
     - Expected
   * - 1
     - CONTROL, run enable clear
     - occupied
     - the third window end waits, with ``evt_ready`` low and no window-end word, until 300 cycles after the
       acknowledge and a second write sets the run enable
   * - 2
     - CONTROL, run enable set, channels 4 to 7 disabled
     - empty
     - the third pass matches the model with the new channel enables
   * - 3
     - THRESHOLD0
     - empty
     - the third pass matches the model with the new thresholds
   * - 4
     - WEIGHT0
     - empty
     - the third pass matches the model with the new weights
   * - 5 and 6
     - CONTROL, run enable clear, sampled in the second and third cycle of the pass
     - empty
     - as meeting 1

The generator refuses a meeting in which the old and new values give the same words. The reference model has no
timing: it applies writes in command order and holds a window end while the run enable is clear, so it does not
share the release 1.0 fault. On the release 1.0 RTL the run fails at meeting 5, where the third window end is
swapped in seven cycles after it is taken (run r13).

Stall probe
-----------

The specification (Antlia-SCE specification, Stall) has the registered stall drive every pipeline clock gate and
``evt_ready`` fall with it. The stall is not a port, so the probe provokes one that the ports imply. After a
barrier, ``spk_ready`` is held low and one window is sent whose pass must give more words than the FIFO's 200
spikes and the output register can hold. Its events lie in the corner input tile (7, 15), which issues one output
tile. With no weight and threshold 0 on all eight channels, every one of its 32 positions fires on every channel,
which gives 256 words. The generator refuses the case if the pass gives 201 words or fewer, and the bench checks
the count again from the expected words.

A pass that never stalls ends within the specification's pass bound of 2,299 cycles. A pass that cannot place its
words in the FIFO must therefore have set the stall by then, and the stall then holds, because no word leaves while
``spk_ready`` is low. From 2,300 cycles after the window end is taken, the bench offers the next window's first
event and requires ``evt_ready`` to be low for 300 cycles. The input register is empty at that point, since nothing
was offered after the window end, so ``evt_ready`` has only the stall to follow.
``spk_ready`` is then released, the event is taken when the FIFO drains, and it counts in the next window.

Coverage
--------

Sign-off counts the lines and branches of the RTL that all runs together reach. The function groups of sign-off
(lock, design, bench, coverage and mutants, as CI runs them) give the same figures on the frozen RTL of r06 with the
release 1.0 bench and on the patched RTL and bench of release 1.1 (run r14):

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
   * - lines
     - 514 of 514 (100%)
   * - branches
     - 181 of 182 (99.5%)

The branch not reached is the ``test_mode`` arm of ``sce_reset_sync``, because the bench holds ``test_mode`` low.
The scan shift simulation drives it high.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, each one bit of an operator, condition,
constant or register inverted or stuck, or a lost reset, and replays the runs on each. It asks for 26 of 30 and 14
of 20 to be caught. The same sign-off run gives:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Set aside
     - Survived
   * - all modules, release 1.0
     - 26 of 30 (86.7%)
     - 1
     - 4
   * - all modules, release 1.1
     - 27 of 30 (90%)
     - 1
     - 3
   * - control logic, both releases
     - 18 of 20 (90%)
     - 0
     - 2

The draw is the same for both releases, because the patch of 1.1 leaves the drawn lines in place. In release 1.1
the ``meetings`` run catches mutant 29, the last row below, whose dropped pending term then releases a waiting
window end one cycle early (meeting 6). The other survivors are unchanged.

The mutant set aside keeps a clock gate's test enable low, which shows only in scan shift. No port behaviour that
the specification or the interface document fixes can show any of the survivors below, so they stay listed with
the reason. Mutants 9, 95 and 99 change only an SRAM's pins in idle cycles, and mutant 18 inverts
one address bit at every access. Sign-off sets such mutants aside by rule when its analysis establishes it, which
it does not on this design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 9
     - The enable of ``u_count_bank1`` is held high outside initialization, so the bank reads at its current
       address in every cycle that neither binning nor the scheduler uses.
     - Binning and the window buffer use a read register only in the cycle after it has loaded their own read.
       An extra read at that edge changes the macro's output, which reaches the register only at the next edge,
       after the use. No read is made in a stall. No document fixes the SRAM enables of idle cycles, so only
       power changes.
   * - 95
     - Binning's count enable is stuck high, so the active count bank reads in every cycle without a stall.
     - As for mutant 9.
   * - 99
     - The enable of membrane banks 0 and 1 is stuck high, so they read whenever they do not write.
     - As for mutant 9. The neuron lanes use a membrane read register only in the cycle after it has loaded
       their own read.
   * - 12
     - The read register of ``u_membrane_bank0`` also loads in stalled cycles.
     - The macro's enable stays low in a stall, so its output does not change, and the register holds at the end
       of the stall the value that it would load at the first edge after it. Every register that uses it is
       stopped by the stall.
   * - 18
     - Bit 6 of the address of membrane banks 2 and 3 (bit 2 of the output row) is inverted at every read and
       write.
     - The membranes are only moved to other words, the same for reads and writes. Initialization after every
       core reset writes zero to all 1,024 words through its own address, so no word differs from another at the
       start. No register reads a membrane back, and the scan chains are inserted in the layout, so the RTL has
       no path from a membrane word to a port other than the update itself.
   * - 29
     - The pending term of the register file drops a write that waits for a pass after one cycle and accepts it
       again in the next, so the write is performed up to one core cycle after the pass ends.
     - The interface document fixes the acknowledge latency only on a free core, which every run checks and
       which the mutant leaves unchanged. For a waiting write it fixes only that the write waits while the pass is
       busy, is performed after it, and that the pass uses the old value. All three hold. The fields sampled
       again are the ones held on the ``cfg_clk`` side, so they are the same.
       Caught in release 1.1 by ``meetings``.

The mutant report of the sign-off run (``mutants/mutants.csv``) names the run that caught each mutant. The
``windows`` run is named for 32 of the 44.

SRAM accesses during a core reset
---------------------------------

No SRAM may be enabled while ``rst_n`` is asserted (Antlia-SCE specification, Resets). The locked bench cannot see
it, so the own SRAM reset check (``scripts/sram_reset_check.sh`` with ``eco/sram_reset_tb.sv``) runs a reset of
1,030 ``clk`` cycles on the idle, initialized block and counts, at every rising ``A_CLK`` edge of each SRAM, the
edges with ``A_MEN`` high while ``rst_n`` is low and in the two cycles of the synchronizer after its release. It
also requires the initialization to write words 0 to 1,023 in order, no access while idle, and ``evt_ready`` at
the 1,027th edge after the release, as on release 1.1 before the repair. It runs on the RTL (Verilator, two-state)
and on a synthesized or routed netlist (Icarus, four-state, where an unknown enable also counts). ``make
sram-reset-test``, which CI runs, requires it to fail on release 1.1's RTL without the repair (6,180 accesses with
``rst_n`` low and 12 after the release) and to pass with it. ``make signoff`` runs it on the routed netlists of
releases 1.1 to 1.4.

Strict antenna deck
-------------------

OpenROAD's antenna check reads an SRAM pin's gate area from its LEF view but not the macro's own metal behind the
pin, and the kit's antenna deck counts a driver or diode joined to a net only through a higher metal as protecting the
lower ones. The project does not rely on the sign-off's antenna check for these nets. The own strict antenna check (``scripts/strict_antenna.sh``) runs a run-time copy of
the kit's deck on the final GDS, with the SRAMs' own metal and gates, in which a diffusion protects a net's metal on
a layer only when that layer or a lower one joins it. A gate over the kit's ratio of 200 stands up to 220, as the
closing guide allows; above 220 the check fails. It also fails when the deck's text no longer takes its edits, when
KLayout ends with an error, and when its report is missing, lists no rule or holds an item that it cannot read.

In run r29 it failed on the GDS of release 1.0's flow before the antenna repair (a ratio of 226.9, on an SRAM input)
and passed on the repaired GDS (two gates at 200.8). ``make signoff`` runs it on the GDS of every macro: releases 1.0
to 1.2 in their release targets, and the derivative and release 1.4 in their report targets. In run r30 it passed on
all six layouts, the largest ratio 200.8, none at an SRAM; release 1.4's layouts of run r29, with the SRAM pin diodes
not yet in their pins' columns, fail it at 222.4.

SRAM self-test (release 1.4)
----------------------------

The locked testbench judges release 1.4's function unchanged, on the RTL and on the routed netlist. The kit's SRAM
model never fails, so the configuration ``antlia_sce_bist`` names the project's own model of the macro
(``bist/sim/sram_fault_model.v``) as the SRAMs' model in every simulation. It is fault-free unless plusargs name a
fault:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+sram_macro=NAME``
     - the fault goes into the one SRAM whose instance path contains NAME (``u_count_bank1``,
       ``u_membrane_bank2``), in the RTL and in the flat netlist; without it no fault is planted
   * - ``+sram_fault=CLASS``
     - ``stuck0``, ``stuck1`` (the cell holds that value), ``rise``, ``fall`` (the cell cannot make that
       transition), ``coupling`` (a write that takes the cell from 0 to 1 inverts the same bit of the next word),
       ``alias`` (every access to the word goes to word ``+sram_alias=N``), ``mask0``, ``mask1`` (the write-mask
       bit is taken as 0 or 1 on every write of either port)
   * - ``+sram_address=A``, ``+sram_bit=B``
     - the word (0 to 1023) and bit (0 to 63) of the fault; every class needs both

An unknown class or a number out of range stops the run at time 0, and the faulty SRAM prints the fault it holds.
``make bist-model-test`` drives the model and the kit's behavioural model with the same random sequence of reads,
masked writes, write-throughs, idle cycles and port changes for three seeds of 200,000 cycles and requires equal
outputs, then requires a planted fault to make them differ and each fault class to change the output, and a break
of the select rule to stop the run.

The BIST testbench (``bist/tb/antlia_sce_bist_tb.sv``) is an extra bench of the configuration, so coverage and
mutants count its fourteen runs. ``make bist-function``, which CI runs, also runs them on their own with
``bist/tb/run.sh``, because the sign-off runs an extra bench only inside coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``bist_pass``
     - a fault-free BIST of all six SRAMs: DONE without FAIL, every result zero for every BIST_SELECT value,
       BIST_CYCLES of exactly 24,582 equal to the cycles that ``evt_ready`` stays low (``FIGURE bist_cycles``), a
       THRESHOLD write that waits until done, the configuration kept, reserved addresses reading zero, then the
       ``windows`` case against the model's spikes
   * - eight fault runs
     - stuck-at 1 (count bank 1), falling transition (membrane bank 0), coupling (membrane bank 1), aliasing
       (membrane bank 2), mask bit stuck at 0 on an even and an odd bit (membrane bank 3, count bank 0) and stuck at
       1 on an even and an odd bit (count bank 1, membrane bank 2): only the faulty SRAM's flag set, and BIST_RESULT
       and the failing bits exactly as the algorithm gives them; then a new start that clears the results
   * - ``refusals``
     - a start during initialization, with three wrong keys, during a BIST, with the run enable set, during a pass,
       during the clear and with a window end waiting: each shows REFUSED and changes nothing, then a taken start
   * - ``under_events``
     - a start taken while events arrive at the maximum rate, a CONTROL write that waits and reads answered during
       the BIST, ``evt_ready`` low throughout, then an empty window that shows no tile left occupied and the
       ``core_reset_2`` case
   * - ``core_reset``
     - a core reset about 12,000 cycles into a BIST, every BIST register zero afterwards, initialization as after
       any reset, then the ``core_reset_3`` case
   * - ``end_reset``
     - core resets in the cycle before ``A_BIST_EN`` falls at the end of a BIST, in the cycle after it and in the
       next one, then at a start and just after done, each followed by every BIST register reading zero, then the
       ``core_reset_3`` case
   * - ``idle_reset``
     - the ``core_reset_2`` case, a core reset held for 1,030 cycles on the idle block, then the ``core_reset_3``
       case

A mask bit stuck at 0 is never written, not even by initialization, so the first failing address of the two mask0
runs depends on the SRAM's fill at power-up. Those runs check the failing SRAM and bit but accept any address.

The select rule is an assertion in the SRAM wrapper: outside reset, ``A_BIST_EN`` changes only with ``A_MEN`` and
``A_BIST_MEN`` low in the cycle before and the cycle after. It fires in every run that enters or leaves a BIST.
Assertions are not part of the netlist, and the sign-off's mutant runs do not evaluate them, so the project's SRAM
model checks the same rule at every ``A_CLK`` edge and stops the run on a break (``sram select rule``). That check
holds in every simulation of the configuration, on the RTL, on the routed netlist and in the mutant runs. A change of
``A_BIST_EN`` between two clock edges is an asynchronous abort, which only a core reset during a BIST makes, and is
not judged: the ``core_reset`` run makes one. The
check arms once ``A_BIST_EN`` has been low at two edges in a row, so values from before the first reset are not
judged. ``make bist-model-test`` has a run (``select_violation``) whose first port change comes with a read on the
newly selected port, and requires the model to stop it.

No SRAM may be accessed while the core reset is asserted, because initialization writes follow its release
(specification, Resets). With ``SRAM_RESET_N`` defined as the bench's ``rst_n``, as the configuration's BIST bench
runs define it, the model counts every edge with ``A_MEN`` or ``A_BIST_MEN`` high while that reset is low and stops
the run at the release (``sram reset access``). Without the SRAM reset repair all fourteen runs fail at the power-on
reset, and with the check off ``end_reset`` still stops on the select rule in the cycle after ``A_BIST_EN`` falls.
The model watches the ``rst_n`` pin, so the two edges after the release, while the synchronized reset is still low,
are judged by the own check of releases 1.1 to 1.3 (``scripts/sram_reset_check.sh``) and not by the model. The
locked bench runs the model without the define. ``make bist-model-test`` adds five runs on the define (24 in all).

The configuration plants two faults in the collar. A compare bit stuck at equal (bit 13) is caught by the stuck-at
run, and the odd bits of the background register stuck at 0 by the transition, aliasing and mask runs. Each was
seen to fail the BIST bench's runs on the RTL (2 and 4 of 12 runs, before the two reset runs were added). The sign-off's faults check repeats them with
the bench's own runner, because inside coverage a failing run counts as an error and not as a failed item.

The mutant draw of ``antlia_sce_bist`` counts both benches (``make bist-test``). On the RTL of commit ed334d3, before
the model checked the select rule, mutants 11, 20, 98, 100, 101 and 104 survived; 101 holds the BIST memory enable
of membrane bank 2's collar high, which breaks the select rule at every BIST start and end but changes no read. With
the model's check, 29 of 30 (all modules) and 19 of 20 (control logic) are caught, one of each set aside. Mutants
11, 98 and 104, which hold a functional SRAM enable high as mutants 9, 95 and 99 do in releases 1.0 and 1.1, are
now caught by the same check at a BIST's port change. On the RTL with the SRAM reset repair (commit c9d633a), whose
edit of the wrapper changed the draw, 28 of 30 and 19 of 20 are caught, one of each set aside. Three survive, for the
reasons given under Mutants:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 20
     - Bit 6 of the neuron's high membrane address is inverted at every read and write.
     - As for mutant 18: the membranes are only moved to other words, the same for reads and writes.
   * - 14
     - The read register of ``u_membrane_bank0`` also loads in stalled cycles.
     - As for mutant 12.
   * - 100
     - The read register of ``u_membrane_bank2`` also loads in stalled cycles.
     - As for mutant 12.

Not covered here
----------------

The gate-level runs of the bench, the scan shift simulation through every chain and the four-state reset
simulation are not part of CI. They run in ``make signoff``.
