# The compact derivative (release 1.3): release 1.1's function at 103 MHz in a die of 2,446.56 x 1,118.88 um,
# implemented again from synthesis. Every setting of the 103 MHz flow holds unless it is set again below. The flow's
# and the grade's hooks are reused unchanged by path; the derivative's own hooks source them where they add to them.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# The kit's cell Liberty (revision 0.1.4) at every corner, as the sign-off reads it: it gives each input pin a
# capacitance range where the platform's copy (0.1.3) gives one value, and the timer takes the upper end for late
# paths and the lower for early ones.
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
COMPACT_ROOT := $(PROJECT_ROOT)/compact
export FLOW_SCRIPTS
export GRADE_SCRIPTS = $(PROJECT_ROOT)/grade115
export COMPACT_SCRIPTS = $(COMPACT_ROOT)

# the derivative's staged sources: the frozen sources and release 1.1's patch
COMPACT_SOURCES := $(PROJECT_ROOT)/build/compact/src
export VERILOG_FILES = $(sort $(wildcard $(COMPACT_SOURCES)/rtl/*.sv))
# release 1.1's constraints at 9.708 ns (SDC_FILE and FUNCTIONAL_SDC as in the flow)
# ABC took an output pad for a buffer at the grade's period (RSZ-2001); the derivative keeps the pads out too.
export DONT_USE_CELLS += sg13g2_IOPad*

# wire capacitance by corner, as the sign-off extracts it (the grade's setting, run r17)
export LAYER_PARASITICS_FILE = $(GRADE_SCRIPTS)/parasitics.tcl
export CORNER_WIRE_CAPACITANCE = slow 1.12 fast 0.88

# outline
# The specification's section on the derivative: die 2,446.56 x 1,118.88 um, core 2,436.96 x 1,111.32 um (294 rows),
# 72.6% starting utilization and aspect 2.19:1. The outline script checks that the south row and channel fit.
export TRIAL_UTILIZATION = 72.6
export ASPECT_RANGE = 2.18 2.20
export FROZEN_CORE = 2436.96 1111.32

# pins: release 1.1's list, the south pins where they were, the west and east pins at the band's height
export FOOTPRINT_TCL = $(COMPACT_ROOT)/pins.tcl
export RELEASE_1_1_PINS = $(GRADE_SCRIPTS)/pins_release_1_1.txt
export PRE_IO_PLACEMENT_TCL =

# SRAM rows as in release 1.1 and the fences of the grade
export MACRO_PLACEMENT_TCL = $(GRADE_SCRIPTS)/macros.tcl
export FENCE_PIN_MARGIN = 60
export FENCE_SRAM_STRIP = 40
export FENCE_UTILIZATION = 0.5
export FENCE_MIN_WIDTH = 20

# placement
export PLACE_DENSITY = 0.6
export GPL_ROUTABILITY_DRIVEN = 1
# sparse strips along the SRAM pin edges: this depth of rows past the halo, at most this share placed, in blocks of
# this period
export PIN_EDGE_STRIP = 30
export PIN_EDGE_DENSITY = 30
export PIN_EDGE_PERIOD = 40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMPACT_ROOT)/place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(GRADE_SCRIPTS)/place.tcl

# routing: input buffers and an antenna diode at every input pin, as in the grade
# The derivative's hook adds a tighter slew limit at the SRAM inputs for the repairs after global routing.
export PRE_GLOBAL_ROUTE_TCL = $(COMPACT_ROOT)/global_route.tcl
export SRAM_INPUT_SLEW = 0.45
export INPUT_BUFFER_DISTANCE = 500
export INPUT_BUFFER_CELL = sg13g2_buf_4

# After routing, setup is checked on an extraction made as the sign-off makes it (kit rules, kit cut resistances,
# corner capacitance, 5% derate), and the gates on paths with less than this slack are sized up.
export POST_DETAIL_ROUTE_TCL = $(COMPACT_ROOT)/route.tcl
export SETUP_ECO_MARGIN = 0.1
export SETUP_ECO_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
export SETUP_ECO_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
