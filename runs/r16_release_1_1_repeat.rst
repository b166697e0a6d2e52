r16: release run of release 1.1 repeated, and the abstract's antenna areas
=========================================================================

r16 is ``make signoff`` on a fresh clone of commit 50561d1, the last commit of the ECO's scripts, beside the project
so that sign-off compared the locked files, on a newly built machine with an empty build folder and the thread counts
pinned in the Makefile (flow 8, sign-off 8). It rebuilt the 1.0 database, signed it off, ran the ECO of release 1.1,
signed off the ECO's database, and ran every own check and ``make views`` on it. It took 108 minutes of wall time,
against 60 for r15. A CI run shared the machine for its first 9 minutes. The stage logs were not compared for the
rest of the difference.

Verdicts
--------

::

    SIGNOFF PASS antlia_sce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS antlia_sce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    lock    files       0 of 33 locked files are missing or changed        (both configurations)
    frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
    goals   cells_added 100 (at most 110), cells_removed 6 (at most 6), cells_resized 0, cells_moved 0,
            nets_rerouted 276 (at most 300)
    floorplan check: passed
    clock report: passed
    INFO clock gating 3566 of 3641 flops behind 96 gates, 97.9%
    scan shift: all 8 chains passed
    reset x-check: 1491 samples over 1200 core cycles
    views: passed

Both sign-off runs were made with ``--record``, and the figures they wrote into ``runs/signoff.csv`` left the
committed file unchanged, so every recorded figure of both configurations equals that of r15 (and of r11 and r14).
The ECO's own lines were also those of r15::

    cone_patch: the database equals the new netlist at 9237 register, macro and port inputs in 2048 random states
    cone_patch: 868 cut points, 1 changed, 0 register inputs changed, 10 cells added, 6 removed
    eco: 205 nets routed again

Antenna areas in the abstract
-----------------------------

The abstract of r15 and of the first views of this run had no antenna values on its pins, so a chip's antenna check
would have seen neither the gates behind the inputs nor the block's wire on each port net. From commit c74725c the
abstract gives, for each signal pin and each layer from the pin's own upward, the block's metal on that layer that
is joined to the pin when the layer is etched, and the gate and diffusion areas joined to the pin by then. The
cell areas are read from the LEF files that the flow reads.

``make views`` was run again at commit adc8e0f on this run's ECO database and sign-off (``build/views_antenna``).
It passed in 2 min 45 s. The netlists, timing models and constraints are byte-identical to those of the first views,
and the abstract differs only in 460 antenna lines. OpenROAD reads a gate model on 74 of the 135 pins, which are the
74 inputs. The abstract check printed::

    INFO antenna ratios                 189 evt_y[6] Metal3 | 179 evt_y[5] Metal3 | 169 evt_pol Metal3
    PASS antenna areas                  gate area on 74 inputs, diffusion area on 59 outputs, partial metal area on 133 pins, 0 lacking

The ratios are the block's metal on the pin's layer against the gate joined when that layer is etched, on pins
with no diode joined by then. The kit's cumulative limit is 200 without a diode, so the chip's own Metal3 on
``evt_y[6]`` may be at most about 1.2 um2 unless the chip adds a diode (Integration notes, Antennas). No chip-level
antenna check was run with these values.

The check was seen to fail on two damaged copies of that abstract, in ``build/views_bad`` against the same database
and sign-off. With every antenna line removed it printed ``FAIL antenna areas ... 266 lacking`` and, with the gate
area of ``evt_x[0]``, the diffusion area of ``spk_valid`` and the Metal2 area of ``clk`` removed, ``FAIL antenna
areas ... 3 lacking clk PARTIALMETAL | evt_x[0] GATE | spk_valid DIFF``. Each was the only failure and exited with
1. The areas themselves were not compared with a second tool.
