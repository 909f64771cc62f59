# setup repair with ideal clocks
# Hold waits for the tree. The DEF of the placed layout serves sign-off's early run, the
# picture and the floorplan check.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_def $::env(RESULTS_DIR)/placed.def
