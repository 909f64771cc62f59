POPPY ?= poppy
EQCHECK ?= eqcheck
PDK_ROOT ?= /opt/pdk
CHECK_THREADS ?= 4
CHECKS ?= $(PROJECT)/build/checks/$(notdir $(RUN_DIR))
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT)/design.json"))["files"]))')

# RTL_ROOT holds the rtl/ that the reset simulation reads
RTL_ROOT ?= $(PROJECT)

# the layout that the scan and equivalence checks read: the final one once it exists
LAYOUT_DEF ?= $(firstword $(wildcard $(RESULTS)/final.def $(RESULTS)/6_final.def) $(RESULTS)/placed.def)
CHECK_NETLIST ?= $(CHECKS)/layout.v
LAYOUT_NETLIST = $(if $(filter $(CHECKS)/layout.v,$(CHECK_NETLIST)),layout-netlist)

.PHONY: checks reset-x apb-reset apb-reset-selftest scan-flush equiv layout-netlist

checks: reset-x scan-flush equiv

# four-state reset simulation of the rtl
reset-x:
	mkdir -p $(CHECKS)/reset_x
	printf '%s\n' $(PROJECT)/tb/cf_reset_x_tb.sv $(addprefix $(RTL_ROOT)/,$(DESIGN_FILES)) $(KIT_MODELS) > $(CHECKS)/reset_x/files.f
	$(PROJECT)/tools/sim_check.sh "RESET X" $(CHECKS)/reset_x/sim.log 600 \
		$(POPPY) sim -f $(CHECKS)/reset_x/files.f --top cf_reset_x_tb -nospecify --timescale 1ns/1ps --threads 1

# APB transfers against each reset, on the rtl
apb-reset:
	mkdir -p $(CHECKS)/apb_reset
	printf '%s\n' $(PROJECT)/tb/cf_apb_reset_tb.sv $(addprefix $(RTL_ROOT)/,$(DESIGN_FILES)) $(KIT_MODELS) > $(CHECKS)/apb_reset/files.f
	$(PROJECT)/tools/sim_check.sh "APB RESET" $(CHECKS)/apb_reset/sim.log 300 \
		$(POPPY) sim -f $(CHECKS)/apb_reset/files.f --top cf_apb_reset_tb -nospecify --timescale 1ns/1ps --threads 1

# the same bench on a copy of the APB block whose interrupted flag is also set by an access that
# opens during a reset, where the bench must report its own failure
APB_SELFTEST = $(CHECKS)/apb_reset_selftest
apb-reset-selftest:
	rm -rf $(APB_SELFTEST)
	mkdir -p $(APB_SELFTEST)
	sed 's/interrupted <= apb_psel & (interrupted | ~pclk_end_rst_late);/interrupted <= apb_psel;/' \
		$(RTL_ROOT)/rtl/cf_apb.sv > $(APB_SELFTEST)/cf_apb.sv
	grep -q 'interrupted <= apb_psel;' $(APB_SELFTEST)/cf_apb.sv \
		|| { echo "apb reset selftest: the interrupted flag was not found in cf_apb.sv"; exit 1; }
	printf '%s\n' $(PROJECT)/tb/cf_apb_reset_tb.sv \
		$(foreach file,$(DESIGN_FILES),$(if $(filter rtl/cf_apb.sv,$(file)),$(APB_SELFTEST)/cf_apb.sv,$(RTL_ROOT)/$(file))) \
		$(KIT_MODELS) > $(APB_SELFTEST)/files.f
	$(PROJECT)/tools/sim_check.sh "APB RESET" $(APB_SELFTEST)/sim.log 300 \
		$(POPPY) sim -f $(APB_SELFTEST)/files.f --top cf_apb_reset_tb -nospecify --timescale 1ns/1ps --threads 1 \
		> $(APB_SELFTEST)/check.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ]; then echo "apb reset selftest: the bench passed the changed APB block"; exit 1; fi; \
		grep -q '^APB RESET FAIL: [0-9]* of [0-9]* checks' $(APB_SELFTEST)/sim.log \
			|| { cat $(APB_SELFTEST)/check.log; echo "apb reset selftest: the bench did not reach its verdict"; exit 1; }; \
		echo "apb reset selftest: $$(grep -h '^APB RESET FAIL' $(APB_SELFTEST)/sim.log), as it must"

