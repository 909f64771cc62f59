ifndef PROJECT
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

# engineering change on the base's routed database
# ECO_BASE is the results folder of the routed base, and eco-src makes the patched
# design inputs in ECO_SRC, which must lie inside the repository. Its design.json may list
# the sources from the repository's top or from its own folder.
ECO_BASE ?= $(RESULTS)
ECO_SRC ?= $(PROJECT)/build/eco/src
ECO_HOME ?= $(PROJECT)/build/eco
ECO_THREADS ?= 4
ECO_FLOW = $(ECO_HOME)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/balcarce_cf/eco
ECO_CHECKS = $(ECO_HOME)/checks
ECO_SYNTH = $(ECO_CHECKS)/equiv/synth.v
ECO_EDITS = $(ECO_HOME)/edits.tcl
ECO_STAGE ?= $(PROJECT)/scripts/eco_stage.tcl
ECO_SRC_PATH = $(patsubst $(PROJECT)/%,%,$(abspath $(ECO_SRC)))
ECO_SOURCE_FILES = $(shell python3 -c 'import json, sys; prefix = sys.argv[2] + "/"; \
	print(" ".join(f[len(prefix):] if f.startswith(prefix) else f for f in json.load(open(sys.argv[1]))["files"]))' \
	$(ECO_SRC)/design.json $(ECO_SRC_PATH) 2>/dev/null)
ECO_DESIGN_FILES = $(addprefix $(ECO_SRC_PATH)/,$(ECO_SOURCE_FILES))
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(ECO_FLOW) \
	FLOW_VARIANT=eco OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(ECO_SYNTH) NUM_CORES=$(ECO_THREADS)
ECO_CHECK_VARIABLES = CHECKS=$(ECO_CHECKS) CHECK_THREADS=$(ECO_THREADS) LAYOUT_DEF=$(ECO_RESULTS)/final.def

.PHONY: eco-synth eco-edits eco-edits-selftest eco-db eco-timing eco-count eco-count-selftest eco-checks

# synthesis of the changed rtl, with the stages for the equivalence check
$(ECO_SYNTH): $(addprefix $(PROJECT)/,$(ECO_DESIGN_FILES)) | eco-src
	$(MAKE) -f $(PROJECT)/tools/tools.mk CHECKS=$(ECO_CHECKS) CHECK_THREADS=$(ECO_THREADS) \
		DESIGN_FILES="$(ECO_DESIGN_FILES)" $@

eco-synth: $(ECO_SYNTH)

# edit list from the base netlist and the changed one
$(ECO_EDITS): $(ECO_SYNTH) $(ECO_BASE)/6_final.v $(PROJECT)/scripts/eco_edits.py
	python3 $(PROJECT)/scripts/eco_edits.py --base $(ECO_BASE)/6_final.v --changed $(ECO_SYNTH) \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --out $@

eco-edits: $(ECO_EDITS)

# the generator offered a strobe that agrees on every random pattern but decodes another
# address, which it must refuse
eco-edits-selftest:
	python3 $(PROJECT)/scripts/eco_edits.py $(addprefix --liberty ,$(ECO_LIBERTY)) --selftest $(ECO_HOME)/edits_selftest

# edits, placement and routing on the base database, then the flow's final report and GDS
$(ECO_RESULTS)/final.def: $(ECO_EDITS) $(ECO_BASE)/6_final.odb $(ECO_STAGE)
	rm -rf $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/objects $(ECO_FLOW)/reports
	mkdir -p $(ECO_RESULTS)
	cd $(ECO_FLOW) && ECO_BASE=$(abspath $(ECO_BASE)) ECO_RESULTS=$(ECO_RESULTS) ECO_EDITS=$(ECO_EDITS) \
		$(LAYPNR) -threads $(ECO_THREADS) -exit $(ECO_STAGE) > $(ECO_FLOW)/eco_stage.log 2>&1 \
		|| { grep -h 'ERROR\|Error' $(ECO_FLOW)/eco_stage.log | head -n 5; echo "eco stage failed, see $(ECO_FLOW)/eco_stage.log"; exit 1; }
	grep -h '^eco \|ECO-0010' $(ECO_FLOW)/eco_stage.log
	grep -h 'Number of violations = ' $(ECO_FLOW)/eco_stage.log | tail -n 1
	$(ECO_ORFS) do-6_report do-gds > $(ECO_FLOW)/final_report.log 2>&1 \
		|| { tail -n 20 $(ECO_FLOW)/final_report.log; exit 1; }
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_BASE)/final.def $(ECO_RESULTS)/base.def
	cd $(ECO_FLOW) && RESULTS_DIR=$(ECO_RESULTS) $(LAYPNR) -threads $(ECO_THREADS) -exit $(PROJECT)/flow/final_def.tcl > $(ECO_FLOW)/final_def.log 2>&1

