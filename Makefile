SHELL := /bin/bash
CONFIG := signoff/antlia_sce.toml
SIGNOFF_JOBS ?= 8

.PHONY: test ci model cases early check-floorplan own-checks signoff views clean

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
# The clock report reads the sign-off run's slow-corner extraction, which sees 0.06 ns more insertion than the flow's.
SIGNOFF_SPEF := build/signoff/full/parasitics/slow_1p08V_125C.spef
own-checks:
	status=0; \
	ODB=$(FINAL) STAGE=final openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	ODB=$(FINAL) SPEF=$(SIGNOFF_SPEF) openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	ODB=$(FINAL) openroad -exit -no_init scripts/clock_gating_share.tcl || status=1; \
	ODB=$(FINAL) scripts/scan_shift_sim.sh || status=1; \
	ODB=$(FINAL) scripts/reset_xcheck.sh || status=1; \
	exit $$status

# RESULTS, SIGNOFF_RUN and VIEWS point the views at another run and folder
views:
	RESULTS="$(RESULTS)" SIGNOFF_RUN="$(SIGNOFF_RUN)" VIEWS="$(VIEWS)" scripts/views.sh

# every result from a clean checkout: release 1.0, the ECO of release 1.1 on its database, and the own checks and
# views of the ECO's database; a failure is reported after all parts have run
# The thread count is pinned, because the flow repeats exactly only at a fixed count.
ECO_FINAL = $(ECO_RESULTS)/6_final.odb
signoff: FLOW_CORES = 8
signoff: finish
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) eco && \
	signoff run $(ECO_CONFIG) --out build/signoff/eco -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks FINAL=$(ECO_FINAL) SIGNOFF_SPEF=build/signoff/eco/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) views RESULTS=$(ECO_RESULTS) SIGNOFF_RUN=build/signoff/eco VIEWS=build/views || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/eco
