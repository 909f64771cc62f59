SHELL := /bin/bash
.DELETE_ON_ERROR:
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
	signoff-metal signoff-command-base signoff-command-eco signoff-command-metal \
	own-scripts-base own-scripts-eco own-scripts-metal signoff-scripts eco-scripts metal-scripts eco-picture spare-picture insertion-fast ir-600 \
	power-table gate-picture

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

ci: model-test bench apb-reset apb-reset-selftest output-full output-full-selftest scan-reentry pin-check-selftest eco-edits-selftest place early check-floorplan route insertion-fast pin-check checks layout-check

# complete sign-off, outside ci
# The three revisions are built first: the base to GDS, the engineering change and the
# metal-only change on the base's routed database, and the hand-off views of each, with
# their timing models read back at a small top. Then two chains go side by side with the
# cores shared between them: the sign-off command on the base, the change and the
# metal-only change, one revision after another, and beside it the project's own scripts
# of each revision. The target fails if any of them failed. The command does not run on
# two revisions at once: each run holds up to 13 GB in its own process and about as much
# again in the DRC deck's sessions, and two runs together were stopped by the kernel's
# out-of-memory killer on the machine's 48 GB. SIGNOFF_ARGS=--record renews
# runs/signoff.csv. The logs are build/signoff/command-REVISION.log and
# build/signoff/scripts-REVISION.log.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
METAL_CONFIG ?= signoff/balcarce_cf_metal.toml
ECO_VIEWS = $(MAKE) views views-readback VIEWS_RUN=build/eco/flow VIEWS_REV=balcarce_cf_eco
METAL_VIEWS = $(MAKE) views views-readback VIEWS_RUN=build/metal/flow VIEWS_REV=balcarce_cf_metal
REVISIONS = base eco metal
revision_name_base = balcarce_cf
revision_name_eco = balcarce_cf_eco
revision_name_metal = balcarce_cf_metal
signoff_config_base = $(CONFIG)
signoff_config_eco = $(ECO_CONFIG)
signoff_config_metal = $(METAL_CONFIG)
signoff_out_base = full
signoff_out_eco = eco_full
signoff_out_metal = metal_full
own_scripts_base = signoff-scripts
own_scripts_eco = eco-scripts
own_scripts_metal = metal-scripts

signoff:
	$(MAKE) route
	status=0; \
	$(MAKE) views views-readback || status=1; \
	$(MAKE) eco-db || status=1; \
	$(MAKE) metal-db metal-synth || status=1; \
	$(ECO_VIEWS) || status=1; \
	$(METAL_VIEWS) || status=1; \
	mkdir -p build/signoff; \
	rm -f build/signoff/command-*.log build/signoff/scripts-*.log; \
	{ for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory signoff-command-$$revision > build/signoff/command-$$revision.log 2>&1; \
		echo "exit $$?" >> build/signoff/command-$$revision.log; \
	done; } & \
	commands=$$!; \
	for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory own-scripts-$$revision > build/signoff/scripts-$$revision.log 2>&1; \
		echo "exit $$?" >> build/signoff/scripts-$$revision.log; \
	done; \
	wait $$commands; \
	for revision in $(REVISIONS); do \
		for part in command scripts; do \
			log=build/signoff/$$part-$$revision.log; \
			grep -h '^SIGNOFF \|^[a-z-]*: \(pass\|FAIL\)' $$log; \
			tail -n 1 $$log | grep -qx 'exit 0' || { echo "$$part on $$revision FAILED, see $$log"; status=1; }; \
		done; \
	done; \
	echo "make signoff: sign-off command and own scripts on the three revisions $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
	exit $$status

# the command on one revision, on what is built
$(addprefix signoff-command-,$(REVISIONS)): signoff-command-%:
	$(SIGNOFF) run $(signoff_config_$*) -j $(SIGNOFF_CORES) --out build/signoff/$(signoff_out_$*) $(SIGNOFF_ARGS)

# the own scripts of one revision
$(addprefix own-scripts-,$(REVISIONS)): own-scripts-%:
	$(MAKE) --no-print-directory $(own_scripts_$*)

# the command and the own scripts on one revision, on what is built
signoff-base signoff-eco signoff-metal: signoff-%:
	status=0; \
	$(MAKE) signoff-command-$* || status=1; \
	$(MAKE) $(own_scripts_$*) || status=1; \
	echo "$(revision_name_$*): sign-off command and own scripts $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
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

# the registers behind the clock gates on the routed base, those of release 1.1 and the new ones
gate-picture:
	mkdir -p build/pictures
	cd $(RUN) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(RESULTS)/final.def PICTURE=$(abspath build/pictures/gates_base.png) \
		openroad -no_splash -gui -exit $(abspath scripts/gate_picture.tcl) > $(abspath build/pictures/gates_base.log) 2>&1 \
		|| { tail -n 5 build/pictures/gates_base.log; exit 1; }
	grep '^gate picture' build/pictures/gates_base.log

# insertion at the fast corner, for the SRAM clock lead there
insertion-fast: flow-clock-fast

