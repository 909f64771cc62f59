# SPEF of the routed layout (ROUTED_DEF) at the slow and fast corners, written to SLOW_SPEF
# and FAST_SPEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(ROUTED_DEF)

# nominal extraction
# The platform's setRC.tcl is not sourced. It would set the via resistance to a tenth of the
# technology LEF's (2 against 20 ohm a Via1 cut), and it serves only the placement estimates.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# corners
source [file join [file dirname [info script]] rc_corners.tcl]
adjust_rc {*}[dict get $rc_corners slow]
write_spef $::env(SLOW_SPEF)
adjust_rc {*}[dict get $rc_corners fast]
write_spef $::env(FAST_SPEF)