eco-db: $(ECO_RESULTS)/final.def
	$(MAKE) -f $(PROJECT)/tools/tools.mk RUN=$(ECO_FLOW) RESULTS=$(ECO_RESULTS) THREADS=$(ECO_THREADS) flow-clock
	@grep -h 'PASS\|FAIL' $(ECO_FLOW)/clock_insertion.rpt | tail -n 2
	$(MAKE) -f $(PROJECT)/tools/tools.mk RUN=$(ECO_FLOW) RESULTS=$(ECO_RESULTS) THREADS=$(ECO_THREADS) flow-clock-fast
	@grep -h 'PASS\|FAIL' $(ECO_FLOW)/clock_insertion_fast.rpt | tail -n 2

# routed timing of the base and the change at both corners
eco-timing: $(ECO_RESULTS)/final.def
	for corner in slow fast; do \
		for side in base eco; do \
			results=$$([ $$side = base ] && echo $(abspath $(ECO_BASE)) || echo $(ECO_RESULTS)); \
			cd $(ECO_FLOW) && RESULTS_DIR=$$results TIMING_CORNER=$$corner TIMING_SDC=$(TIMING_SDC) \
				$(LAYPNR) -threads $(ECO_THREADS) -exit $(PROJECT)/flow/route_timing.tcl \
				> $(ECO_FLOW)/timing_$${side}_$$corner.rpt 2>&1 || exit 1; \
			echo "$$side $$corner: $$(grep -h '^worst slack\|^tns' $(ECO_FLOW)/timing_$${side}_$$corner.rpt | tr '\n' ' ')"; \
		done; \
	done

# cells added, removed, moved or resized against the base
eco-count: $(ECO_RESULTS)/final.def
	python3 $(PROJECT)/scripts/eco_count.py $(ECO_RESULTS)/base.def $(ECO_RESULTS)/final.def \
		--list $(ECO_HOME)/changed_cells.txt

# the count must fail on a layout with 301 cells moved by one site
eco-count-selftest: $(ECO_RESULTS)/final.def
	mkdir -p $(ECO_HOME)/selftest
	awk '/^END COMPONENTS/ { inside = 0 } \
		inside && moved < 301 && $$3 !~ /^sg13g2_fill_/ && $$5 == "PLACED" { $$7 += 480; moved++ } \
		/^COMPONENTS/ { inside = 1 } { print }' $(ECO_RESULTS)/final.def > $(ECO_HOME)/selftest/moved_301.def
	python3 $(PROJECT)/scripts/eco_count.py $(ECO_RESULTS)/final.def $(ECO_HOME)/selftest/moved_301.def \
		> $(ECO_HOME)/selftest/count.log 2>&1; status=$$?; cat $(ECO_HOME)/selftest/count.log; \
		if [ $$status -ne 1 ] || ! grep -q '^ECO COUNT FAIL: 301 cells changed' $(ECO_HOME)/selftest/count.log; then \
			echo "eco count selftest: the count passed a layout with 301 moved cells"; exit 1; fi
	@echo "eco count selftest: the count failed as it must"

# reset simulation of the changed rtl, scan shift and equivalence of the changed layout
eco-checks: $(ECO_RESULTS)/final.def | eco-src
	$(MAKE) -f $(PROJECT)/tools/tools.mk $(ECO_CHECK_VARIABLES) RTL_ROOT=$(abspath $(ECO_SRC)) \
		DESIGN_FILES="$(ECO_SOURCE_FILES)" reset-x
	$(MAKE) -f $(PROJECT)/tools/tools.mk $(ECO_CHECK_VARIABLES) RTL_ROOT=$(abspath $(ECO_SRC)) \
		DESIGN_FILES="$(ECO_SOURCE_FILES)" scan-reentry
	$(MAKE) -f $(PROJECT)/tools/tools.mk $(ECO_CHECK_VARIABLES) scan-flush
	$(MAKE) -f $(PROJECT)/tools/tools.mk $(ECO_CHECK_VARIABLES) DESIGN_FILES="$(ECO_DESIGN_FILES)" equiv
