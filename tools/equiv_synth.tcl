# synthesis of the flow, again, with the inner stages that guide the equivalence check
# The stages do not change the netlist, so the flow's own script runs unchanged and only
# its synthesize call gains -stages. THREADS caps its thread count.
lassign $argv netlist file_list sdc_file stages threads
set argv [list $netlist $file_list $sdc_file]
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::stages {*}$args
}
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count [expr {min($count, $::threads)}]
}
source [file join [file dirname [info script]] synth.tcl]
