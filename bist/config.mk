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
export CONTROL_UTILIZATION = 0.5

# clock tree: the BIST clock gates hang on their SRAM's branch
export PRE_CTS_TCL = $(BIST_ROOT)/clock_tree.tcl
