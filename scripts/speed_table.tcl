# Failing setup endpoints of a routed layout by class, at one corner, for the speed grade.
# Reads the flow's routed database (RESULTS_DIR/6_final.odb), extracts it as the flow's
# routed timing does, times it with TIMING_SDC, and writes to SPEED_TABLE one line per
# failing endpoint (class, slack, startpoint, endpoint) and then, for each class, the
# count, worst slack and total negative slack. Each SRAM read path is given with its
# launch (macro clock pin) and capture clock arrivals, so that another clock can be
# judged from the same figures: each macro's read path and the worst path onward from its
# capture registers are also given with the plan's arrivals (MACRO_ARRIVAL, 1.25 ns, and
# CAPTURE_ARRIVAL, 2.9 ns) in place of the layout's, computed from the timer's figures
# with no tree rebuilt. An endpoint that falls in no class is counted as
# 'other' and printed, never dropped.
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

set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set out [open $::env(SPEED_TABLE) w]
puts $out "corner $corner, setup endpoints with slack below $limit ns, sdc [file tail $::env(TIMING_SDC)]"

# class of a path from its start and end points (full names, without escapes)
proc path_class {start end} {
    set unit ""
    regexp {^([^/]*)} $end -> unit
    if {[string match *u_macro/A_CLK $start] || [string match *u_macro/A_DOUT* $start]} { return sram_read }
    if {[string match *u_macro/A_* $end]} { return sram_launch }
    if {[string match *u_gate*/GATE $end] || [string match *_gate/GATE $end] || [regexp {/GATE$} $end]} { return clock_gate_enable }
    if {$start eq "pwr_ready"} { return pwr_ready }
    if {[string match iq_* $start]} { return iq_input }
    if {[string match apb_* $start] || [string match u_apb.* $unit] || [string match u_apb_* $unit]} { return apb }
    if {[string match g_lane* $unit]} { return lane }
    if {[string match u_estimator.* $unit]} { return estimator }
    if {[string match u_output.* $unit]} { return output }
    if {[string match u_corner_turn.* $unit]} { return corner_turn }
    if {[string match g_copy* $unit]} { return coef_copy }
    if {[string match u_pair* $unit]} { return pair }
    if {[string match u_iq_input.* $unit]} { return iq_input }
    if {[string match {[a-z]*} $end] && ![string match */* $end]} { return output_port }
    return other
}

proc pin_name {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    return [string map {\\ {}} [get_full_name $pin]]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
set counts [dict create]
set worst [dict create]
set total [dict create]
set reads {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [pin_name [get_property $path_end startpoint]]
    set end [pin_name [get_property $path_end endpoint]]
    set class [path_class $start $end]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + min($slack, 0.0)}]
    puts $out [format "path %-18s %8.3f  %-60s %s" $class $slack $start $end]
    if {$class eq "sram_read"} { lappend reads $start }
}
puts $out ""
puts $out [format "%-18s %8s %9s %10s" class endpoints worst_ns total_ns]
set all 0
foreach class [lsort [dict keys $counts]] {
    puts $out [format "%-18s %8d %9.3f %10.3f" $class [dict get $counts $class] [dict get $worst $class] [dict get $total $class]]
    incr all [dict get $counts $class]
}
puts $out [format "%-18s %8d" all $all]
if {$all != [llength $ends]} { error "counted $all of [llength $ends] endpoints" }

# each macro's worst read path, with its clock arrivals as the timer reports them
puts $out ""
puts $out "macro read paths: slack, launch clock arrival at A_CLK, capture clock arrival at the flop"
set block [ord::get_db_block]
# the registers on a macro's read data nets, through any buffers that repair put there
proc capture_cells {macro} {
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set cells {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend cells [get_cells [$load getName]]
            }
        }
    }
    if {![llength $cells]} { error "no register on the read data of [$macro getName]" }
    return $cells
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set name [$inst getName]
    set report [file join [pwd] read_path.rpt]
    report_checks -from [get_pins "$name/A_CLK"] -path_delay max -format full -digits 4 > $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set latencies {}
    set slack ""
    set endpoint ""
    foreach line $lines {
        if {[regexp {^\s*([0-9.-]+)\s+[0-9.-]+\s+clock network delay \(propagated\)} $line -> value]} { lappend latencies $value }
        regexp {^\s*([0-9.-]+)\s+slack \((MET|VIOLATED)\)} $line -> slack
        regexp {^Endpoint:\s+(\S+)} $line -> endpoint
    }
    if {[llength $latencies] != 2 || $slack eq ""} {
        error "no read path parsed for $name (latencies '$latencies', slack '$slack')"
    }
    # the worst path launched from the registers that the read data reaches
    set captures [capture_cells $inst]
    set after [find_timing_paths -from $captures -path_delay max -group_path_count 1]
    if {![llength $after]} { error "no path from the capture registers of $name" }
    set after_slack [get_property [lindex $after 0] slack]
    set launch [lindex $latencies 0]
    set capture [lindex $latencies end]
    puts $out [format "read %-40s slack %8.3f  launch %6.3f  capture %6.3f  onward %8.3f  end %s" $name $slack \
        $launch $capture $after_slack [string map {\\ {}} $endpoint]]
    # the plan's clock: the macro's pin at MACRO_ARRIVAL or earlier and its capture
    # registers at CAPTURE_ARRIVAL, as arrivals the timer reports, put in place of the
    # layout's; the onward paths lose what the capture gains
    set macro_arrival [expr {[info exists ::env(MACRO_ARRIVAL)] ? $::env(MACRO_ARRIVAL) : 1.25}]
    set capture_arrival [expr {[info exists ::env(CAPTURE_ARRIVAL)] ? $::env(CAPTURE_ARRIVAL) : 2.9}]
    set earlier [expr {max(0.0, $launch - $macro_arrival)}]
    set later [expr {$capture_arrival - $capture}]
    puts $out [format "plan %-40s slack %8.3f  launch %6.3f  capture %6.3f  onward %8.3f" $name \
        [expr {$slack + $earlier + $later}] [expr {$launch - $earlier}] $capture_arrival [expr {$after_slack - $later}]]
}
close $out
puts "speed table written to $::env(SPEED_TABLE)"
