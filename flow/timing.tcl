# placed timing at each corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format summary -group_path_count 1
}
report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3
report_checks -corner slow -path_delay max -from [all_inputs] -digits 3
report_checks -corner slow -path_delay max -to [all_outputs] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
