ifndef PROJECT
PROJECT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
endif
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
VIEWS_PYTHON ?= python3

# routed database and revision
# VIEWS_RUN is a folder that holds 6_final.odb and 6_final.gds, or a flow run whose results
# folder holds exactly one such pair.
VIEWS_RUN ?= build/flow/main
VIEWS_REV ?= balcarce_cf
VIEWS_THREADS ?= 2
VIEWS_FOUND = $(wildcard $(abspath $(VIEWS_RUN))/6_final.odb $(abspath $(VIEWS_RUN))/results/ihp-sg13g2/balcarce_cf/*/6_final.odb)
VIEWS_DB = $(patsubst %/,%,$(dir $(firstword $(VIEWS_FOUND))))
VIEWS_DIR = $(PROJECT)/build/views/$(VIEWS_REV)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW = $(VIEWS_DIR)/$(VIEWS_REV)
PIN_ORDER_FILE = $(PROJECT)/scripts/pin_order.csv

# views_step NAME,OUTPUTS,COMMAND runs COMMAND in the work folder with its log there. When the
# command fails, or leaves an output missing or empty, the outputs are removed and the log's
# end is shown.
views_step = cd $(VIEWS_WORK) && rm -f $(2) && { { $(3); } > $(1).log 2>&1 || \
	{ tail -n 15 $(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; rm -f $(2); exit 1; }; } && \
	for file in $(2); do test -s $$file || { echo "views: $(1) left $$file missing or empty"; rm -f $(2); exit 1; }; done

.PHONY: views pin-order views-source

views: $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(VIEW)_pins.csv $(VIEW)_slow.spef $(VIEW)_fast.spef \
		$(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEWS_WORK)/lef_check.pass
	@for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@echo "views of $(VIEWS_REV) from $(VIEWS_DB):"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(filter-out $(VIEWS_WORK)/%,$^)) | awk '{ printf "  %-28s %11d bytes\n", $$9, $$5 }'

# source database
# The stamp changes only when the database or its GDS does, so that views of another run or
# revision are never taken for current.
$(VIEWS_WORK)/source.txt: views-source
	@mkdir -p $(VIEWS_WORK)
	@test $(words $(VIEWS_FOUND)) -eq 1 || \
		{ echo "views: $(words $(VIEWS_FOUND)) routed databases (6_final.odb) under $(VIEWS_RUN), one is needed"; exit 1; }
	@for file in $(VIEWS_DB)/6_final.odb $(VIEWS_DB)/6_final.gds; do \
		test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@stat -L -c '%n %s %Y' $(VIEWS_DB)/6_final.odb $(VIEWS_DB)/6_final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# abstract, netlists and the DEF for extraction
LAYOUT_VIEWS = $(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(VIEWS_WORK)/$(VIEWS_REV).def $(VIEWS_WORK)/cells.txt
$(LAYOUT_VIEWS) &: $(VIEWS_WORK)/source.txt $(PROJECT)/scripts/write_views_layout.tcl
	@echo "views: abstract, netlists and DEF"
	@$(call views_step,layout,$(LAYOUT_VIEWS),ROUTED_ODB=$(VIEWS_DB)/6_final.odb REVISION=$(VIEWS_REV) \
		VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) $(LAYPNR) -threads $(VIEWS_THREADS) -exit \
		$(PROJECT)/scripts/write_views_layout.tcl)

# GDS of the same run
$(VIEW).gds: $(VIEWS_WORK)/cells.txt $(PROJECT)/scripts/write_views_gds.py
	@echo "views: GDS"
	@$(call views_step,gds,$@,$(VIEWS_PYTHON) $(PROJECT)/scripts/write_views_gds.py $(VIEWS_DB)/6_final.gds \
		$(VIEWS_WORK)/cells.txt $@)
	@tail -n 1 $(VIEWS_WORK)/gds.log

# pin order, held to the committed one of the base revision
$(VIEW)_pins.csv: $(VIEWS_WORK)/source.txt $(PROJECT)/scripts/pin_order.tcl
	@echo "views: pin order"
	@$(call views_step,pins,$@,ROUTED_ODB=$(VIEWS_DB)/6_final.odb PIN_ORDER=$@ \
		$(LAYPNR) -threads $(VIEWS_THREADS) -exit $(PROJECT)/scripts/pin_order.tcl)
	@diff -q $(PIN_ORDER_FILE) $@ > /dev/null || { diff $(PIN_ORDER_FILE) $@ | head -n 12; rm -f $@; \
		echo "views: the pins of $(VIEWS_REV) differ from scripts/pin_order.csv; if that is meant, run make pin-order on the base"; \
		exit 1; }

pin-order:
	@test $(words $(VIEWS_FOUND)) -eq 1 || { echo "pin-order: no single 6_final.odb under $(VIEWS_RUN)"; exit 1; }
	ROUTED_ODB=$(VIEWS_DB)/6_final.odb PIN_ORDER=$(PIN_ORDER_FILE) $(LAYPNR) -threads $(VIEWS_THREADS) -exit \
		$(PROJECT)/scripts/pin_order.tcl > /dev/null
	@test -s $(PIN_ORDER_FILE) || { echo "pin-order: $(PIN_ORDER_FILE) is missing or empty"; exit 1; }
	@echo "pin-order: $(PIN_ORDER_FILE) from $(VIEWS_DB)"

# abstract read back
$(VIEWS_WORK)/lef_check.pass: $(VIEW).lef $(VIEW)_pins.csv $(PROJECT)/scripts/check_views_lef.tcl
	@echo "views: abstract read back"
	@$(call views_step,lef_check,,BLOCK=balcarce_cf VIEW_LEF=$(VIEW).lef ROUTED_DEF=$(VIEWS_WORK)/$(VIEWS_REV).def \
		PIN_ORDER=$(VIEW)_pins.csv PDK_ROOT=$(PDK_ROOT) $(OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit \
		$(PROJECT)/scripts/check_views_lef.tcl)
	@grep '^LEF PASS' $(VIEWS_WORK)/lef_check.log > $@ && cat $@ || { rm -f $@; exit 1; }

# parasitics at both corners
# The router's own extraction has no adjust_rc, which the corners need, so OpenROAD extracts
# from the DEF.
$(VIEW)_slow.spef $(VIEW)_fast.spef &: $(VIEWS_WORK)/$(VIEWS_REV).def $(PROJECT)/scripts/write_views_spef.tcl
	@echo "views: SPEF"
	@$(call views_step,spef,$(VIEW)_slow.spef $(VIEW)_fast.spef,ROUTED_DEF=$(VIEWS_WORK)/$(VIEWS_REV).def \
		SLOW_SPEF=$(VIEW)_slow.spef FAST_SPEF=$(VIEW)_fast.spef $(OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit \
		$(PROJECT)/scripts/write_views_spef.tcl)

# constraints by mode
$(VIEW)_%.sdc: $(PROJECT)/constraints/%.sdc $(VIEW)_slow.spef $(VIEWS_WORK)/source.txt $(PROJECT)/scripts/write_views_sdc.tcl
	@echo "views: SDC of $*"
	@$(call views_step,sdc_$*,$@,ROUTED_ODB=$(VIEWS_DB)/6_final.odb SLOW_SPEF=$(VIEW)_slow.spef MODE_SDC=$< \
		VIEW_SDC=$@ $(LAYPNR) -threads $(VIEWS_THREADS) -exit $(PROJECT)/scripts/write_views_sdc.tcl)

# timing models, one corner a session
$(VIEW)_%.lib: $(VIEW)_%.spef $(VIEW)_func.sdc $(PROJECT)/scripts/write_views_liberty.tcl
	@echo "views: Liberty at the $* corner"
	@$(call views_step,liberty_$*,$@,CORNER=$* ROUTED_ODB=$(VIEWS_DB)/6_final.odb CORNER_SPEF=$(VIEW)_$*.spef \
		VIEW_SDC=$(VIEW)_func.sdc MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc LIBRARY_NAME=$(VIEWS_REV)_$* VIEW_LIB=$@ \
		$(LAYPNR) -threads $(VIEWS_THREADS) -exit $(PROJECT)/scripts/write_views_liberty.tcl)

# port timing read back from the timing models
# Each corner is timed three times: the routed database under the view's SDC, which also
# gives the mean register arrival, then the routed database and the model at a small top,
# both under the top's budgets counted from that arrival. VIEWS_MODEL names another pair of
# models (VIEWS_MODEL_slow.lib and VIEWS_MODEL_fast.lib), READBACK_DIR another report folder.
STA ?= sta
ARRIVAL_HELPER ?= /opt/signoff/sdc.tcl
VIEWS_MODEL ?= $(VIEW)
READBACK_DIR ?= $(VIEWS_DIR)/readback
READBACK_CORNERS = slow fast
READBACK_SCRIPT = $(PROJECT)/scripts/views_readback.tcl
READBACK_TOP = TOP_VERILOG=$(PROJECT)/scripts/views_top.v PORT_SDC=$(PROJECT)/scripts/views_top.sdc

.PHONY: views-readback views-readback-selftest

views-readback: $(foreach corner,$(READBACK_CORNERS),$(VIEWS_MODEL)_$(corner).lib $(VIEW)_$(corner).spef) \
		$(VIEW)_func.sdc $(VIEWS_WORK)/source.txt $(READBACK_SCRIPT) $(PROJECT)/scripts/views_readback.py \
		$(PROJECT)/scripts/views_top.v $(PROJECT)/scripts/views_top.sdc
	@mkdir -p $(READBACK_DIR)
	@status=0; \
	for corner in $(READBACK_CORNERS); do \
		cd $(READBACK_DIR) && rm -f $${corner}_*.txt $${corner}.rpt; \
		common="SIDE=flat CORNER=$$corner FLOW_HOME=$(FLOW_HOME) ROUTED_ODB=$(VIEWS_DB)/6_final.odb CORNER_SPEF=$(VIEW)_$$corner.spef"; \
		env $$common PORT_SDC=$(VIEW)_func.sdc ARRIVAL_HELPER=$(ARRIVAL_HELPER) READBACK=$${corner}_block.txt \
			$(LAYPNR) -threads $(VIEWS_THREADS) -exit $(READBACK_SCRIPT) > $${corner}_block.log 2>&1 || \
			{ tail -n 5 $${corner}_block.log; echo "views-readback: block at $$corner failed"; status=1; continue; }; \
		clk=$$(awk '$$1 == "arrival" && $$2 == "clk" { print $$3 }' $${corner}_block.txt); \
		pclk=$$(awk '$$1 == "arrival" && $$2 == "pclk" { print $$3 }' $${corner}_block.txt); \
		arrivals="CLK_ARRIVAL=$$clk PCLK_ARRIVAL=$$pclk"; \
		env $$common $$arrivals $(READBACK_TOP) READBACK=$${corner}_flat.txt \
			$(LAYPNR) -threads $(VIEWS_THREADS) -exit $(READBACK_SCRIPT) > $${corner}_flat.log 2>&1 || \
			{ tail -n 5 $${corner}_flat.log; echo "views-readback: flat at $$corner failed"; status=1; }; \
		env SIDE=top CORNER=$$corner FLOW_HOME=$(FLOW_HOME) VIEW_LIB=$(VIEWS_MODEL)_$$corner.lib $$arrivals \
			$(READBACK_TOP) READBACK=$${corner}_top.txt \
			$(STA) -no_splash -exit $(READBACK_SCRIPT) > $${corner}_top.log 2>&1 || \
			{ tail -n 5 $${corner}_top.log; echo "views-readback: top at $$corner failed"; status=1; }; \
		$(VIEWS_PYTHON) $(PROJECT)/scripts/views_readback.py --revision $(VIEWS_REV) --corner $$corner \
			$${corner}_block.txt $${corner}_flat.txt $${corner}_top.txt $${corner}.rpt || status=1; \
	done; \
	exit $$status

# the read-back on a slow model without iq_data[5], which must fail
views-readback-selftest: $(VIEW)_slow.lib $(VIEW)_fast.lib
	@rm -rf $(VIEWS_WORK)/readback_selftest && mkdir -p $(VIEWS_WORK)/readback_selftest/model
	@$(VIEWS_PYTHON) $(PROJECT)/scripts/drop_liberty_pin.py $(VIEW)_slow.lib 'iq_data[5]' \
		$(VIEWS_WORK)/readback_selftest/model/$(VIEWS_REV)_slow.lib
	@cp $(VIEW)_fast.lib $(VIEWS_WORK)/readback_selftest/model/
	@if $(MAKE) --no-print-directory views-readback VIEWS_MODEL=$(VIEWS_WORK)/readback_selftest/model/$(VIEWS_REV) \
			READBACK_DIR=$(VIEWS_WORK)/readback_selftest > $(VIEWS_WORK)/readback_selftest/make.log 2>&1; then \
		echo "views-readback-selftest: FAIL, the read-back passed a model without iq_data[5]"; exit 1; fi
	@grep '^readback: ' $(VIEWS_WORK)/readback_selftest/make.log
	@grep -q '^readback: .* at the slow corner FAILED' $(VIEWS_WORK)/readback_selftest/make.log || \
		{ echo "views-readback-selftest: FAIL, the read-back failed for another reason, see $(VIEWS_WORK)/readback_selftest/make.log"; exit 1; }
	@! grep -q '^readback: .* at the fast corner FAILED' $(VIEWS_WORK)/readback_selftest/make.log || \
		{ echo "views-readback-selftest: FAIL, the untouched fast model failed too"; exit 1; }
	@echo "views-readback-selftest: pass, the model without iq_data[5] failed the read-back"
