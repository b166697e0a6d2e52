SHELL := /bin/bash
CONFIG := signoff/antlia_sce.toml
SIGNOFF_JOBS ?= 8

.PHONY: test ci ci-parts model cases early check-floorplan own-checks signoff release-1-0 release-1-1 release-1-2 release-1-3 \
	release-1-1-reset release-1-4 views clean

# the README's test command
test: model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

model:
	python3 model/test_sce_model.py

cases:
	python3 tests/gen_cases.py

include flow/flow.mk
include eco/antenna.mk
include eco/eco.mk
include eco/reset.mk
include grade115/grade.mk
include compact/compact.mk
include bist/bist.mk

PLACED := $(FLOW_WORK)/results/ihp-sg13g2/antlia_sce/base/3_place.odb

early: place
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/early -j $(SIGNOFF_JOBS)

check-floorplan: place
	ODB=$(PLACED) FLOW_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

# CI's parts run four at a time at four threads each: run on one after another at eight threads, the three flows
# through placement took 8 minutes each and the whole 35 minutes (CI at 5615f95).
ci:
	$(MAKE) -j4 --output-sync=target ci-parts FLOW_CORES=4 G115_CORES=4 COMPACT_CORES=4 SIGNOFF_JOBS=4

ci-parts: test eco-test sram-reset-test g115-function compact-function bist-function place early check-floorplan g115-early \
	compact-early compact-check-floorplan

FINAL := $(ANTENNA_RESULTS)/6_final.odb

# the project's own checks on the final database
# The clock report reads the sign-off run's extraction, which sees 0.06 ns more insertion than the flow's. The chip
# balances its tree to release 1.1's mean arrivals at the registers (run r15), so every macro is judged against them.
SIGNOFF_PARASITICS := build/signoff/full/parasitics
# the floorplan check reads the outline settings of this flow configuration, and the derivative's own settings
CHECK_FLOW_CONFIG := flow/config.mk
FLOORPLAN_SETTINGS :=
MEAN_SLOW := clk 2.226 cfg_clk 1.191
MEAN_FAST := clk 0.950 cfg_clk 0.503
# no SRAM access while the core reset is asserted, on macros that carry the repair
SRAM_RESET_CHECK := 1
own-checks:
	status=0; \
	ODB=$(FINAL) STAGE=final FLOW_CONFIG=$(CHECK_FLOW_CONFIG) FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS) \
		openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	ODB=$(FINAL) SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef MEAN_REFERENCE="$(MEAN_SLOW)" \
		openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	ODB=$(FINAL) SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef CORNER=fast MEAN_REFERENCE="$(MEAN_FAST)" \
		openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	ODB=$(FINAL) openroad -exit -no_init scripts/clock_gating_share.tcl || status=1; \
	ODB=$(FINAL) scripts/scan_shift_sim.sh || status=1; \
	ODB=$(FINAL) scripts/reset_xcheck.sh || status=1; \
	if [ -n "$(SRAM_RESET_CHECK)" ]; then ODB=$(FINAL) scripts/sram_reset_check.sh || status=1; fi; \
	exit $$status

# RESULTS, SIGNOFF_RUN and VIEWS point the views at another run and folder
views:
	RESULTS="$(RESULTS)" SIGNOFF_RUN="$(SIGNOFF_RUN)" VIEWS="$(VIEWS)" OCV_DERATE="$(OCV_DERATE)" FUNC_SDC="$(FUNC_SDC)" \
		scripts/views.sh

