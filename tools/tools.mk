GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PROJECT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))

# run folder and its inputs
RUN ?= build/flow/main
THREADS ?= 8
RUN_DIR = $(abspath $(RUN))
RESULTS = $(RUN_DIR)/results/ihp-sg13g2/balcarce_cf/base
RTL_FILES ?= $(RUN_DIR)/rtl_files.txt
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(RUN_DIR) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(RUN_DIR)/synth.v NUM_CORES=$(THREADS) \
	TOOL_SETTINGS_TCL=$(PROJECT)/tools/pnr_settings.tcl \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: spare-check flow-synth synth-units flow-floorplan flow-place flow-picture flow-timing flow-check flow-early \
	flow-cts flow-grt flow-route flow-close flow-route-timing flow-route-picture flow-clock flow-clock-fast

# synthesis
$(RUN_DIR)/rtl_files.txt: $(PROJECT)/design.json
	mkdir -p $(RUN_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# the sources themselves too, so that a changed RTL file is synthesized again
RTL_SOURCES ?= $(addprefix $(PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(PROJECT)/design.json))
$(RUN_DIR)/synth.v: $(RTL_FILES) $(RTL_SOURCES) $(PROJECT)/tools/synth.tcl $(PROJECT)/constraints/flow.sdc
	mkdir -p $(RUN_DIR)
	cd $(PROJECT) && $(GATESYN) $(PROJECT)/tools/synth.tcl $@ $(abspath $(RTL_FILES)) $(PROJECT)/constraints/flow.sdc > $(RUN_DIR)/synth.log 2>&1

flow-synth: $(RUN_DIR)/synth.v

# standard cells by unit
# The count of a module in the cell report includes its SRAMs, so they are taken off here.
synth-units: $(RTL_FILES)
	mkdir -p $(RUN_DIR)/units
	cd $(PROJECT) && $(GATESYN) $(PROJECT)/tools/synth_units.tcl $(RUN_DIR)/units/synth.v $(abspath $(RTL_FILES)) \
		$(PROJECT)/constraints/flow.sdc > $(RUN_DIR)/units/synth.log 2>&1
	awk '/^=== /{module = $$2} / cells$$/{cells[module] = $$1} /RM_IHPSG13/{macros[module] = $$1} \
		END{for (module in cells) printf "%-22s %8d\n", module, cells[module] - macros[module]}' \
		$(RUN_DIR)/units/synth.cells.txt | sort > $(RUN_DIR)/units/units.txt
	cat $(RUN_DIR)/units/units.txt

# the stock flow takes the netlist as it is
$(RESULTS)/1_2_yosys.v: $(RUN_DIR)/synth.v $(PROJECT)/constraints/flow.sdc
	mkdir -p $(RESULTS)
	cp $(RUN_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(PROJECT)/constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc

flow-floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

flow-place: $(RESULTS)/1_2_yosys.v
	$(ORFS) place
	$(MAKE) -f $(PROJECT)/tools/tools.mk RUN=$(RUN) flow-timing flow-picture

flow-timing:
	cd $(RUN_DIR) && RESULTS_DIR=$(RESULTS) $(LAYPNR) -exit $(PROJECT)/flow/timing.tcl > $(RUN_DIR)/placed_timing.rpt 2>&1

flow-picture:
	cd $(RUN_DIR) && QT_QPA_PLATFORM=offscreen PLACED_DEF=$(RESULTS)/placed.def PICTURE=$(RUN_DIR)/placed.png \
		$(OPENROAD) -no_splash -gui -exit $(PROJECT)/flow/picture.tcl > $(RUN_DIR)/picture.log 2>&1

flow-check:
	PLACED_DEF=$(RESULTS)/placed.def FLOW_CONFIG=$(PROJECT)/flow/config.mk \
		$(OPENROAD) -no_splash -exit $(PROJECT)/scripts/check_floorplan.tcl

flow-early:
	cd $(PROJECT) && signoff run signoff/balcarce_cf.toml --early $(RESULTS)/placed.def

# own checks: reset simulation, scan shift and equivalence
include $(PROJECT)/tools/checks.mk

# clock tree, global and detailed routing, fill, GDS
# Global routing stops on overflow, so detailed routing starts only from a clean global route.
flow-cts: $(RESULTS)/1_2_yosys.v
	$(ORFS) cts

flow-grt: flow-cts
	$(ORFS) grt

flow-route: flow-grt
	$(ORFS) route
	$(ORFS) finish
	$(MAKE) -f $(PROJECT)/tools/tools.mk RUN=$(RUN) flow-close
	cd $(RUN_DIR) && RESULTS_DIR=$(RESULTS) $(LAYPNR) -exit $(PROJECT)/flow/final_def.tcl > $(RUN_DIR)/final_def.log 2>&1
	$(MAKE) -f $(PROJECT)/tools/tools.mk RUN=$(RUN) flow-route-timing flow-route-picture flow-clock

TIMING_SDC ?= $(PROJECT)/constraints/func.sdc

# closure round on the routed database, then the flow's final report and GDS of its result
flow-close:
	cd $(RUN_DIR) && RESULTS_DIR=$(RESULTS) CLOSE_SDC=$(TIMING_SDC) $(LAYPNR) -threads $(THREADS) -exit \
		$(PROJECT)/flow/close_stage.tcl > $(RUN_DIR)/close_stage.log 2>&1 \
		|| { grep -h 'ERROR\|Error' $(RUN_DIR)/close_stage.log | head -n 5; echo "closure round failed, see $(RUN_DIR)/close_stage.log"; exit 1; }
	grep -h '^closure round \|^worst slack\|^tns' $(RUN_DIR)/close_stage.log
	$(ORFS) do-6_report do-gds > $(RUN_DIR)/close_report.log 2>&1 || { tail -n 20 $(RUN_DIR)/close_report.log; exit 1; }

flow-route-timing:
	for corner in slow fast; do \
		cd $(RUN_DIR) && RESULTS_DIR=$(RESULTS) TIMING_CORNER=$$corner TIMING_SDC=$(TIMING_SDC) $(LAYPNR) -threads $(THREADS) -exit \
			$(PROJECT)/flow/route_timing.tcl > $(RUN_DIR)/routed_timing_$$corner.rpt 2>&1 || exit 1; \
	done

flow-route-picture:
	cd $(RUN_DIR) && QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(RESULTS)/final.def PICTURE=$(RUN_DIR)/routed.png \
		$(OPENROAD) -no_splash -gui -exit $(PROJECT)/flow/route_picture.tcl > $(RUN_DIR)/route_picture.log 2>&1

# insertion at the slow corner on the routed layout, on maximum RC
INSERTION_CAP_NS ?= 3.0
flow-clock:
	cd $(RUN_DIR) && RESULTS_DIR=$(RESULTS) INSERTION_CAP_NS=$(INSERTION_CAP_NS) \
		$(OPENROAD) -no_splash -exit -threads $(THREADS) $(PROJECT)/scripts/clock_insertion.tcl \
		> $(RUN_DIR)/clock_insertion.rpt 2>&1 || (tail -5 $(RUN_DIR)/clock_insertion.rpt; exit 1)

# insertion at the fast corner, for the SRAM clock lead there
flow-clock-fast:
	cd $(RUN_DIR) && RESULTS_DIR=$(RESULTS) INSERTION_CAP_NS=$(INSERTION_CAP_NS) INSERTION_CORNER=fast \
		$(OPENROAD) -no_splash -exit -threads $(THREADS) $(PROJECT)/scripts/clock_insertion.tcl \
		> $(RUN_DIR)/clock_insertion_fast.rpt 2>&1 || (tail -5 $(RUN_DIR)/clock_insertion_fast.rpt; exit 1)
	@sed -n '/^clock clk at/,/^sram lead/p' $(RUN_DIR)/clock_insertion_fast.rpt
include $(PROJECT)/tools/views.mk

# spare cells kept after every stage, their clock leaves on the routed layout, and the check
# failing once on a database with a spare flop removed
SPARE_STAGES ?= 3_place 4_cts 5_1_grt 5_route 6_final
spare-check:
	status=0; \
	for stage in $(SPARE_STAGES); do \
		cd $(RUN_DIR) && SPARE_DB=$(RESULTS)/$$stage.odb SPARE_MANIFEST=$(RESULTS)/spares.txt \
			$(if $(SPARE_LEAVES),SPARE_LEAVES=1) $(LAYPNR) -exit $(PROJECT)/scripts/spare_check.tcl \
			> $(RUN_DIR)/spare_check_$$stage.log 2>&1 || status=1; \
		grep -h '^spare check\|^  ' $(RUN_DIR)/spare_check_$$stage.log; \
	done; \
	cd $(RUN_DIR) && SPARE_DB=$(RESULTS)/6_final.odb SPARE_MANIFEST=$(RESULTS)/spares.txt SPARE_SELFTEST=1 \
		$(LAYPNR) -exit $(PROJECT)/scripts/spare_check.tcl > $(RUN_DIR)/spare_check_selftest.log 2>&1 \
		&& { echo "spare check selftest: the check passed a database without a spare flop"; status=1; } \
		|| echo "spare check selftest: $$(grep -h '^spare check: FAIL' $(RUN_DIR)/spare_check_selftest.log)"; \
	exit $$status

# one setup path of a routed layout at the slow corner, with the places of its cells, the
# port's place and the centroids of units and spare clusters; run on two layouts to compare them
TRACE_FROM ?= pwr_ready
TRACE_TO ?= u_output.g_block[1].memory[4][4]$$_SDFFE_PP0P_/D
TRACE_GROUP ?= u_output.* u_apb.* u_iq_input.* spare_output_* spare_counters_* spare_apb_*
TRACE_OUT ?= $(RUN_DIR)/path_trace
.PHONY: path-trace
path-trace:
	mkdir -p $(TRACE_OUT)
	cd $(TRACE_OUT) && FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(RESULTS) TIMING_CORNER=slow TIMING_SDC=$(TIMING_SDC) \
		FROM='$(TRACE_FROM)' TO='$(TRACE_TO)' GROUP='$(TRACE_GROUP)' PATH_REPORT=$(TRACE_OUT)/path.rpt \
		$(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/scripts/path_trace.tcl > $(TRACE_OUT)/path_trace.log 2>&1 \
		|| { tail -n 5 $(TRACE_OUT)/path_trace.log; exit 1; }
	grep -h '^cell \|^port \|^group \|slack (' $(TRACE_OUT)/path_trace.log

# failing setup endpoints of a routed layout by class, with each macro's read path and its
# clock arrivals (the speed grade's measurement); SPEED_SDC names the constraints to time with
SPEED_SDC ?= $(TIMING_SDC)
SPEED_CORNER ?= slow
SPEED_LIMIT ?= 0.0
SPEED_OUT ?= $(RUN_DIR)/speed_table
.PHONY: speed-table
speed-table:
	mkdir -p $(SPEED_OUT)
	cd $(SPEED_OUT) && FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(RESULTS) TIMING_CORNER=$(SPEED_CORNER) TIMING_SDC=$(SPEED_SDC) \
		SLACK_LIMIT=$(SPEED_LIMIT) SPEED_TABLE=$(SPEED_OUT)/speed_$(SPEED_CORNER).txt \
		$(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/scripts/speed_table.tcl > $(SPEED_OUT)/speed_$(SPEED_CORNER).log 2>&1 \
		|| { tail -n 5 $(SPEED_OUT)/speed_$(SPEED_CORNER).log; exit 1; }
	sed -n '/^class /,/^all /p;/^read /p;/^plan /p' $(SPEED_OUT)/speed_$(SPEED_CORNER).txt

# the routed layout's signal pins against the committed pin list, and the same compare with
# one pin of the list moved by 5 um, which must fail
PIN_CHECK_OUT ?= $(RUN_DIR)/pin_check
.PHONY: pin-check pin-check-selftest
pin-check:
	mkdir -p $(PIN_CHECK_OUT)
	ROUTED_ODB=$(RESULTS)/6_final.odb PIN_ORDER=$(PIN_CHECK_OUT)/pins.csv $(LAYPNR) -threads $(THREADS) -exit \
		$(PROJECT)/scripts/pin_order.tcl > $(PIN_CHECK_OUT)/pin_order.log 2>&1 \
		|| { tail -n 5 $(PIN_CHECK_OUT)/pin_order.log; exit 1; }
	python3 $(PROJECT)/scripts/check_pins.py $(PROJECT)/scripts/pin_order.csv $(PIN_CHECK_OUT)/pins.csv

pin-check-selftest:
	mkdir -p $(PIN_CHECK_OUT)
	awk -F, -v OFS=, '$$1 == "pwr_ready" { $$8 += 5; $$10 += 5 } { print }' $(PROJECT)/scripts/pin_order.csv \
		> $(PIN_CHECK_OUT)/moved.csv
	! cmp -s $(PROJECT)/scripts/pin_order.csv $(PIN_CHECK_OUT)/moved.csv || { echo "pin check selftest: nothing moved"; exit 1; }
	if python3 $(PROJECT)/scripts/check_pins.py $(PROJECT)/scripts/pin_order.csv $(PIN_CHECK_OUT)/moved.csv; then \
		echo "PIN CHECK SELFTEST FAIL: a moved pin passed"; exit 1; fi
	@echo "PIN CHECK SELFTEST PASS: the moved pin failed the check"
