# after the first global placement: spare cells, then the scan chains, which take the spare
# flops in with the other flops of their clock
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
