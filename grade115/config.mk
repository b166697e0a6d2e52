# The 115 MHz grade: release 1.1's function, implemented again from synthesis with the core clock at 8.696 ns.
# Every setting of the 103 MHz flow holds unless it is set again below; the flow's own hooks are reused unchanged
# by path, and the grade's hooks source them where they add to them.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# The kit's cell Liberty (revision 0.1.4) at every corner, as the sign-off reads it: it gives each input pin a
# capacitance range where the platform's copy (0.1.3) gives one value, and the timer takes the upper end for late
# paths and the lower for early ones.
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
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

# wire capacitance by corner, as the sign-off extracts it
# On nominal capacitance the flow read 0.29 ns of setup slack where the sign-off's slow corner missed by 0.086 ns, on
# a select net of the neuron update with a long buffer tree (run r17).
export LAYER_PARASITICS_FILE = $(GRADE_ROOT)/parasitics.tcl
export CORNER_WIRE_CAPACITANCE = slow 1.12 fast 0.88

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
# The chip balances its trees to release 1.1's mean arrivals at the registers, given here as the tree stage's
# placement estimate reads them on release 1.0's tree (run r16), which the sign-off's extraction of release 1.1 puts
# at 2.226 and 1.191 ns slow, 0.950 and 0.503 ns fast. The configuration clock's root cell is chosen against them.
export CLK_MEAN_TARGET = 2.135 0.938
export CFG_CLK_MEAN_TARGET = 1.239 0.534
export CFG_CLOCK_ROOT_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The hook moves each lockup latch beside its launching register, then builds release 1.1's tree.
export PRE_CTS_TCL = $(GRADE_ROOT)/clock_tree.tcl
export POST_CTS_TCL = $(GRADE_ROOT)/cts.tcl

# routing
# The hook before global routing buffers far input pins and puts an antenna diode beside every input pin.
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_ROOT)/global_route.tcl
export INPUT_BUFFER_DISTANCE = 500
export INPUT_BUFFER_CELL = sg13g2_buf_4

# After routing, the hook sizes the clock roots against release 1.1's sign-off means on the kit's extraction.
export POST_DETAIL_ROUTE_TCL = $(GRADE_ROOT)/route.tcl
export CLK_MEAN_SIGNOFF = 2.226 0.950
export CFG_CLK_MEAN_SIGNOFF = 1.191 0.503
export CLOCK_TRIM_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TRIM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
export CLOCK_TRIM_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