# every result from a clean checkout: release 1.0 with its antenna repair, the ECO of release 1.1 on its database, the 115 MHz grade, the
# compact derivative, the self-test release, and the own checks and views of release 1.1's, the grade's, the
# derivative's and the self-test release's databases; a failure is reported after all parts have run
# The thread counts are pinned, because the flow repeats exactly only at a fixed count: release 1.0's flow at 8
# threads and the self-test release's at 7 side by side, since the latter is the longest; once release 1.0's flow has
# ended, the grade's and the derivative's flows at 6 each beside release 1.0's antenna repair (4 threads), then
# release 1.0's sign-off beside the ECO (4), which starts from an extraction of its own. Run r24 ran
# the derivative's flow after the grade's, which made it the last to end (4 h 34 min from the start); its machine load
# stayed at 12 to 16 with 20 to 28 threads asked for, since a flow keeps its threads busy only in some steps. The
# grade's, the derivative's and the self-test release's sign-offs need release 1.1's final database for [frozen], so
# each starts once its flow and the ECO have ended (build/eco/flow.status), at 4 jobs, beside release 1.1's.
# Release 1.1's sign-off runs beside the repair's ECO and sign-off, since the ECO starts from an extraction of
# its own; in run r28 the sign-off of release 1.1 took about 1.5 hours at 4 jobs. Side logs:
# build/{g115,compact,bist}/flow.log and release.log, build/antenna/release.log and build/eco/release.log. Last, the self-test release's views are compared
# with release 1.1's for the integration notes (build/bist/reports/views_compare.txt).
ECO_FINAL = $(ECO_RESULTS)/6_final.odb
WAIT_FOR_ECO = while [ ! -f build/eco/flow.status ]; do sleep 30; done; test "$$(cat build/eco/flow.status)" = 0
signoff:
	mkdir -p build/g115 build/compact build/bist build/eco
	rm -f build/eco/flow.status build/*/flow.status build/*/release.status
	status=0; \
	( $(MAKE) bist-finish BIST_CORES=7 >build/bist/flow.log 2>&1; echo $$? >build/bist/flow.status; \
	  $(WAIT_FOR_ECO) && $(MAKE) release-1-4 SIGNOFF_JOBS=4 >build/bist/release.log 2>&1; \
	  echo $$? >build/bist/release.status ) & \
	bist=$$!; \
	$(MAKE) finish FLOW_CORES=8 || status=1; \
	( $(MAKE) g115-finish G115_CORES=6 >build/g115/flow.log 2>&1; echo $$? >build/g115/flow.status; \
	  $(WAIT_FOR_ECO) && $(MAKE) release-1-2 SIGNOFF_JOBS=4 >build/g115/release.log 2>&1; \
	  echo $$? >build/g115/release.status ) & \
	grade=$$!; \
	( $(MAKE) compact-finish COMPACT_CORES=6 >build/compact/flow.log 2>&1; echo $$? >build/compact/flow.status; \
	  $(WAIT_FOR_ECO) && $(MAKE) release-1-3 SIGNOFF_JOBS=4 >build/compact/release.log 2>&1; \
	  echo $$? >build/compact/release.status ) & \
	compact=$$!; \
	$(MAKE) antenna-eco || status=1; \
	mkdir -p build/antenna; \
	$(MAKE) release-1-0 >build/antenna/release.log 2>&1 & \
	base=$$!; \
	$(MAKE) eco; echo $$? >build/eco/flow.status; \
	test "$$(cat build/eco/flow.status)" = 0 || status=1; \
	$(MAKE) release-1-1 SIGNOFF_JOBS=4 >build/eco/release.log 2>&1 & \
	release=$$!; \
	$(MAKE) reset-eco SIGNOFF_JOBS=4 || status=1; \
	$(MAKE) release-1-1-reset SIGNOFF_JOBS=4 || status=1; \
	wait $$release || { status=1; echo "release failed: build/eco/release.log"; }; \
	wait $$base || { status=1; echo "release failed: build/antenna/release.log"; }; \
	wait $$bist $$grade $$compact; \
	for part in g115 compact bist; do \
		test "$$(cat build/$$part/flow.status)" = 0 || { status=1; echo "flow failed: build/$$part/flow.log"; }; \
		test "$$(cat build/$$part/release.status)" = 0 || { status=1; echo "release failed: build/$$part/release.log"; }; \
	done; \
	mkdir -p build/bist/reports; \
	python3 scripts/views_compare.py build/views build/views_bist >build/bist/reports/views_compare.txt || \
		{ status=1; echo "views compare failed (build/bist/reports/views_compare.txt)"; }; \
	tail -n 40 build/g115/release.log build/compact/release.log build/bist/release.log; \
	exit $$status

