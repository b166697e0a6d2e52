SHELL := /bin/bash
CONFIG := signoff/antlia_sce.toml
SIGNOFF_JOBS ?= 8

.PHONY: test ci model cases early check-floorplan own-checks signoff release-1-1 release-1-2 views clean

# the README's test command
test: model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

model:
	python3 model/test_sce_model.py

cases:
	python3 tests/gen_cases.py

include flow/flow.mk
include eco/eco.mk
include grade115/grade.mk

PLACED := $(FLOW_WORK)/results/ihp-sg13g2/antlia_sce/base/3_place.odb

early: place
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/early -j $(SIGNOFF_JOBS)

check-floorplan: place
	ODB=$(PLACED) FLOW_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

ci: FLOW_CORES = 8
ci: G115_CORES = 8
ci: test eco-test g115-function place early check-floorplan g115-early

FINAL := $(FLOW_WORK)/results/ihp-sg13g2/antlia_sce/base/6_final.odb

# the project's own checks on the final database
# The clock report reads the sign-off run's extraction, which sees 0.06 ns more insertion than the flow's. The chip
# balances its tree to release 1.1's mean arrivals at the registers (run r15), so every macro is judged against them.
SIGNOFF_PARASITICS := build/signoff/full/parasitics
MEAN_SLOW := clk 2.226 cfg_clk 1.191
MEAN_FAST := clk 0.950 cfg_clk 0.503
own-checks:
	status=0; \
	ODB=$(FINAL) STAGE=final openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	ODB=$(FINAL) SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef MEAN_REFERENCE="$(MEAN_SLOW)" \
		openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	ODB=$(FINAL) SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef CORNER=fast MEAN_REFERENCE="$(MEAN_FAST)" \
		openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	ODB=$(FINAL) openroad -exit -no_init scripts/clock_gating_share.tcl || status=1; \
	ODB=$(FINAL) scripts/scan_shift_sim.sh || status=1; \
	ODB=$(FINAL) scripts/reset_xcheck.sh || status=1; \
	exit $$status

# RESULTS, SIGNOFF_RUN and VIEWS point the views at another run and folder
views:
	RESULTS="$(RESULTS)" SIGNOFF_RUN="$(SIGNOFF_RUN)" VIEWS="$(VIEWS)" OCV_DERATE="$(OCV_DERATE)" FUNC_SDC="$(FUNC_SDC)" \
		scripts/views.sh

# every result from a clean checkout: release 1.0, the ECO of release 1.1 on its database, the 115 MHz grade, and
# the own checks and views of release 1.1's and the grade's databases; a failure is reported after all parts have run
# The thread counts are pinned, because the flow repeats exactly only at a fixed count. The grade's flow runs beside
# release 1.0's, with its log in build/g115/flow.log.
ECO_FINAL = $(ECO_RESULTS)/6_final.odb
signoff:
	mkdir -p build/g115
	status=0; \
	$(MAKE) g115-finish G115_CORES=6 >build/g115/flow.log 2>&1 & grade=$$!; \
	$(MAKE) release-1-1 || status=1; \
	wait $$grade || { status=1; echo "the grade's flow failed (build/g115/flow.log)"; }; \
	$(MAKE) release-1-2 || status=1; \
	exit $$status

# The ECO's sub-make keeps the default of 4 threads, as in runs r15 and r16.
release-1-1: FLOW_CORES = 8
release-1-1: finish
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) eco && \
	signoff run $(ECO_CONFIG) --out build/signoff/eco -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks FINAL=$(ECO_FINAL) SIGNOFF_PARASITICS=build/signoff/eco/parasitics || status=1; \
	$(MAKE) views RESULTS=$(ECO_RESULTS) SIGNOFF_RUN=build/signoff/eco VIEWS=build/views || status=1; \
	exit $$status

# The grade's slow-corner timing models carry the sign-off's 5% derate.
release-1-2:
	status=0; \
	$(MAKE) g115-pins g115-cases || status=1; \
	signoff run $(G115_CONFIG) --out build/signoff/g115 -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks FINAL=$(G115_RESULTS)/6_final.odb SIGNOFF_PARASITICS=build/signoff/g115/parasitics || status=1; \
	$(MAKE) views RESULTS=$(G115_RESULTS) SIGNOFF_RUN=build/signoff/g115 VIEWS=build/views_115 OCV_DERATE=0.05 \
		FUNC_SDC=constraints/func_115.sdc || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/eco build/g115
