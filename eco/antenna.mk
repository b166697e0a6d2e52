# Release 1.0's antenna repair: an ECO on the routed database of release 1.0's flow, whose settings are locked, that
# puts an antenna diode beside every SRAM input pin and every cell input that an SRAM output drives
# (eco/sram_diodes.tcl). The flow's antenna check reads an SRAM pin's gate area but not the macro's own metal behind
# the pin, and the kit's deck with drivers and diodes counted only from the metal that joins them found a Metal2
# ratio of 228 on membrane bank 0's address input 4 of the flow's layout (scripts/strict_antenna.sh).
# eco/eco.tcl runs with no patch: the diodes are placed with every other cell locked, their nets are routed again,
# and slew and load are repaired on the sign-off extraction of the flow's layout (eco/antenna_repair.tcl).
# Its result is release 1.0's layout (signoff/antlia_sce.toml), and the start of release 1.1's ECO.
ANTENNA_WORK = $(CURDIR)/build/antenna/flow
ANTENNA_RESULTS = $(ANTENNA_WORK)/results/ihp-sg13g2/antlia_sce/base
ANTENNA_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ANTENNA_WORK) \
	NUM_CORES=$(FLOW_CORES)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/antlia_sce/base
ANTENNA_PARASITICS = build/signoff/antenna_start/parasitics

.PHONY: antenna-eco

# It reads the flow's final database and does not build it: make signoff runs the flow first, at its pinned thread count.
antenna-eco:
	signoff run $(CONFIG) -D results=$(FLOW_RESULTS) --only parasitics --out build/signoff/antenna_start \
		-j $(SIGNOFF_JOBS)
	mkdir -p $(ANTENNA_RESULTS) $(ANTENNA_WORK)/logs/ihp-sg13g2/antlia_sce/base \
		$(ANTENNA_WORK)/reports/ihp-sg13g2/antlia_sce/base
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ANTENNA_RESULTS)/1_2_yosys.v
	cp $(FLOW_RESULTS)/6_final.odb $(ANTENNA_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ANTENNA_RESULTS)/eco_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ANTENNA_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ANTENNA_RESULTS)/6_final.sdc
	$(ANTENNA_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_PATCH=$(CURDIR)/eco/no_patch.tcl ECO_REPAIR_TCL=$(CURDIR)/eco/antenna_repair.tcl \
		ECO_SPEF_SLOW=$(CURDIR)/$(ANTENNA_PARASITICS)/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(CURDIR)/$(ANTENNA_PARASITICS)/fast_1p32V_m40C.spef
	$(ANTENNA_FLOW) do-6_report do-gds
