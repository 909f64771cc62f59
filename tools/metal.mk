ifndef PROJECT
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

# metal-only change on the base's routed database
# METAL_BASE is the results folder of the routed base, and metal-src makes the patched
# design inputs in METAL_SRC, inside the repository.
METAL_BASE ?= $(RESULTS)
METAL_SRC ?= $(PROJECT)/build/metal/src
METAL_HOME ?= $(PROJECT)/build/metal
METAL_THREADS ?= 4
METAL_FREE_UM ?= 0
METAL_ROUTER ?= incremental
METAL_ROUTE_ROUNDS ?= 4
METAL_ROUTE_ITERATIONS ?= 10
METAL_FLOW = $(METAL_HOME)/flow
METAL_RESULTS = $(METAL_FLOW)/results/ihp-sg13g2/balcarce_cf/metal
METAL_CHECKS = $(METAL_HOME)/checks
METAL_SYNTH = $(METAL_CHECKS)/equiv/synth.v
METAL_SRC_PATH = $(patsubst $(PROJECT)/%,%,$(abspath $(METAL_SRC)))
METAL_SOURCE_FILES = $(shell python3 -c 'import json, sys; prefix = sys.argv[2] + "/"; \
	print(" ".join(f[len(prefix):] if f.startswith(prefix) else f for f in json.load(open(sys.argv[1]))["files"]))' \
	$(METAL_SRC)/design.json $(METAL_SRC_PATH) 2>/dev/null)
METAL_DESIGN_FILES = $(addprefix $(METAL_SRC_PATH)/,$(METAL_SOURCE_FILES))
METAL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(METAL_FLOW) \
	FLOW_VARIANT=metal OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(METAL_SYNTH) NUM_CORES=$(METAL_THREADS)
METAL_CHECK_VARIABLES = CHECKS=$(METAL_CHECKS) CHECK_THREADS=$(METAL_THREADS) LAYOUT_DEF=$(METAL_RESULTS)/final.def
METAL_LAYOUT_SCRIPTS = $(addprefix $(PROJECT)/scripts/,metal_stage.tcl metal_route.py metal_def.py metal_finish.tcl)

.PHONY: metal-held-route metal-compare-selftest metal-synth metal-db metal-timing metal-insertion metal-checks metal-compare

# synthesis of the changed rtl, with the stages for the equivalence check
$(METAL_SYNTH): $(addprefix $(PROJECT)/,$(METAL_DESIGN_FILES)) | metal-src
	$(MAKE) -f $(PROJECT)/tools/tools.mk CHECKS=$(METAL_CHECKS) CHECK_THREADS=$(METAL_THREADS) \
		DESIGN_FILES="$(METAL_DESIGN_FILES)" $@

metal-synth: $(METAL_SYNTH)

# edits on the base database, the touched nets routed with every other net held, the
# wiring spliced back, then the flow's final report and GDS
$(METAL_RESULTS)/final.def: $(METAL_BASE)/6_final.odb $(METAL_BASE)/final.def $(METAL_LAYOUT_SCRIPTS)
	rm -rf $(METAL_RESULTS) $(METAL_FLOW)/logs $(METAL_FLOW)/objects $(METAL_FLOW)/reports
	mkdir -p $(METAL_RESULTS)
	cd $(METAL_FLOW) && METAL_BASE=$(abspath $(METAL_BASE)) METAL_RESULTS=$(METAL_RESULTS) METAL_ROUTER=$(METAL_ROUTER) \
		$(LAYPNR) -threads $(METAL_THREADS) -exit $(PROJECT)/scripts/metal_stage.tcl > $(METAL_FLOW)/metal_stage.log 2>&1 \
		|| { grep -h 'ERROR\|Error' $(METAL_FLOW)/metal_stage.log | head -n 5; echo "metal stage failed, see $(METAL_FLOW)/metal_stage.log"; exit 1; }
	grep -h '^metal' $(METAL_FLOW)/metal_stage.log
	if [ "$(METAL_ROUTER)" = incremental ]; then \
		cp $(METAL_RESULTS)/metal_nets.txt $(METAL_RESULTS)/metal_routed_nets.txt; \
	else \
		$(MAKE) -C $(PROJECT) METAL_BASE=$(METAL_BASE) METAL_HOME=$(METAL_HOME) \
			METAL_THREADS=$(METAL_THREADS) METAL_FREE_UM=$(METAL_FREE_UM) METAL_ROUTE_ROUNDS=$(METAL_ROUTE_ROUNDS) \
			METAL_ROUTE_ITERATIONS=$(METAL_ROUTE_ITERATIONS) metal-held-route || exit 1; \
	fi
	cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(METAL_ORFS) do-6_report do-gds > $(METAL_FLOW)/final_report.log 2>&1 \
		|| { tail -n 20 $(METAL_FLOW)/final_report.log; exit 1; }
	cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	cp $(METAL_BASE)/final.def $(METAL_RESULTS)/base.def
	cp $(METAL_BASE)/spares.txt $(METAL_RESULTS)/spares.txt
	cd $(METAL_FLOW) && RESULTS_DIR=$(METAL_RESULTS) $(LAYPNR) -threads $(METAL_THREADS) -exit $(PROJECT)/flow/final_def.tcl > $(METAL_FLOW)/final_def.log 2>&1
	python3 $(PROJECT)/scripts/metal_def.py compare $(METAL_RESULTS)/base.def $(METAL_RESULTS)/final.def \
		$(METAL_RESULTS)/metal_routed_nets.txt $(METAL_RESULTS)/metal_rerouted.txt

