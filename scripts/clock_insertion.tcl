# clock insertion on the routed layout, at the slow corner with maximum RC, or at the fast one
# with minimum RC and INSERTION_CORNER=fast (the SDC's driving cells then taken from the fast
# library)
# Any register or SRAM clock pin of clk later than INSERTION_CAP_NS ends the run with exit 1.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
proc input {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set cap [input INSERTION_CAP_NS 3.0]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set corner [input INSERTION_CORNER slow]
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} {
    puts "INSERTION_CORNER must be slow or fast, not $corner"
    exit 1
}
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
read_def [input ROUTED_DEF $results/final.def]
set ::clock_tree_built 1
set sdc [input ROUTED_SDC $results/6_final.sdc]
if {$corner ne "slow"} {
    # the SDC names the slow library for the ports' driving cells
    set handle [open $sdc]
    set text [string map [list [lindex [dict get $libraries slow] 0] [lindex [dict get $libraries $corner] 0]] [read $handle]]
    close $handle
    set sdc [file join [pwd] insertion_$corner.sdc]
    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
# The flow's SPEF is the platform's nominal extraction alone, so the corner's parasitics are
# extracted here and scaled as in the hand-off views. ROUTED_SPEF names another SPEF, or none
# for placement estimates.
set spef [input ROUTED_SPEF corner]
if {$spef eq "none"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} elseif {$spef eq "corner"} {
    source [file join [file dirname [info script]] rc_corners.tcl]
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc {*}[dict get $rc_corners $corner]
    set spef [file join [pwd] insertion_$corner.spef]
    write_spef $spef
    read_spef $spef
    puts "parasitics: extracted from the routed layout and scaled to the $corner corner ([dict get $rc_corners $corner])"
} else {
    read_spef $spef
    puts "parasitics: $spef"
}

# arrivals
set flops {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        puts "no clock arrival at [get_full_name $pin]"
        exit 1
    }
    set entry [list [get_full_name $pin] $early $late]
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros $entry
    } else {
        lappend flops $entry
    }
}

proc summary {label entries} {
    set lates [lmap entry $entries { lindex $entry 2 }]
    set earlies [lmap entry $entries { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    puts [format "%-12s %6d pins  late min %.3f  mean %.3f  max %.3f ns  early min %.3f ns" $label [llength $entries] \
        [tcl::mathfunc::min {*}$lates] $mean [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$earlies]]
    return $mean
}

puts "clock clk at the $corner corner, derated arrivals (early is the 0.95 derate, late 1.05)"
set flop_mean [summary "registers" $flops]
set macro_mean [summary "sram pins" $macros]
set lates [lmap entry $flops { lindex $entry 2 }]
puts [format "skew over the registers (late max - late min): %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
puts [format "sram lead on the registers' mean: %.3f ns" [expr {$flop_mean - $macro_mean}]]
puts ""
foreach entry [lsort -index 0 $macros] {
    puts [format "  %-45s %.3f ns  lead %.3f ns" [lindex $entry 0] [lindex $entry 2] [expr {$flop_mean - [lindex $entry 2]}]]
}

# latest pins
puts ""
puts "latest pins"
foreach entry [lrange [lsort -real -decreasing -index 2 [concat $flops $macros]] 0 9] {
    puts [format "  %-60s %.3f ns" [lindex $entry 0] [lindex $entry 2]]
}

set late_pins [lmap entry [concat $flops $macros] { expr {[lindex $entry 2] > $cap ? [lindex $entry 0] : [continue]} }]
if {[llength $late_pins]} {
    puts [format "FAIL: %d clock pins arrive after %.3f ns, such as %s" [llength $late_pins] $cap [lindex $late_pins 0]]
    exit 1
}
puts [format "PASS: every register and sram clock pin within %.3f ns" $cap]