# output fifo never written while full, bound into cf_output beside the testbench's runs
# Each run is a test and the deepest fill that it must reach. The pattern of backpressure
# holds pwr_ready low for 60 cycles, about 15 words, and config holds it low long enough
# to fill the fifo to 31, the most that the 32 credits allow beside the port register.
OUTPUT_FULL = $(CHECKS)/output_full
OUTPUT_FULL_RUNS ?= backpressure:12 workload:0 config:31
CLK_PERIOD_NS = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(PROJECT)/design.json"))["clocks"] if c["port"] == "clk"][0])')
.PHONY: output-full output-full-selftest
output-full:
	mkdir -p $(OUTPUT_FULL)
	printf '%s\n' $(PROJECT)/tb/cf_tb_pkg.sv $(PROJECT)/tb/cf_tb.sv $(PROJECT)/tb/cf_output_full_check.sv \
		$(addprefix $(RTL_ROOT)/,$(DESIGN_FILES)) $(KIT_MODELS) > $(OUTPUT_FULL)/files.f
	cd $(PROJECT) || exit 1; status=0; for run in $(OUTPUT_FULL_RUNS); do \
		test=$${run%%:*}; \
		echo "output full: $$test"; \
		$(PROJECT)/tools/sim_check.sh "OUTPUT FULL" $(OUTPUT_FULL)/$$test.log 300 \
			$(POPPY) sim -f $(OUTPUT_FULL)/files.f --top cf_tb -nospecify --timescale 1ns/1ps --threads 1 \
			+test=$$test +period_ns=$(CLK_PERIOD_NS) +full_depth=$${run##*:} || status=1; \
		if grep -q '^OUTPUT FULL FAIL' $(OUTPUT_FULL)/$$test.log; then status=1; fi; \
		grep -q '^BENCH PASS' $(OUTPUT_FULL)/$$test.log \
			|| { echo "output full: no BENCH PASS in $(OUTPUT_FULL)/$$test.log"; status=1; }; \
	done; exit $$status

# the same bench on a copy of the output block whose credits start at 34, so that a
# merged word reaches a full fifo while pwr_ready is held low, where the assertion must fail
OUTPUT_FULL_SELFTEST = $(CHECKS)/output_full_selftest
output-full-selftest:
	rm -rf $(OUTPUT_FULL_SELFTEST)
	mkdir -p $(OUTPUT_FULL_SELFTEST)
	sed "s/credits <= 6'd32;/credits <= 6'd34;/" $(RTL_ROOT)/rtl/cf_output.sv > $(OUTPUT_FULL_SELFTEST)/cf_output.sv
	grep -q "credits <= 6'd34;" $(OUTPUT_FULL_SELFTEST)/cf_output.sv \
		|| { echo "output full selftest: the credit start value was not found in cf_output.sv"; exit 1; }
	printf '%s\n' $(PROJECT)/tb/cf_tb_pkg.sv $(PROJECT)/tb/cf_tb.sv $(PROJECT)/tb/cf_output_full_check.sv \
		$(foreach file,$(DESIGN_FILES),$(if $(filter rtl/cf_output.sv,$(file)),$(OUTPUT_FULL_SELFTEST)/cf_output.sv,$(RTL_ROOT)/$(file))) \
		$(KIT_MODELS) > $(OUTPUT_FULL_SELFTEST)/files.f
	cd $(PROJECT) && $(PROJECT)/tools/sim_check.sh "OUTPUT FULL" $(OUTPUT_FULL_SELFTEST)/sim.log 300 \
		$(POPPY) sim -f $(OUTPUT_FULL_SELFTEST)/files.f --top cf_tb -nospecify --timescale 1ns/1ps --threads 1 \
		+test=config +period_ns=$(CLK_PERIOD_NS) +full_depth=31 > $(OUTPUT_FULL_SELFTEST)/check.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ]; then echo "output full selftest: the bench passed the changed output block"; exit 1; fi; \
		grep -q '^OUTPUT FULL FAIL: [0-9]* of [0-9]* merged words arrived at a full output fifo' $(OUTPUT_FULL_SELFTEST)/sim.log \
			|| { tail -n 5 $(OUTPUT_FULL_SELFTEST)/check.log; echo "output full selftest: the assertion did not fail"; exit 1; }; \
		echo "output full selftest: $$(grep -h '^OUTPUT FULL FAIL' $(OUTPUT_FULL_SELFTEST)/sim.log), as it must"

