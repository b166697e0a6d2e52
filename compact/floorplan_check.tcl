# settings of the project's floorplan check for the compact derivative
# The specification's section on the derivative: die 2,446.56 x 1,118.88 um, about 72.6% starting utilization,
# aspect 2.19:1, and a band of 438.4 um between the SRAM rows. Release 1.1's rule for the tolerance holds: a third of
# the standard-cell area of the trial netlist (0.39 mm2), which in this core is 4.7 points.
set utilization_target 72.6
set utilization_tolerance 4.7
set aspect_range {2.18 2.20}
set band_height 438.40
