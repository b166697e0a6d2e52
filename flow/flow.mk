FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_WORK = $(CURDIR)/build/flow
# -j1: the flow's Makefile stops under a parallel make ('No rule to make target .../2_1_floorplan.sdc' when CI ran
# its parts with -j4), so each flow runs its steps one after another; the thread count is NUM_CORES.
FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place place_repair_timing cts route finish flow-clean
synth floorplan place place_repair_timing cts route finish:
	$(FLOW) $@

flow-clean:
	$(FLOW) clean_all
