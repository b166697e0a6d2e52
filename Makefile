SHELL := /bin/bash
CONFIG := signoff/antlia_sce.toml
SIGNOFF_JOBS ?= 8

.PHONY: test ci model cases function early check-floorplan signoff views clean

# the README's test command
test: model
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

model:
	python3 model/test_sce_model.py

cases:
	python3 tests/gen_cases.py

include flow/flow.mk

PLACED := $(FLOW_WORK)/results/ihp-sg13g2/antlia_sce/base/3_place.odb

early: place
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/early -j $(SIGNOFF_JOBS)

check-floorplan: place
	ODB=$(PLACED) FLOW_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

ci: FLOW_CORES = 8
ci: test place early check-floorplan

signoff: finish
	signoff run $(CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/signoff build/flow
