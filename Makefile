SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/balcarce_cf.toml

RUN ?= build/flow/main
include tools/tools.mk
include eco/eco.mk
include metal/metal.mk
include tools/mutants/mutants.mk
include tools/eco.mk
include tools/metal.mk

.DEFAULT_GOAL := ci
.PHONY: ci cases model-test bench early place route check-floorplan layout-check signoff signoff-base signoff-eco \
	signoff-metal signoff-scripts eco-scripts metal-scripts eco-picture spare-picture insertion-fast ir-600

# generated test inputs (committed)
cases:
	$(PYTHON) model/gen_coef.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_edge_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# testbench, mutants and coverage on the rtl
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# layout through placement
place: flow-place

# clock tree, routing, fill and GDS
route: flow-route

early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/placed.def --out build/signoff/early

check-floorplan: flow-place
	$(MAKE) flow-check

# routed layout: router violations, opens, slack and electrical limits
layout-check: route
	$(SIGNOFF) run $(CONFIG) --only routing,slack,electrical --out build/signoff/layout

ci: model-test bench place early check-floorplan route checks layout-check

# complete sign-off, outside ci
# The three revisions are built first: the base to GDS, the engineering change and the
# metal-only change on the base's routed database, and the hand-off views of each, with
# their timing models read back at a small top. The
# sign-off command and the project's own scripts then run on the revisions side by side,
# two at a time with the cores shared between them, and the target fails if any of them
# failed. Each sign-off run holds up to about 13 GB and its DRC another 10, so three at
# once can exhaust 48 GB. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_CORES ?= 7
SIGNOFF_JOBS ?= 2
SIGNOFF_ARGS ?=
METAL_CONFIG ?= signoff/balcarce_cf_metal.toml
ECO_VIEWS = $(MAKE) views views-readback VIEWS_RUN=build/eco/flow VIEWS_REV=balcarce_cf_eco
METAL_VIEWS = $(MAKE) views views-readback VIEWS_RUN=build/metal/flow VIEWS_REV=balcarce_cf_metal
signoff:
	$(MAKE) route
	status=0; \
	$(MAKE) views views-readback || status=1; \
	$(MAKE) eco-db || status=1; \
	$(MAKE) metal-db metal-synth || status=1; \
	$(ECO_VIEWS) || status=1; \
	$(METAL_VIEWS) || status=1; \
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=target signoff-base signoff-eco signoff-metal || status=1; \
	echo "make signoff: sign-off command and own scripts on the three revisions $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
	exit $$status

# the command and the own scripts on one revision, on what is built
signoff-base:
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	echo "balcarce_cf: sign-off command and own scripts $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
	exit $$status

signoff-eco:
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/eco_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-scripts || status=1; \
	echo "balcarce_cf_eco: sign-off command and own scripts $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
	exit $$status

signoff-metal:
	status=0; \
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/metal_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) metal-scripts || status=1; \
	echo "balcarce_cf_metal: sign-off command and own scripts $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
	exit $$status

# the changed cells highlighted on the changed layout, and a close-up of the rounding
eco-picture: eco-count
	cd build/eco/flow && QT_QPA_PLATFORM=offscreen ROUTED_DEF=results/ihp-sg13g2/balcarce_cf/eco/final.def \
		CHANGED=$(abspath build/eco/changed_cells.txt) PICTURE=$(abspath build/eco/flow/eco_changed.png) \
		openroad -no_splash -gui -exit $(abspath scripts/eco_picture.tcl) > eco_picture.log 2>&1 \
		|| { tail -n 5 eco_picture.log; exit 1; }

# the spare clusters on the routed base, and on the metal-only change with the spares it took
spare-picture:
	mkdir -p build/pictures
	cd $(RUN) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(RESULTS)/final.def MANIFEST=$(RESULTS)/spares.txt \
		PICTURE=$(abspath build/pictures/spares_base.png) openroad -no_splash -gui -exit $(abspath scripts/spare_picture.tcl) \
		> $(abspath build/pictures/spares_base.log) 2>&1 || { tail -n 5 build/pictures/spares_base.log; exit 1; }
	cd $(RUN) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(METAL_RESULTS)/final.def MANIFEST=$(RESULTS)/spares.txt \
		USED=$(METAL_RESULTS)/metal_spares.txt PICTURE=$(abspath build/pictures/spares_metal.png) \
		openroad -no_splash -gui -exit $(abspath scripts/spare_picture.tcl) \
		> $(abspath build/pictures/spares_metal.log) 2>&1 || { tail -n 5 build/pictures/spares_metal.log; exit 1; }

# insertion at the fast corner, for the SRAM clock lead there
insertion-fast:
	mkdir -p build/insertion_fast
	cd build/insertion_fast && RESULTS_DIR=$(RESULTS) INSERTION_CORNER=fast \
		openroad -no_splash -exit -threads 4 $(abspath scripts/clock_insertion.tcl) > report.txt 2>&1 \
		|| { tail -n 5 report.txt; exit 1; }
	sed -n '/^clock clk at/,/^sram lead/p' build/insertion_fast/report.txt

# static drop with the chip's TopMetal2 straps at twice the assumed pitch
ir-600:
	mkdir -p build/ir600
	sed '/^# feed points where/,$$d' $(CONFIG) > build/ir600/balcarce_cf.toml
	python3 scripts/feed_points.py --pitch 600 $(RESULTS)/final.def >> build/ir600/balcarce_cf.toml
	$(SIGNOFF) run build/ir600/balcarce_cf.toml --only ir -j 4 --out build/signoff/ir600

# own scripts: floorplan and utilization, insertion delay and skew, reset, scan shift,
# equivalence, and the proofs of the surviving mutants
signoff-scripts:
	status=0; \
	mkdir -p build/signoff; \
	for target in check-floorplan flow-clock spare-check reset-x scan-flush equiv mutant-proofs; do \
		$(MAKE) $$target > build/signoff/$$target.log 2>&1 && echo "$$target: pass" || { echo "$$target: FAIL (build/signoff/$$target.log)"; status=1; }; \
	done; \
	exit $$status

# own scripts on the change: cell count and its self-test, insertion on the changed layout,
# reset of the changed rtl, scan shift and equivalence of the changed layout, and the
# routed timing of both revisions
eco-scripts:
	status=0; \
	mkdir -p build/signoff; \
	for target in eco-count eco-count-selftest eco-db eco-checks eco-timing; do \
		$(MAKE) $$target > build/signoff/$$target.log 2>&1 && echo "$$target: pass" || { echo "$$target: FAIL (build/signoff/$$target.log)"; status=1; }; \
	done; \
	exit $$status

# own scripts on the metal-only change: the layers and wires against the base, insertion at
# both corners, reset of the changed rtl, scan shift and equivalence of the changed layout,
# and the routed timing of both revisions
metal-scripts:
	status=0; \
	mkdir -p build/signoff; \
	for target in metal-compare metal-compare-selftest metal-insertion metal-checks metal-timing; do \
		$(MAKE) $$target > build/signoff/$$target.log 2>&1 && echo "$$target: pass" || { echo "$$target: FAIL (build/signoff/$$target.log)"; status=1; }; \
	done; \
	exit $$status
