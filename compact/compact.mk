# The compact derivative: staged sources, flow and sign-off in folders of its own, beside release 1.1's and the grade's.
COMPACT_CONFIG := signoff/antlia_sce_compact.toml
COMPACT_SOURCES := build/compact/src
COMPACT_WORK = $(CURDIR)/build/compact/flow
COMPACT_RESULTS = $(COMPACT_WORK)/results/ihp-sg13g2/antlia_sce/base
COMPACT_CORES ?= 4
COMPACT_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/compact/config.mk WORK_HOME=$(COMPACT_WORK) \
	NUM_CORES=$(COMPACT_CORES)

.PHONY: compact-sources compact-cases compact-function compact-synth compact-floorplan compact-place compact-cts \
	compact-grt compact-route compact-finish compact-early compact-check-floorplan compact-signoff \
	compact-reports

# the frozen sources, then release 1.1's patch and its SRAM reset repair; release 1.1's and the grade's staged copies are never written
compact-sources:
	rm -rf build/compact/staging
	mkdir -p build/compact/staging $(COMPACT_SOURCES)
	cp -r rtl tb model tests build/compact/staging/
	patch -s -d build/compact/staging -p1 --no-backup-if-mismatch < eco/release_1_1.patch
	patch -s -d build/compact/staging -p1 --no-backup-if-mismatch < eco/sram_reset.patch
	rsync -rc --delete build/compact/staging/ $(COMPACT_SOURCES)/

# The locked bench of release 1.1 reads its cases from release 1.1's staged copy, and the derivative's must equal them.
compact-cases: compact-sources eco-sources
	diff -r $(COMPACT_SOURCES)/tests/cases $(ECO_SOURCES)/tests/cases

# The derivative's RTL is release 1.1's, so its function groups are release 1.1's; CI runs its bench.
compact-function: compact-cases
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff/compact_function -j $(SIGNOFF_JOBS)

compact-synth: compact-sources
	$(COMPACT_FLOW) synth

compact-floorplan: compact-synth
	$(COMPACT_FLOW) floorplan

compact-place: compact-synth
	$(COMPACT_FLOW) place

compact-cts: compact-place
	$(COMPACT_FLOW) cts

compact-grt: compact-cts
	$(COMPACT_FLOW) $(COMPACT_RESULTS)/5_1_grt.odb

compact-route: compact-cts
	$(COMPACT_FLOW) route

# then the SRAM clock delay as an ECO on the routed database, on the sign-off's extraction
# The ECO's global route takes only the layer adjustments, since the derivative's own hook adds cells.
compact-finish: compact-sources
	$(COMPACT_FLOW) finish
	signoff run $(COMPACT_CONFIG) --only parasitics --out build/signoff/compact_start -j $(SIGNOFF_JOBS)
	cp $(COMPACT_RESULTS)/6_final.odb $(COMPACT_RESULTS)/eco_start.odb
	cp $(COMPACT_RESULTS)/6_final.sdc $(COMPACT_RESULTS)/eco_start.sdc
	$(COMPACT_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_sram_clock \
		PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_adjustment.tcl \
		ECO_PATCH=$(CURDIR)/compact/sram_clock_eco.tcl ECO_REPAIR_TCL=$(CURDIR)/compact/sram_clock_repair.tcl \
		ECO_SPEF_SLOW=$(CURDIR)/build/signoff/compact_start/parasitics/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(CURDIR)/build/signoff/compact_start/parasitics/fast_1p32V_m40C.spef
	$(COMPACT_FLOW) do-6_report do-gds

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_RESULTS)/3_place.odb --out build/signoff/compact_early -j $(SIGNOFF_JOBS)

compact-check-floorplan: compact-place
	ODB=$(COMPACT_RESULTS)/3_place.odb FLOW_CONFIG=compact/config.mk FLOORPLAN_SETTINGS=compact/floorplan_check.tcl \
		openroad -exit -no_init scripts/check_floorplan.tcl

compact-signoff:
	signoff run $(COMPACT_CONFIG) --out build/signoff/compact -j $(SIGNOFF_JOBS) --record

# reports for the run record: placed and signed-off timing of the named paths, the ten least hold endpoints at the
# fast corner, the layout picture, the congestion map of the global route and the strict antenna deck
COMPACT_SIGNOFF := build/signoff/compact
compact-reports:
	mkdir -p build/compact/reports
	ODB=$(COMPACT_RESULTS)/3_place.odb SDC=compact/ocv.sdc openroad -exit -no_init grade115/timing_report.tcl \
		>build/compact/reports/timing_placed.txt
	ODB=$(COMPACT_RESULTS)/6_final.odb SPEF=$(COMPACT_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC=compact/ocv.sdc \
		openroad -exit -no_init grade115/timing_report.tcl >build/compact/reports/timing_signoff.txt
	# review finding a of release 1.3: the same report with the sign-off's functional-mode case analysis
	ODB=$(COMPACT_RESULTS)/6_final.odb SPEF=$(COMPACT_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC=bist/ocv.sdc \
		openroad -exit -no_init grade115/timing_report.tcl >build/compact/reports/timing_signoff_func.txt
	ODB=$(COMPACT_RESULTS)/6_final.odb SPEF=$(COMPACT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		SDC=$(COMPACT_SIGNOFF)/timing/func/fast_1p32V_m40C/effective.sdc \
		openroad -exit -no_init compact/hold_report.tcl >build/compact/reports/hold_signoff.txt
	scripts/layout_picture.sh $(COMPACT_RESULTS) build/compact/reports/antlia_sce_compact_layout.png
	scripts/congestion_map.sh $(COMPACT_RESULTS)/5_1_grt.odb build/compact/reports/congestion_map.png
	scripts/strict_antenna.sh $(COMPACT_RESULTS)/6_final.gds build/compact/reports/antenna