metal-db: $(METAL_RESULTS)/final.def

# the base's components, special nets and pins unchanged, and only the touched nets rewired
metal-compare: $(METAL_RESULTS)/final.def
	python3 $(PROJECT)/scripts/metal_def.py compare $(METAL_RESULTS)/base.def $(METAL_RESULTS)/final.def \
		$(METAL_RESULTS)/metal_routed_nets.txt $(METAL_RESULTS)/metal_rerouted.txt

# the comparison must fail on a copy of the changed layout with one clock wire moved by a track
metal-compare-selftest: $(METAL_RESULTS)/final.def
	mkdir -p $(METAL_HOME)/selftest
	awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
		inside && /USE CLOCK/ && !done { clock = 1 } \
		inside && clock && !done && /ROUTED/ { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' \
		$(METAL_RESULTS)/final.def > $(METAL_HOME)/selftest/clock_moved.def
	python3 $(PROJECT)/scripts/metal_def.py compare $(METAL_RESULTS)/base.def $(METAL_HOME)/selftest/clock_moved.def \
		$(METAL_RESULTS)/metal_routed_nets.txt $(METAL_HOME)/selftest/rerouted.txt > $(METAL_HOME)/selftest/compare.log 2>&1; \
		status=$$?; grep -h 'clock net changed' $(METAL_HOME)/selftest/compare.log; \
		if [ $$status -eq 0 ]; then echo "metal compare selftest: the comparison passed a moved clock wire"; exit 1; fi
	@echo "metal compare selftest: the comparison failed as it must"

# insertion at both corners, the clock wires being held by the stage
metal-insertion: $(METAL_RESULTS)/final.def
	$(MAKE) -f $(PROJECT)/tools/tools.mk RUN=$(METAL_FLOW) RESULTS=$(METAL_RESULTS) THREADS=$(METAL_THREADS) flow-clock
	@grep -h 'PASS\|FAIL' $(METAL_FLOW)/clock_insertion.rpt | tail -n 2
	$(MAKE) -f $(PROJECT)/tools/tools.mk RUN=$(METAL_FLOW) RESULTS=$(METAL_RESULTS) THREADS=$(METAL_THREADS) flow-clock-fast
	@grep -h 'PASS\|FAIL' $(METAL_FLOW)/clock_insertion_fast.rpt | tail -n 2
	@sed -n '/^clock clk at/,/^sram lead/p' $(METAL_FLOW)/clock_insertion.rpt

# routed timing of the base and the change at both corners
metal-timing: $(METAL_RESULTS)/final.def
	for corner in slow fast; do \
		for side in base metal; do \
			results=$$([ $$side = base ] && echo $(abspath $(METAL_BASE)) || echo $(METAL_RESULTS)); \
			cd $(METAL_FLOW) && RESULTS_DIR=$$results TIMING_CORNER=$$corner TIMING_SDC=$(TIMING_SDC) \
				$(LAYPNR) -threads $(METAL_THREADS) -exit $(PROJECT)/flow/route_timing.tcl \
				> $(METAL_FLOW)/timing_$${side}_$$corner.rpt 2>&1 || exit 1; \
			echo "$$side $$corner: $$(grep -h '^worst slack\|^tns' $(METAL_FLOW)/timing_$${side}_$$corner.rpt | tr '\n' ' ')"; \
		done; \
	done

# reset simulation of the changed rtl, scan shift and equivalence of the changed layout
metal-checks: $(METAL_RESULTS)/final.def | metal-src
	$(MAKE) -f $(PROJECT)/tools/tools.mk $(METAL_CHECK_VARIABLES) RTL_ROOT=$(abspath $(METAL_SRC)) \
		DESIGN_FILES="$(METAL_SOURCE_FILES)" reset-x
	$(MAKE) -f $(PROJECT)/tools/tools.mk $(METAL_CHECK_VARIABLES) RTL_ROOT=$(abspath $(METAL_SRC)) \
		DESIGN_FILES="$(METAL_SOURCE_FILES)" scan-reentry
	$(MAKE) -f $(PROJECT)/tools/tools.mk $(METAL_CHECK_VARIABLES) scan-flush
	$(MAKE) -f $(PROJECT)/tools/tools.mk $(METAL_CHECK_VARIABLES) DESIGN_FILES="$(METAL_DESIGN_FILES)" equiv

# the touched nets routed with the other nets held, in rounds, spliced back and read in
metal-held-route:
	rm -f $(METAL_RESULTS)/metal_free_nets.txt
	for round in $$(seq 1 $(METAL_ROUTE_ROUNDS)); do \
		cd $(METAL_FLOW) && METAL_EDIT_DEF=$(METAL_RESULTS)/metal_edit.def METAL_NETS=$(METAL_RESULTS)/metal_nets.txt \
			METAL_ROUTED_DEF=$(METAL_RESULTS)/metal_routed.def METAL_ROUTED_NETS=$(METAL_RESULTS)/metal_routed_nets.txt \
			METAL_FREE_NETS=$(METAL_RESULTS)/metal_free_nets.txt METAL_NEXT_FREE=$(METAL_RESULTS)/metal_next_free.txt \
			METAL_FREE_UM=$(METAL_FREE_UM) METAL_THREADS=$(METAL_THREADS) METAL_ROUTE_ITERATIONS=$(METAL_ROUTE_ITERATIONS) \
			METAL_LOG=$(METAL_FLOW)/metal_route_$$round.log \
			$(OPENROAD) -python -no_splash -exit $(PROJECT)/scripts/metal_route.py > $(METAL_FLOW)/metal_route_$$round.log 2>&1; \
		status=$$?; \
		grep -h '^metal route\|Number of violations = ' $(METAL_FLOW)/metal_route_$$round.log | tail -n 4 | sed "s/^/round $$round: /"; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 3 ] || [ $$round -eq $(METAL_ROUTE_ROUNDS) ]; then \
			echo "metal route failed in round $$round, see $(METAL_FLOW)/metal_route_$$round.log"; exit 1; fi; \
		cat $(METAL_RESULTS)/metal_next_free.txt >> $(METAL_RESULTS)/metal_free_nets.txt; \
	done
	test ! -s $(METAL_RESULTS)/metal_route_drc.rpt || { echo "metal route: the router left violations, see $(METAL_RESULTS)/metal_route_drc.rpt"; exit 1; }
	python3 $(PROJECT)/scripts/metal_def.py splice $(METAL_RESULTS)/metal_edit.def $(METAL_RESULTS)/metal_routed.def \
		$(METAL_RESULTS)/metal_routed_nets.txt $(METAL_RESULTS)/metal_spliced.def
	cd $(METAL_FLOW) && METAL_RESULTS=$(METAL_RESULTS) $(LAYPNR) -threads $(METAL_THREADS) -exit \
		$(PROJECT)/scripts/metal_finish.tcl > $(METAL_FLOW)/metal_finish.log 2>&1 \
		|| { grep -h 'ERROR\|Error' $(METAL_FLOW)/metal_finish.log | head -n 5; echo "metal finish failed, see $(METAL_FLOW)/metal_finish.log"; exit 1; }
	grep -h '^metal antenna' $(METAL_FLOW)/metal_finish.log
