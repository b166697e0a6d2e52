# The 115 MHz grade: staged sources, flow and sign-off in folders of its own, beside release 1.1's.
G115_CONFIG := signoff/antlia_sce_115.toml
G115_SOURCES := build/g115/src
G115_WORK = $(CURDIR)/build/g115/flow
G115_RESULTS = $(G115_WORK)/results/ihp-sg13g2/antlia_sce/base
G115_CORES ?= 6
G115_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/grade115/config.mk WORK_HOME=$(G115_WORK) \
	NUM_CORES=$(G115_CORES)

.PHONY: g115-sources g115-cases g115-test g115-function g115-synth g115-place g115-cts g115-grt g115-route g115-finish g115-early \
	g115-pins g115-signoff

# the frozen sources, release 1.1's patch and its SRAM reset repair, then the grade's timing patch where there is one
# Release 1.1's staged copy is never written. Files are replaced only where their content changed.
g115-sources:
	rm -rf build/g115/staging
	mkdir -p build/g115/staging $(G115_SOURCES)
	cp -r rtl tb model tests build/g115/staging/
	patch -s -d build/g115/staging -p1 --no-backup-if-mismatch < eco/release_1_1.patch
	patch -s -d build/g115/staging -p1 --no-backup-if-mismatch < eco/sram_reset.patch
	if [ -f grade115/timing.patch ]; then \
		patch -s -d build/g115/staging -p1 --no-backup-if-mismatch < grade115/timing.patch; fi
	rsync -rc --delete build/g115/staging/ $(G115_SOURCES)/

# The locked bench of release 1.1 reads its cases from release 1.1's staged copy, so that copy is staged by its own
# target, and the grade's cases must equal it.
g115-cases: g115-sources eco-sources
	diff -r $(G115_SOURCES)/tests/cases $(ECO_SOURCES)/tests/cases

g115-test: g115-cases
	python3 $(G115_SOURCES)/model/test_sce_model.py
	signoff run $(G115_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/g115_function -j $(SIGNOFF_JOBS)

# CI's share: the bench at the grade's period; the function groups repeat release 1.1's while the grade has no
# timing patch
g115-function: g115-cases
	if [ -f grade115/timing.patch ]; then $(MAKE) g115-test; else \
		signoff run $(G115_CONFIG) --only lock,design,bench --out build/signoff/g115_function -j $(SIGNOFF_JOBS); fi

g115-synth: g115-sources
	$(G115_FLOW) synth

g115-place: g115-synth
	$(G115_FLOW) place

g115-cts: g115-place
	$(G115_FLOW) cts

g115-grt: g115-cts
	$(G115_FLOW) $(G115_RESULTS)/5_1_grt.odb

g115-route: g115-cts
	$(G115_FLOW) route

# antenna repair on the routed database between routing and the final stages
g115-finish: g115-sources
	$(G115_FLOW) route
	$(G115_FLOW) run RUN_SCRIPT=$(CURDIR)/grade115/antenna_repair.tcl RUN_LOG_NAME_STEM=5_2_antenna
	$(G115_FLOW) finish

g115-early: g115-place
	signoff run $(G115_CONFIG) --early $(G115_RESULTS)/3_place.odb --out build/signoff/g115_early -j $(SIGNOFF_JOBS)

# The committed pin list is written again from release 1.1's final database, and must equal it.
g115-pins:
	mkdir -p build/g115
	ODB=$(ECO_RESULTS)/6_final.odb OUT=build/g115/pins_release_1_1.txt openroad -exit -no_init grade115/write_pins.tcl
	diff grade115/pins_release_1_1.txt build/g115/pins_release_1_1.txt

g115-signoff:
	signoff run $(G115_CONFIG) --out build/signoff/g115 -j $(SIGNOFF_JOBS) --record
