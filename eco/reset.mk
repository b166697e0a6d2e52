# Release 1.1 repaired: its SRAM enables held low while the core reset is asserted, as an ECO on release 1.1's
# signed-off database. Staged sources, flow and sign-off in folders of their own.
RESET_CONFIG := signoff/antlia_sce_reset.toml
RESET_SOURCES := build/reset/src
RESET_WORK = $(CURDIR)/build/reset/flow
RESET_RESULTS = $(RESET_WORK)/results/ihp-sg13g2/antlia_sce/base
RESET_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/eco/reset_config.mk WORK_HOME=$(RESET_WORK) \
	NUM_CORES=$(FLOW_CORES)
ECO_PARASITICS = build/signoff/eco_start/parasitics
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
# the kit's cell Liberty (revision 0.1.4), as the sign-off reads it, for the ECO's repair and reports
KIT_LIBS = SLOW_LIB_FILES="$(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib" \
	FAST_LIB_FILES="$(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib"

.PHONY: reset-sources reset-synth reset-patch reset-eco

# the frozen sources, release 1.1's patch, then the repair
reset-sources:
	rm -rf build/reset/staging
	mkdir -p build/reset/staging $(RESET_SOURCES)
	cp -r rtl tb model tests build/reset/staging/
	patch -s -d build/reset/staging -p1 --no-backup-if-mismatch < eco/release_1_1.patch
	patch -s -d build/reset/staging -p1 --no-backup-if-mismatch < eco/sram_reset.patch
	rsync -rc --delete build/reset/staging/ $(RESET_SOURCES)/

reset-synth: reset-sources
	$(RESET_FLOW) synth

# The patch is generated again from the netlists and release 1.1's database, and must equal the committed one.
# The database's net names come from release 1.0's synthesis, so that netlist is the old one. Against release 1.1's
# synthesis, 24 cut points took other logic under the same names, and the patch grew to 1,475 cells.
reset-patch: reset-synth
	mkdir -p build/reset/patch
	DB=$(ECO_RESULTS)/6_final.odb OUT=build/reset/patch/start.v openroad -exit -no_init eco/write_netlist.tcl
	python3 eco/cone_patch.py --old $(BASE_RESULTS)/1_2_yosys.v --new $(RESET_RESULTS)/1_2_yosys.v \
		--db build/reset/patch/start.v --tcl build/reset/patch/sram_reset.tcl \
		--summary build/reset/patch/summary.json --prefix eco_reset --base "release 1.1's database" \
		--liberty $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
	diff eco/sram_reset.tcl build/reset/patch/sram_reset.tcl

# the ECO on release 1.1's routed database, on its sign-off extraction
# The extraction is the sign-off's, run on its own, so that the repair need not wait for release 1.1's whole
# sign-off.
reset-eco: reset-patch
	signoff run $(ECO_CONFIG) --only parasitics --out build/signoff/eco_start -j $(SIGNOFF_JOBS)
	mkdir -p $(RESET_RESULTS) $(RESET_WORK)/logs/ihp-sg13g2/antlia_sce/base $(RESET_WORK)/reports/ihp-sg13g2/antlia_sce/base
	cp $(ECO_RESULTS)/6_final.odb $(RESET_RESULTS)/eco_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(RESET_RESULTS)/eco_start.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(RESET_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(RESET_RESULTS)/6_final.sdc
	$(RESET_FLOW) $(KIT_LIBS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_PATCH=$(CURDIR)/eco/sram_reset.tcl ECO_REPAIR_TCL=$(CURDIR)/eco/reset_repair.tcl \
		ECO_SPEF_SLOW=$(CURDIR)/$(ECO_PARASITICS)/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(CURDIR)/$(ECO_PARASITICS)/fast_1p32V_m40C.spef
	$(RESET_FLOW) $(KIT_LIBS) do-6_report do-gds
