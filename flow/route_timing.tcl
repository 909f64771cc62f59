# routed timing at one corner, on extracted wires
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS_DIR)
set corner $::env(TIMING_CORNER)
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
foreach library [dict get $libraries $corner] { read_liberty $platform/lib/$library }
read_db $results/6_final.odb
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

puts "corner $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency
report_checks -path_delay min_max -format summary -group_path_count 5
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