# static drop with the chip's TopMetal2 straps at twice the assumed pitch
ir-600:
	mkdir -p build/ir600
	sed '/^# feed points where/,$$d' $(CONFIG) > build/ir600/balcarce_cf.toml
	python3 scripts/feed_points.py --pitch 600 $(RESULTS)/final.def >> build/ir600/balcarce_cf.toml
	$(SIGNOFF) run build/ir600/balcarce_cf.toml --only ir -j 4 --out build/signoff/ir600

# own scripts: floorplan and utilization, insertion delay and skew at both corners, spare
# cells, pins against the committed pin list and the failing self-test of that compare, reset,
# APB transfers across resets and the failing self-test of that bench, the output FIFO's fill
# and its failing self-test, shift entered with data in flight and the resets after it, scan
# shift, equivalence, and the proofs of the surviving mutants
signoff-scripts:
	status=0; \
	mkdir -p build/signoff; \
	for target in check-floorplan flow-clock flow-clock-fast spare-check pin-check pin-check-selftest reset-x apb-reset apb-reset-selftest output-full output-full-selftest scan-reentry scan-flush equiv mutant-proofs; do \
		$(MAKE) $$target > build/signoff/$$target.log 2>&1 && echo "$$target: pass" || { echo "$$target: FAIL (build/signoff/$$target.log)"; status=1; }; \
	done; \
	exit $$status

# own scripts on the change: cell count and its self-test, the edit generator's self-test,
# insertion at both corners on the changed layout, reset and shift re-entry of the changed
# rtl, scan shift and equivalence of the changed layout, and the routed timing of both
# revisions
eco-scripts:
	status=0; \
	mkdir -p build/signoff; \
	for target in eco-count eco-count-selftest eco-edits-selftest eco-db eco-checks eco-timing; do \
		$(MAKE) $$target > build/signoff/$$target.log 2>&1 && echo "$$target: pass" || { echo "$$target: FAIL (build/signoff/$$target.log)"; status=1; }; \
	done; \
	exit $$status

# own scripts on the metal-only change: the layers and wires against the base, insertion at
# both corners, reset and shift re-entry of the changed rtl, scan shift and equivalence of the
# changed layout, and the routed timing of both revisions
metal-scripts:
	status=0; \
	mkdir -p build/signoff; \
	for target in metal-compare metal-compare-selftest metal-insertion metal-checks metal-timing; do \
		$(MAKE) $$target > build/signoff/$$target.log 2>&1 && echo "$$target: pass" || { echo "$$target: FAIL (build/signoff/$$target.log)"; status=1; }; \
	done; \
	exit $$status

# power of the workload by class, unit and register group, over the whole run and over the
# table load and the traffic alone, on the routed layout
# The two phases are windows of the same run, at the times that power-phases reads off the rtl.
POWER_TABLE = build/power
POWER_CONFIG ?= $(CONFIG)
POWER_NETLIST ?= $(RESULTS)/6_final.v
power-table: power-phases
	mkdir -p $(POWER_TABLE)
	phases=$(POWER_PHASES)/phases.txt; \
	load_from=$$(awk '/first_coef_write_ns/ {print $$5}' $$phases); load_to=$$(awk '/last_coef_write_ns/ {print $$7}' $$phases); \
	traffic_from=$$(awk '/first_beat_ns/ {print $$5}' $$phases); traffic_to=$$(awk '/last_word_ns/ {print $$5}' $$phases); \
	[ -n "$$load_from" ] && [ -n "$$load_to" ] && [ -n "$$traffic_from" ] && [ -n "$$traffic_to" ] \
		|| { echo "power table: phase times missing from $$phases"; exit 1; }; \
	for window in load:$$load_from:$$load_to traffic:$$traffic_from:$$traffic_to; do \
		IFS=: read name from to <<< "$$window"; \
		sed "s/^\[power.sources\]/[power]\nfrom_ns = $$from\nto_ns = $$to\n\n[power.sources]/" $(POWER_CONFIG) \
			> $(POWER_TABLE)/$$(basename $(POWER_CONFIG) .toml)_$$name.toml; \
		grep -q "^from_ns = $$from" $(POWER_TABLE)/$$(basename $(POWER_CONFIG) .toml)_$$name.toml \
			|| { echo "power table: no [power.sources] table to window in $(POWER_CONFIG)"; exit 1; }; \
	done
	status=0; \
	$(SIGNOFF) run $(POWER_CONFIG) --only power -j 4 --out build/signoff/power_whole > $(POWER_TABLE)/whole.log 2>&1 & whole=$$!; \
	for name in load traffic; do \
		$(SIGNOFF) run $(POWER_TABLE)/$$(basename $(POWER_CONFIG) .toml)_$$name.toml --only power -j 4 \
			--out build/signoff/power_$$name > $(POWER_TABLE)/$$name.log 2>&1 & \
	done; \
	wait $$whole || status=1; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h '^figures\|note: activity is counted' $(POWER_TABLE)/whole.log $(POWER_TABLE)/load.log $(POWER_TABLE)/traffic.log; \
	[ $$status -eq 0 ] || { echo "power table: a power run failed, see $(POWER_TABLE)/*.log"; exit 1; }
	python3 scripts/power_table.py $(POWER_NETLIST) whole=build/signoff/power_whole load=build/signoff/power_load \
		traffic=build/signoff/power_traffic > $(POWER_TABLE)/table.txt
	cat $(POWER_TABLE)/table.txt $(POWER_PHASES)/phases.txt
