# Release 1.4: release 1.1's function with the SRAM self-test, implemented again from synthesis at 9.708 ns on the
# grade's flow. Every setting of the grade holds unless it is set again below; its hooks are reused by path.
include $(dir $(lastword $(MAKEFILE_LIST)))../grade115/config.mk
BIST_ROOT := $(PROJECT_ROOT)/bist

# sources and constraints of release 1.1's period
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/bist/src/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9708

# placement: the grade's fences, and each SRAM's wrapper in a strip along its pin edge and the controller beside the
# register file (the centre of u_regfile's cells in release 1.0's placement), in both global placements
export BIST_SCRIPTS = $(BIST_ROOT)
export MACRO_PLACEMENT_TCL = $(BIST_ROOT)/macros.tcl
export PRE_GLOBAL_PLACE_TCL = $(BIST_ROOT)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(BIST_ROOT)/place.tcl
export COLLAR_HALO = 10
export COLLAR_MIN_DEPTH = 20
export COLLAR_UTILIZATION = 0.5
export CONTROL_CENTRE = 1425 730
# At 0.5 the controller's corner reached 71% cell area and took detailed routing 15 passes and 5.5 hours (run r26).
# At 0.35 it routed clean in 8 passes and 59 minutes (trial t29).
export CONTROL_UTILIZATION = 0.35

# clock tree: the BIST clock gates hang on their SRAM's branch
export PRE_CTS_TCL = $(BIST_ROOT)/clock_tree.tcl

# routing: the grade's hook before global routing, then an antenna diode beside every SRAM data input
export PRE_GLOBAL_ROUTE_TCL = $(BIST_ROOT)/global_route.tcl
# clock nets on Metal3 to Metal5, nearer the tree stage's Metal4 estimate (bist/global_route.tcl)
export CLOCK_ROUTING_LAYERS = Metal3-Metal5

# clock tree: a shorter trunk and light delay cells
# Run r22's tree came 0.08 ns later than release 1.0's at its latest register (2.426 against 2.344 ns on the
# estimate), which every register is delayed to, so its slow-corner mean missed release 1.1's by 0.077 ns with the
# root trim already at its largest cells. The trunk from the pin to the tap ran in four sg13g2_buf_16 stages of
# 0.147 ns each; at 600 um spacing it runs in three, which moves every arrival by the same amount.
export CLOCK_TRUNK_SPACING = 600
# The balance step's smallest delay cell: an sg13g2_buf_2 in place of an sg13g2_buf_8 (bist/cts.tcl), with its
# slow-corner delays into an SRAM clock pin and into a tree buffer's input.
export POST_CTS_TCL = $(BIST_ROOT)/cts.tcl
export CLOCK_SMALL_DELAY_CELL = sg13g2_buf_2 0.13 0.16
