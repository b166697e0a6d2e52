include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# the patched copy of the frozen sources
ECO_SOURCES := $(PROJECT_ROOT)/build/eco/src
export VERILOG_FILES = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))
