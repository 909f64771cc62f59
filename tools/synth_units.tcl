# units kept as blocks, each built in place under the whole design's constraints
set_keep_hierarchy -in_place {cf_iq_input cf_ensemble_pair cf_corner_turn cf_estimator cf_coef_copy cf_lane cf_output cf_apb}
source [file join [file dirname [info script]] synth.tcl]
