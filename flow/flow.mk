FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_WORK = $(CURDIR)/build/flow
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place place_repair_timing cts route finish flow-clean
synth floorplan place place_repair_timing cts route finish:
	$(FLOW) $@

flow-clean:
	$(FLOW) clean_all
