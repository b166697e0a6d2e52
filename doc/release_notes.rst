Release notes
=============

Release 1.0
-----------

Release 1.0 of Antlia-SCE is the spike-count convolution engine as one flat hard macro, ``antlia_sce``, on IHP
SG13G2 at 103 MHz (9.708 ns), with six 1024x64 SRAMs. It is signed off: ``make signoff`` on a clean checkout
gives SIGNOFF PASS against the specification's limits in both modes (``func`` and ``shift``), and every one of the
project's own checks passes on the same database. The figures are those of the README's targets table, from run r11.

The release holds:

* the RTL, frozen since run r06, with the bit-exact reference model and its self-test
* the self-checking testbench with its eleven runs, the case generator and the cases, and the scan shift and
  four-state reset benches
* the constraints of both modes, the flow settings and hooks, and the sign-off configuration with the
  specification's limits
* the project's own checks: floorplan, pins and layers, clock insertion and skew, clock-gating share, scan shift
  through all eight chains and the four-state reset check
* the specification, interface, design review, verification document and integration notes, and the records of
  every run that decided something

Hand-off views
--------------

``make views`` writes the views from the final database and the sign-off run's extraction into ``build/views``,
reads each of them back with the tools that an integrator would use, and fails if a view does not load or
disagrees with the sign-off figures beyond the stated tolerance. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout with fill, as signed off
   * - LEF
     - the abstract with the outline, the pins on their edges and layers, the TopMetal1 supply pins and
       obstructions over Metal1 to Metal5 and TopMetal1, with TopMetal2 free
   * - Liberty
     - timing models at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), each written with
       that corner alone, to be read with the flow platform's cell Liberty (revision 0.1.3) that the block was
       timed with
   * - Verilog
     - the final netlist, with and without supply pins
   * - SPEF
     - the sign-off extraction at both corners
   * - SDC
     - one file for each mode and corner, with the port budgets as numbers at the block boundary; the clock's
       arrival, which the budgets hold, moves by more than 1 ns between the corners

Known limits and listed misses
------------------------------

* Six mutants survive (9, 12, 18, 29, 95 and 99). The verification document gives for each why no port behaviour
  that the specification fixes can show it.
* One branch is not covered: the ``test_mode`` arm of the reset synchronizer, which the functional bench never
  enters.
* Hold at the fast corner has 0.029 ns of slack, the smallest margin of the block.
* The static IR drop is measured with ideal supplies at the TopMetal1 pins. The drop in the chip's grid down to
  those pins is not included.
* The core grid has no Metal5 straps. Metal5 carries only the SRAM grids (specification, Power grid).
* No SRAM built-in self-test controller and no at-speed test are part of the block. The SRAMs' test pins are
  tied, and the scan chains were simulated for shift only. No ATPG patterns were generated.
* The sign-off DRC reads the SRAMs as black boxes and does not check metal density.
* The timing models carry no on-chip variation. At the ports the derated netlist has up to 0.266 ns less slack
  than the model at the slow corner (integration notes, Port timing).
* The flow's own netlist (``6_final.v``) leaves out the 129 antenna diodes. The hand-off netlists are written from
  the database and hold them.
* A pass of an empty window clears only the bitmap, so its clear can end before the pass-busy flag falls. A
  CONTROL write that waits for that pass with the run enable clear is then performed in the same cycle in which a
  waiting window end can start the next pass with the old run enable. The interface's wording ("performed when
  the pass ends, before its clear") does not describe this case. It was found by reading the RTL and was not
  simulated.
