include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# the staged copy with the repair
# Synthesis maps on the flow platform's cell Liberty, as release 1.1's did, so that the two netlists differ only
# where the repair changed the logic. The ECO itself is run on the kit's (eco/reset.mk).
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/reset/src/rtl/*.sv))
