ECO_CONFIG := signoff/antlia_sce_eco.toml
ECO_SOURCES := build/eco/src
ECO_WORK = $(CURDIR)/build/eco/flow
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/antlia_sce/base
ECO_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/eco/config.mk WORK_HOME=$(ECO_WORK) \
	NUM_CORES=$(FLOW_CORES)
# release 1.0's layout after its antenna repair (eco/antenna.mk), and its sign-off extraction, run on its own so that
# the ECO need not wait for release 1.0's whole sign-off
BASE_RESULTS = $(ANTENNA_RESULTS)
BASE_PARASITICS = build/signoff/base_start/parasitics
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist

.PHONY: eco-sources eco-test eco-synth eco-patch eco eco-signoff

# patched copy of the frozen sources
# Files are replaced only where their content changed, so that synthesis reruns only for a new patch.
# The grade's and the derivative's sign-offs stage it side by side, so each staging has a folder of its own.
eco-sources:
	mkdir -p build/eco $(ECO_SOURCES)
	staging=$$(mktemp -d build/eco/staging.XXXXXX); \
	cp -r rtl tb model tests $$staging/ && \
	patch -s -d $$staging -p1 --no-backup-if-mismatch < eco/release_1_1.patch && \
	rsync -rc --delete $$staging/ $(ECO_SOURCES)/; \
	status=$$?; rm -rf $$staging; exit $$status

eco-test: eco-sources
	python3 $(ECO_SOURCES)/model/test_sce_model.py
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j $(SIGNOFF_JOBS)

eco-synth: eco-sources
	$(ECO_FLOW) synth

# The patch is generated again from the netlists and the 1.0 database, and must equal the committed one.
eco-patch: eco-synth
	mkdir -p build/eco/patch
	DB=$(BASE_RESULTS)/6_final.odb OUT=build/eco/patch/start.v openroad -exit -no_init eco/write_netlist.tcl
	python3 eco/cone_patch.py --old $(BASE_RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
		--db build/eco/patch/start.v --tcl build/eco/patch/release_1_1.tcl --summary build/eco/patch/summary.json \
		--liberty $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
	diff eco/release_1_1.tcl build/eco/patch/release_1_1.tcl

# the ECO on the routed 1.0 database, from the patch to the GDS
eco: eco-patch
	signoff run $(CONFIG) --only parasitics --out build/signoff/base_start -j $(SIGNOFF_JOBS)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/ihp-sg13g2/antlia_sce/base $(ECO_WORK)/reports/ihp-sg13g2/antlia_sce/base
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_PATCH=$(CURDIR)/eco/release_1_1.tcl ECO_REPAIR_TCL=$(CURDIR)/eco/repair.tcl \
		ECO_SPEF_SLOW=$(CURDIR)/$(BASE_PARASITICS)/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(CURDIR)/$(BASE_PARASITICS)/fast_1p32V_m40C.spef
	$(ECO_FLOW) do-6_report do-gds

eco-signoff:
	signoff run $(ECO_CONFIG) --out build/signoff/eco -j $(SIGNOFF_JOBS) --record

SRAM_RESET_TEST := build/sram_reset_test

.PHONY: sram-reset-test

# release 1.1 with and without the SRAM reset repair, each staged in a folder of its own
# The check must fail on the first with SRAM accesses counted while rst_n is low, and pass on the second.
sram-reset-test:
	rm -rf $(SRAM_RESET_TEST)
	for copy in unmended mended; do \
		mkdir -p $(SRAM_RESET_TEST)/$$copy && cp -r rtl tb model tests $(SRAM_RESET_TEST)/$$copy/ && \
		patch -s -d $(SRAM_RESET_TEST)/$$copy -p1 --no-backup-if-mismatch < eco/release_1_1.patch || exit 1; \
	done
	patch -s -d $(SRAM_RESET_TEST)/mended -p1 --no-backup-if-mismatch < eco/sram_reset.patch
	SOURCES=$(SRAM_RESET_TEST)/unmended scripts/sram_reset_check.sh >$(SRAM_RESET_TEST)/unmended.log 2>&1 & \
	SOURCES=$(SRAM_RESET_TEST)/mended scripts/sram_reset_check.sh >$(SRAM_RESET_TEST)/mended.log 2>&1; \
	mended=$$?; wait $$!; unmended=$$?; \
	echo "release 1.1 without the repair (exit status $$unmended):"; sed 's/^/  /' $(SRAM_RESET_TEST)/unmended.log; \
	echo "release 1.1 with the repair (exit status $$mended):"; sed 's/^/  /' $(SRAM_RESET_TEST)/mended.log; \
	status=0; \
	if [ $$unmended -eq 0 ] || \
		! grep -Eq '^sram reset check: .*, [1-9][0-9]* SRAM accesses with rst_n low' $(SRAM_RESET_TEST)/unmended.log; then \
		echo "FAIL the check does not count SRAM accesses with rst_n low on release 1.1 without the repair"; status=1; \
	fi; \
	if [ $$mended -ne 0 ]; then \
		echo "FAIL the check fails on release 1.1 with the repair"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then \
		echo "PASS the check fails without the SRAM reset repair and passes with it"; \
	fi; \
	exit $$status
