lassign $argv netlist file_list sdc_file
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sources [lsearch -all -inline -not [split [string trim [read [open $file_list]]] "\n"] {}]

# libraries
# The SRAM's Liberty comes last because the first file sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# cells
# Scan flops and clock gates go in by instance or by the scan swap, never by mapping. Every
# plain flop must have a scan twin, so the two-output flops and latches are barred too.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_IOPad* sg13g2_antennanp}
set_thread_count 8

# registers
# Registers keep their names, polarity and duplicates, so that the RTL check can pair them
# with the source and the scan swap finds one flop per register bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top balcarce_cf {*}$sources
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
read_sdc -read_dir /opt/signoff $sdc_file

synthesize
report_results
report_design_area
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist $netlist
