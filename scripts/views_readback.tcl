# Port timing of one revision at one corner (CORNER), by port group, written to READBACK.
# SIDE flat times the routed database on its SPEF, and SIDE top a small top (TOP_VERILOG)
# around the view's Liberty model, each under PORT_SDC.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set side $::env(SIDE)
set corner $::env(CORNER)
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
set groups {
    iq_in    input  {iq_valid iq_segment_start iq_firing[*] iq_data[*]}
    iq_out   output {iq_ready}
    pwr_in   input  {pwr_ready}
    pwr_out  output {pwr_valid pwr_data[*]}
    apb_in   input  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out  output {apb_prdata[*] apb_pready apb_pslverr}
    scan_in  input  {scan_in[*]}
    scan_out output {scan_out[*]}
}
set lines [list "side $side" "corner $corner"]

# routed database and its parasitics, or the model in a small top
if {$side eq "flat"} {
    foreach library [dict get $libraries $corner] { read_liberty $platform/lib/$library }
    read_db $::env(ROUTED_ODB)
    read_spef $::env(CORNER_SPEF)
    lappend lines "database $::env(ROUTED_ODB)" "spef $::env(CORNER_SPEF)"
} else {
    read_liberty $platform/lib/[lindex [dict get $libraries $corner] 0]
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(TOP_VERILOG)
    link_design views_top
    lappend lines "liberty $::env(VIEW_LIB)"

    # every top port must reach a pin of the block
    set reached 0
    set ports [get_ports *]
    foreach port $ports {
        if {[llength [get_pins -quiet u_block/[get_full_name $port]]]} { incr reached }
    }
    lappend lines "block_pins $reached of [llength $ports]"
}

# port constraints
# The top's SDC counts its budgets from the mean register arrival, which the caller takes
# from a run on the routed database with the view's SDC and passes in.
if {[info exists ::env(CLK_ARRIVAL)]} {
    set clk_arrival $::env(CLK_ARRIVAL)
    set pclk_arrival $::env(PCLK_ARRIVAL)
}
read_sdc $::env(PORT_SDC)
lappend lines "sdc $::env(PORT_SDC)"
if {![info exists clk_arrival]} {
    source $::env(ARRIVAL_HELPER)
    set ::clock_tree_built 1
    set clk_arrival [mean_clock_arrival clk]
    set pclk_arrival [mean_clock_arrival pclk]
}
lappend lines [format "arrival clk %.4f" $clk_arrival] [format "arrival pclk %.4f" $pclk_arrival]

# worst setup and hold slack of each group, port by port
proc worst {port direction delay} {
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $way $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set slack {}
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return $slack
}

foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    set line "group $group ports [llength $ports]"
    foreach delay {max min} check {setup hold} {
        set timed 0
        set worst_slack ""
        set worst_port ""
        foreach port $ports {
            set slack [worst $port $direction $delay]
            if {$slack eq ""} continue
            incr timed
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
                set worst_port [get_full_name $port]
            }
        }
        if {$timed} {
            append line [format " %s %d %.4f %s" $check $timed $worst_slack $worst_port]
        } else {
            append line " $check 0 none none"
        }
    }
    lappend lines $line
}

lappend lines end
set output [open $::env(READBACK) w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
