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
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: flow-synth flow-floorplan flow-place flow-picture flow-timing flow-check flow-early

# synthesis
$(RUN_DIR)/rtl_files.txt: $(PROJECT)/design.json
	mkdir -p $(RUN_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(RUN_DIR)/synth.v: $(RTL_FILES) $(PROJECT)/tools/synth.tcl $(PROJECT)/constraints/flow.sdc
	mkdir -p $(RUN_DIR)
	cd $(PROJECT) && $(GATESYN) $(PROJECT)/tools/synth.tcl $@ $(abspath $(RTL_FILES)) $(PROJECT)/constraints/flow.sdc > $(RUN_DIR)/synth.log 2>&1

flow-synth: $(RUN_DIR)/synth.v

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