# release 1.0: the flow's layout with its antenna repair (eco/antenna.mk), run by make signoff before this target
release-1-0:
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) --record || status=1; \
	scripts/congestion_map.sh $(FLOW_WORK)/results/ihp-sg13g2/antlia_sce/base/5_1_grt.odb \
		build/reports/congestion_map.png || status=1; \
	scripts/strict_antenna.sh $(ANTENNA_RESULTS)/6_final.gds build/reports/antenna || status=1; \
	exit $$status

# Release 1.1 as released: its extraction is the start of the repair's ECO. The ECO's sub-make keeps the default
# of 4 threads, as in runs r15 and r16.
release-1-1:
	status=0; \
	signoff run $(ECO_CONFIG) --out build/signoff/eco -j $(SIGNOFF_JOBS) --record || status=1; \
	scripts/strict_antenna.sh $(ECO_RESULTS)/6_final.gds build/eco/reports/antenna || status=1; \
	exit $$status

# release 1.1 with the SRAM reset repair, which replaces it
release-1-1-reset:
	status=0; \
	signoff run $(RESET_CONFIG) --out build/signoff/reset -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks FINAL=$(RESET_RESULTS)/6_final.odb SIGNOFF_PARASITICS=build/signoff/reset/parasitics \
		|| status=1; \
	$(MAKE) views RESULTS=$(RESET_RESULTS) SIGNOFF_RUN=build/signoff/reset VIEWS=build/views || status=1; \
	scripts/strict_antenna.sh $(RESET_RESULTS)/6_final.gds build/reset/reports/antenna || status=1; \
	exit $$status

# The grade's slow-corner timing models carry the sign-off's 5% derate.
release-1-2:
	status=0; \
	$(MAKE) g115-pins g115-cases || status=1; \
	signoff run $(G115_CONFIG) --out build/signoff/g115 -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks FINAL=$(G115_RESULTS)/6_final.odb SIGNOFF_PARASITICS=build/signoff/g115/parasitics || status=1; \
	$(MAKE) views RESULTS=$(G115_RESULTS) SIGNOFF_RUN=build/signoff/g115 VIEWS=build/views_115 OCV_DERATE=0.05 \
		FUNC_SDC=constraints/func_115.sdc || status=1; \
	scripts/congestion_map.sh $(G115_RESULTS)/5_1_grt.odb build/g115/reports/congestion_map.png || status=1; \
	scripts/strict_antenna.sh $(G115_RESULTS)/6_final.gds build/g115/reports/antenna || status=1; \
	exit $$status

# The self-test release is judged as the grade is, at release 1.1's means; its timing models carry the 5% derate.
release-1-4:
	status=0; \
	$(MAKE) bist-cases || status=1; \
	signoff run $(BIST_CONFIG) --out build/signoff/bist -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks FINAL=$(BIST_RESULTS)/6_final.odb SIGNOFF_PARASITICS=build/signoff/bist/parasitics || status=1; \
	ODB=$(BIST_RESULTS)/6_final.odb bash bist/tb/run.sh build/bist/tb_routed || status=1; \
	$(MAKE) views RESULTS=$(BIST_RESULTS) SIGNOFF_RUN=build/signoff/bist VIEWS=build/views_bist OCV_DERATE=0.05 \
		|| status=1; \
	$(MAKE) bist-reports || status=1; \
	exit $$status

# The derivative is judged on its own outline settings and states its own clock arrivals; its timing models carry
# the 5% derate as the grade's do.
release-1-3:
	status=0; \
	$(MAKE) compact-cases || status=1; \
	signoff run $(COMPACT_CONFIG) --out build/signoff/compact -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks FINAL=$(COMPACT_RESULTS)/6_final.odb SIGNOFF_PARASITICS=build/signoff/compact/parasitics \
		MEAN_SLOW= MEAN_FAST= CHECK_FLOW_CONFIG=compact/config.mk FLOORPLAN_SETTINGS=compact/floorplan_check.tcl \
		|| status=1; \
	$(MAKE) views RESULTS=$(COMPACT_RESULTS) SIGNOFF_RUN=build/signoff/compact VIEWS=build/views_compact \
		OCV_DERATE=0.05 || status=1; \
	$(MAKE) compact-reports || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/antenna build/eco build/reset build/g115 build/compact build/bist build/dft
