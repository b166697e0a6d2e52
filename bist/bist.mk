# Release 1.4, the SRAM self-test: staged sources, flow and sign-off in folders of their own, beside release 1.1's.
BIST_CONFIG := signoff/antlia_sce_bist.toml
BIST_SOURCES := build/bist/src
BIST_WORK = $(CURDIR)/build/bist/flow
BIST_RESULTS = $(BIST_WORK)/results/ihp-sg13g2/antlia_sce/base
BIST_CORES ?= 6
BIST_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/bist/config.mk WORK_HOME=$(BIST_WORK) \
	NUM_CORES=$(BIST_CORES)

.PHONY: bist-sources bist-cases bist-model-test bist-test bist-function bist-synth bist-floorplan bist-place bist-cts \
	bist-grt bist-route bist-finish bist-early bist-signoff bist-reports

# the frozen sources, release 1.1's patch, its SRAM enables held low during the core reset, then this release's patch
# and its new modules
# Release 1.1's, the grade's and the derivative's staged copies are never written.
bist-sources:
	rm -rf build/bist/staging
	mkdir -p build/bist/staging $(BIST_SOURCES)
	cp -r rtl tb model tests build/bist/staging/
	patch -s -d build/bist/staging -p1 --no-backup-if-mismatch < eco/release_1_1.patch
	patch -s -d build/bist/staging -p1 --no-backup-if-mismatch < eco/sram_reset.patch
	patch -s -d build/bist/staging -p1 --no-backup-if-mismatch < bist/release_1_4.patch
	cp bist/rtl/*.sv build/bist/staging/rtl/
	rsync -rc --delete build/bist/staging/ $(BIST_SOURCES)/

# The locked bench of release 1.1 reads its cases from release 1.1's staged copy, and this release's must equal them.
bist-cases: bist-sources eco-sources
	diff -r $(BIST_SOURCES)/tests/cases $(ECO_SOURCES)/tests/cases

# the project's SRAM model against the kit's behavioural model, fault-free and with planted faults
bist-model-test:
	bash bist/sim/model_equality.sh build/bist/model_equality

bist-test: bist-cases bist-model-test
	python3 $(BIST_SOURCES)/model/test_sce_model.py
	signoff run $(BIST_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bist_function -j $(SIGNOFF_JOBS)

# CI's share: lock, design and the locked bench through the sign-off, the BIST bench's runs on their own (the
# sign-off runs an extra bench only inside coverage and mutants), and the model's equality test
bist-function: bist-cases bist-model-test
	signoff run $(BIST_CONFIG) --only lock,design,bench --out build/signoff/bist_function -j $(SIGNOFF_JOBS)
	bash bist/tb/run.sh build/bist/tb

bist-synth: bist-sources
	$(BIST_FLOW) synth

bist-floorplan: bist-synth
	$(BIST_FLOW) floorplan

bist-place: bist-synth
	$(BIST_FLOW) place

bist-cts: bist-place
	$(BIST_FLOW) cts

bist-grt: bist-cts
	$(BIST_FLOW) $(BIST_RESULTS)/5_1_grt.odb

bist-route: bist-cts
	$(BIST_FLOW) route

# antenna repair on the routed database between routing and the final stages, as in the grade's flow
bist-finish: bist-sources
	$(BIST_FLOW) route
	$(BIST_FLOW) run RUN_SCRIPT=$(CURDIR)/grade115/antenna_repair.tcl RUN_LOG_NAME_STEM=5_2_antenna
	$(BIST_FLOW) finish

bist-early: bist-place
	signoff run $(BIST_CONFIG) --early $(BIST_RESULTS)/3_place.odb --out build/signoff/bist_early -j $(SIGNOFF_JOBS)

bist-signoff:
	signoff run $(BIST_CONFIG) --out build/signoff/bist -j $(SIGNOFF_JOBS) --record

# reports for the run record: placed and signed-off timing of the named paths, the ten least hold endpoints at the
# fast corner, the congestion map of the global route, the layout picture and the strict antenna deck
BIST_SIGNOFF := build/signoff/bist
bist-reports:
	mkdir -p build/bist/reports
	ODB=$(BIST_RESULTS)/3_place.odb SDC=bist/ocv.sdc openroad -exit -no_init grade115/timing_report.tcl \
		>build/bist/reports/timing_placed.txt
	ODB=$(BIST_RESULTS)/6_final.odb SPEF=$(BIST_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC=bist/ocv.sdc \
		openroad -exit -no_init grade115/timing_report.tcl >build/bist/reports/timing_signoff.txt
	ODB=$(BIST_RESULTS)/6_final.odb SPEF=$(BIST_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		SDC=$(BIST_SIGNOFF)/timing/func/fast_1p32V_m40C/effective.sdc \
		openroad -exit -no_init compact/hold_report.tcl >build/bist/reports/hold_signoff.txt
	scripts/congestion_map.sh $(BIST_RESULTS)/5_1_grt.odb build/bist/reports/congestion_map.png
	scripts/layout_picture.sh $(BIST_RESULTS) build/bist/reports/antlia_sce_bist_layout.png
	scripts/strict_antenna.sh $(BIST_RESULTS)/6_final.gds build/bist/reports/antenna