# netlist of the layout
layout-netlist:
	mkdir -p $(CHECKS)
	LAYOUT_DEF=$(LAYOUT_DEF) NETLIST=$(CHECKS)/layout.v $(OPENROAD) -no_splash -exit \
		$(PROJECT)/scripts/def_to_verilog.tcl > $(CHECKS)/layout.log 2>&1 || { echo "layout netlist: openroad failed, see $(CHECKS)/layout.log"; exit 1; }
	@echo "layout netlist: $(CHECKS)/layout.v from $(LAYOUT_DEF)"

# scan shift through every chain of the stitched netlist
scan-flush: $(LAYOUT_NETLIST)
	mkdir -p $(CHECKS)/scan_flush
	python3 $(PROJECT)/scripts/scan_chains.py $(CHECK_NETLIST) --out $(CHECKS)/scan_flush/chains.txt \
		> $(CHECKS)/scan_flush/trace.log 2>&1; status=$$?; grep '^error' $(CHECKS)/scan_flush/trace.log | head -n 8; \
		tail -n 1 $(CHECKS)/scan_flush/trace.log; exit $$status
	printf '%s\n' $(PROJECT)/tb/cf_scan_flush_tb.sv $(CHECK_NETLIST) $(KIT_MODELS) > $(CHECKS)/scan_flush/files.f
	$(PROJECT)/tools/sim_check.sh "SCAN FLUSH" $(CHECKS)/scan_flush/sim.log 900 \
		$(POPPY) sim -f $(CHECKS)/scan_flush/files.f --top cf_scan_flush_tb -nospecify --timescale 1ns/1ps \
		--threads $(CHECK_THREADS) +chains=$(CHECKS)/scan_flush/chains.txt

# synthesis again, with the stages that guide the equivalence check
$(CHECKS)/equiv/synth.v: $(addprefix $(PROJECT)/,$(DESIGN_FILES) design.json tools/synth.tcl tools/equiv_synth.tcl constraints/flow.sdc)
	rm -rf $(CHECKS)/equiv/stages
	mkdir -p $(CHECKS)/equiv
	printf '%s\n' $(DESIGN_FILES) > $(CHECKS)/equiv/rtl_files.txt
	cd $(PROJECT) && $(GATESYN) tools/equiv_synth.tcl $@.part $(CHECKS)/equiv/rtl_files.txt \
		$(PROJECT)/constraints/flow.sdc $(CHECKS)/equiv/stages $(CHECK_THREADS) > $(CHECKS)/equiv/synth.log 2>&1
	mv $@.part $@

# equivalence of the layout's netlist with the rtl, scan held off and its outputs removed
# The checker refuses links and inputs in its own folder, so it runs in the real path of
# the run folder with every input copied one folder below.
equiv: $(CHECKS)/equiv/synth.v $(LAYOUT_NETLIST)
	rm -rf $(CHECKS)/equiv/run
	mkdir -p $(CHECKS)/equiv/run/in
	cd $(PROJECT) && $(GATESYN) ref --top balcarce_cf --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib --remove-port scan_out \
		--findings $(CHECKS)/equiv/run/in/ref.findings -o $(CHECKS)/equiv/run/in/ref.v $(DESIGN_FILES) \
		> $(CHECKS)/equiv/ref.log 2>&1 || { echo "EQUIV FAIL: the reference was not written, see $(CHECKS)/equiv/ref.log"; exit 1; }
	python3 $(PROJECT)/scripts/drop_output.py $(CHECK_NETLIST) scan_out $(CHECKS)/equiv/run/in/net.v
	cp -r $(CHECKS)/equiv/stages $(CHECKS)/equiv/run/in/stages
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
		$(CHECKS)/equiv/run/in/
	sed 's/^threads: .*/threads: $(CHECK_THREADS)/' $(PROJECT)/tools/equiv.yaml > $(CHECKS)/equiv/run/job.yaml
	cd $$(readlink -f $(CHECKS)/equiv/run) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		verdict=$$(grep -o 'Verdict: .*' $(CHECKS)/equiv/run/eqcheck.out | tail -n 1 | cut -c 1-300); \
		if [ $$status -eq 0 ]; then echo "EQUIV PASS: $$verdict"; \
		else echo "EQUIV FAIL (exit $$status): $${verdict:-no verdict, see $(CHECKS)/equiv/run/eqcheck.out}"; exit 1; fi

