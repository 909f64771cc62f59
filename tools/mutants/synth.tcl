lassign $argv top netlist stages threads
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef

# cells and registers as in the flow's synthesis
# Registers keep their names and polarity, so that the checker can compare the two designs
# register by register.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_IOPad* sg13g2_antennanp}
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -period 7.1429 -stages $stages
report_results
write_netlist $netlist
