# The 115 MHz grade: release 1.1's function, implemented again from synthesis with the core clock at 8.696 ns.
# Every setting of the 103 MHz flow holds unless it is set again below; the flow's own hooks are reused unchanged
# by path, and the grade's hooks source them where they add to them.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
GRADE_ROOT := $(PROJECT_ROOT)/grade115
export FLOW_SCRIPTS
export GRADE_SCRIPTS = $(GRADE_ROOT)

# the grade's staged sources: the frozen sources, release 1.1's patch and the grade's timing patch
GRADE_SOURCES := $(PROJECT_ROOT)/build/g115/src
export VERILOG_FILES = $(sort $(wildcard $(GRADE_SOURCES)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func_115.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8696
# At this period ABC took an output pad for a buffer, which stopped the placement's repair (RSZ-2001).
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan: the outline, SRAM rows and grid of release 1.1, pins from its final database, and the fences
export FOOTPRINT_TCL = $(GRADE_ROOT)/pins.tcl
export GRADE_PINS = $(GRADE_ROOT)/pins_release_1_1.txt
# no pin constraints, which the pin placer could not meet with every pin taken
export PRE_IO_PLACEMENT_TCL =
export MACRO_PLACEMENT_TCL = $(GRADE_ROOT)/macros.tcl
# A fence spans its unit's pins and this much more above and below, keeps this far from an SRAM pin edge, where
# the read registers stand, and gives the unit's cells this utilization.
export FENCE_PIN_MARGIN = 60
export FENCE_SRAM_STRIP = 40
export FENCE_UTILIZATION = 0.5
export FENCE_MIN_WIDTH = 20

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GRADE_ROOT)/place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(GRADE_ROOT)/place.tcl

# clock tree
# The chip balances its tree to release 1.1's mean arrival at the registers. With the spike FIFO at the east end,
# the latest register stands farther from the tap, and at release 1.1's balance of 0.08 ns the mean came 35 ps later
# at the slow corner on the placement estimate. At 0.10 ns it is 8 ps from release 1.1's at the slow corner and 5 ps
# at the fast corner, both corners measured as the sign-off computes its port budgets.
export CLOCK_BALANCE_SKEW = 0.10
export POST_CTS_TCL = $(GRADE_ROOT)/cts.tcl
export CFG_CLOCK_ROOT_CELL = sg13g2_buf_2

# routing
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_ROOT)/global_route.tcl
