# One setup path of a routed layout at one corner, with where its cells stand.
# Reads the flow's routed database (RESULTS_DIR/6_final.odb), extracts it as the flow's
# routed timing does, and reports the worst path from FROM to TO (a port and a pin) with
# the clock paths expanded, then the place of every cell on it, the place of the FROM
# port, and the centroid of the cells whose names match each pattern of GROUP. Two layouts are compared
# by running it on each and reading the reports side by side.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(TIMING_CORNER)
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
foreach library [dict get $libraries $corner] { read_liberty $platform/lib/$library }
read_db $::env(RESULTS_DIR)/6_final.odb
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set from $::env(FROM)
set to $::env(TO)

puts "corner $corner"
report_worst_slack -max -digits 3
set report $::env(PATH_REPORT)
report_checks -from [get_ports $from] -to [get_pins $to] -path_delay max -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 4 > $report
set input [open $report]
set lines [split [read $input] \n]
close $input
if {![llength [lsearch -all -regexp $lines {slack \((MET|VIOLATED)\)}]]} { error "no path from $from to $to in $report" }
foreach line $lines { puts $line }

# the places of the cells on the data path, from the line after the external delay to the
# data arrival time
set data 0
set cells 0
set previous {}
foreach line $lines {
    if {[string match {*input external delay*} $line]} { set data 1; continue }
    if {[string match {*data arrival time*} $line]} { break }
    if {!$data} continue
    if {![regexp {([0-9.-]+)\s+([0-9.-]+)\s+[v^] (\S+)/(\S+) \((\S+)\)} $line -> delay time name pin master]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "path cell $name is not in the database" }
    lassign [$inst getLocation] x y
    set step ""
    if {$previous ne ""} {
        lassign $previous px py
        set step [format "%7.1f" [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
    }
    puts [format "cell %-48s %-18s %9.1f %9.1f  step %7s um  delay %s" $name $master \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $step $delay]
    set previous [list $x $y]
    incr cells
}
if {!$cells} { error "no data path cell parsed in $report" }

set bterm [$block findBTerm $from]
if {$bterm eq "NULL"} { error "no port $from" }
set box [$bterm getBBox]
puts [format "port %s at %.1f %.1f" $from [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

foreach pattern $::env(GROUP) {
    set count 0
    set sx 0.0
    set sy 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    if {!$count} { error "no cell matches $pattern" }
    puts [format "group %s: %d cells, centroid %.1f %.1f" $pattern $count [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
}