# phases of the workload run and the load rates of register groups, on the rtl
# The run is the bench's workload with a second top that watches it, and must pass.
POWER_PHASES = $(CHECKS)/power_phases
.PHONY: power-phases
power-phases:
	mkdir -p $(POWER_PHASES)
	printf '%s\n' $(PROJECT)/tb/cf_tb_pkg.sv $(PROJECT)/tb/cf_tb.sv $(PROJECT)/tb/cf_power_window.sv \
		$(addprefix $(RTL_ROOT)/,$(DESIGN_FILES)) $(KIT_MODELS) > $(POWER_PHASES)/files.f
	cd $(PROJECT) && timeout 900 $(POPPY) sim -f $(POWER_PHASES)/files.f --top cf_tb --top cf_power_window -nospecify \
		--timescale 1ns/1ps --threads 1 +test=workload > $(POWER_PHASES)/sim.log 2>&1 \
		|| { tail -n 5 $(POWER_PHASES)/sim.log; echo "power phases: the workload run failed"; exit 1; }
	grep -q '^BENCH PASS' $(POWER_PHASES)/sim.log || { echo "power phases: no BENCH PASS in $(POWER_PHASES)/sim.log"; exit 1; }
	grep '^WINDOW\|^LOADS' $(POWER_PHASES)/sim.log > $(POWER_PHASES)/phases.txt
	cat $(POWER_PHASES)/phases.txt

# shift entered with a segment in the lanes, then both resets and a segment checked against
# the reference model's words, on the rtl
# Each run enters the shift a number of clk cycles after the last beat, with a lane's sample
# buffer (0, 14, 470), a coefficient copy's row sequencer (24, 40, 500) or the estimator's odd
# pixel (250) busy. The design's assertions end no run, so a run whose own checks pass can
# still fail on the simulator's exit.
SCAN_REENTRY = $(CHECKS)/scan_reentry
SCAN_REENTRY_DELAYS ?= 0 14 24 40 250 470 500
PCLK_PERIOD_NS = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(PROJECT)/design.json"))["clocks"] if c["port"] == "pclk"][0])')
.PHONY: scan-reentry
scan-reentry:
	mkdir -p $(SCAN_REENTRY)
	printf '%s\n' $(PROJECT)/tb/cf_tb_pkg.sv $(PROJECT)/tb/cf_scan_reentry_tb.sv \
		$(addprefix $(RTL_ROOT)/,$(DESIGN_FILES)) $(KIT_MODELS) > $(SCAN_REENTRY)/files.f
	status=0; for delay in $(SCAN_REENTRY_DELAYS); do \
		log=$(SCAN_REENTRY)/delay_$$delay.log; \
		echo "scan reentry: delay $$delay"; \
		$(PROJECT)/tools/sim_check.sh "SCAN REENTRY" $$log 300 \
			$(POPPY) sim -f $(SCAN_REENTRY)/files.f --top cf_scan_reentry_tb -nospecify --timescale 1ns/1ps --threads 1 \
			+delay=$$delay +period_ns=$(CLK_PERIOD_NS) +pclk_ns=$(PCLK_PERIOD_NS) +cases=$(PROJECT)/tests/cases \
			&& continue; \
		status=1; \
		fired=$$(grep -c 'assertion failed' $$log); \
		if [ $$fired -gt 0 ]; then \
			first=$$(grep -m 1 -A 1 'assertion failed' $$log | sed -n 's/.*Time: *\([0-9]*\) *Scope: *\([^ ]*\).*/\2 \1/p'); \
			echo "SCAN REENTRY FAIL: $$fired assertions of the design failed at delay $$delay, the first $${first% *} at $$(( $${first##* } / 1000 )) ns"; \
			grep -q '^SCAN REENTRY PASS' $$log \
				&& echo "scan reentry: delay $$delay: the segment after both resets matched the reference model all the same"; \
		fi; \
	done; exit $$status
