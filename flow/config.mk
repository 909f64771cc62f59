export DESIGN_NAME = balcarce_cf
export DESIGN_NICKNAME = balcarce_cf
export PLATFORM = ihp-sg13g2

# design
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(DESIGN_DIR)/../constraints/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast
export NUM_CORES ?= 8

# floorplan
# outline frozen at RTL freeze (62% of the synthesized area, 1.29 to 1)
export DIE_AREA = 0 0 2840.64 2199.96
export CORE_AREA = 20.16 22.68 2820.48 2177.28
export MAX_START_UTILIZATION = 64
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(DESIGN_DIR)/rows.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/spares_place.tcl
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/placed.tcl

# clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_built.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_CLUSTER_SIZE = 7
export CTS_MAX_SKEW = 0.3
export SKIP_CTS_REPAIR_TIMING = 1

# repair
export HOLD_SLACK_MARGIN = 0.1
# The sign-off command read the routed layout's worst paths 0.2 ns worse than the router's
# timer, and 0.32 ns worse than the repair after global routing, at 7.1429 ns. Repair aims
# past that, and keeps long nets from weak drivers under 80% of the slew and capacitance
# limits, where the readings differ most.
export SETUP_SLACK_MARGIN = 0.35
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
