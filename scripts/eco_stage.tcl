# engineering change on the routed base database
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set base $::env(ECO_BASE)
set results $::env(ECO_RESULTS)
set edit_list $::env(ECO_EDITS)
file mkdir $results

set leaf_limit 8
set fanout_limit 8

# The stage's own extraction read a long new wire 0.6 ns better than sign-off did, so new
# paths must keep that much setup slack here.
set setup_margin 0.6
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set repeater_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# new names take the base's escaped brackets
proc escape {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 1 "no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error ECO 2 "no instance $name" }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc is_repeater {inst} {
    foreach pattern $::repeater_cells {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc distance {net point} {
    lassign $point x y
    set best 1e12
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set best [expr {min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
        }
    }
    return $best
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error ECO 3 "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# the nearest net of a signal that can take one more load
# A port's own net is taken only where the signal has no other net, so that every input
# port still meets its buffer first.
proc nearest_with_room {nets point what} {
    set inside [lmap net $nets { expr {[llength [$net getBTerms]] ? [continue] : $net} }]
    if {[llength $inside]} { set nets $inside }
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= $::fanout_limit} continue
        set d [distance $net $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { return [split_for_room $nets $point $what] }
    return $best
}

# Where every net of the signal is at the fanout limit, the nearest net's load nearest to
# the point moves behind a new buffer, which then drives that load and the new one. The
# net keeps its count, and the buffer is a new cell, so its paths are timed below.
set splits 0
proc split_for_room {nets point what} {
    lassign $point x y
    set net ""
    set best 0
    foreach candidate $nets {
        set d [distance $candidate $point]
        if {$net eq "" || $d < $best} {
            set net $candidate
            set best $d
        }
    }
    set sink ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [$iterm getInst]] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$sink eq "" || $d < $best} {
            set sink $iterm
            set best $d
        }
    }
    if {$sink eq ""} { utl::error ECO 4 "no net of $what has room for another load, and none has a load to move" }
    set name "eco_split_$::splits"
    incr ::splits
    lassign [center [$sink getInst]] sx sy
    set buffer [new_cell sg13g2_buf_2 $name [list [expr {($sx + $x) / 2}] [expr {($sy + $y) / 2}]]]
    set out [odb::dbNet_create $::block "${name}_net"]
    connect $buffer A $net
    set inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    connect $inst $pin $out
    connect $buffer X $out
    utl::info ECO 13 "$what: [$net getName] is at the fanout limit, so [$inst getName]/$pin moves behind $name"
    return $out
}

# nets that carry the same signal as a root net through buffers and inverter pairs
proc signal_tree {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending current inverted]
        if {!$inverted} { lappend found $current }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend pending [output_net $inst] [expr {$inverted ^ $flip}]
        }
    }
    return $found
}

# edit list commands
set signals [dict create]
set registers [dict create]
set new_cells {}
set touched [dict create]
set removed {}

proc eco_signal {name nets} {
    set objects {}
    foreach net $nets { lappend objects [find_net $net] }
    dict set ::signals $name $objects
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { utl::error ECO 5 "net $name is already in the base" }
    odb::dbNet_create $::block [escape $name]
}

proc resolve {reference point what} {
    lassign $reference kind name
    if {$kind eq "signal"} {
        return [nearest_with_room [dict get $::signals $name] $point $what]
    }
    return [find_net $name]
}

proc new_cell {master name point} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { utl::error ECO 6 "no master $master" }
    set inst [odb::dbInst_create $::block $cell [escape $name]]
    lassign $point x y
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells [list $inst $point]
    return $inst
}

proc eco_register {name master q_net data neighbours} {
    # neighbour with room on its clock leaf
    set chosen ""
    set seen {}
    foreach candidate $neighbours {
        set neighbour [find_inst $candidate]
        set leaf [[$neighbour findITerm CLK] getNet]
        set sinks [load_count $leaf]
        lappend seen "[$leaf getName] ($sinks sinks, beside $candidate)"
        if {$sinks + 1 <= $::leaf_limit} {
            set chosen $neighbour
            break
        }
    }
    if {$chosen eq ""} {
        utl::error ECO 8 "$name: every clock leaf beside its neighbours would pass $::leaf_limit sinks: [join $seen {, }]"
    }
    set point [center $chosen]
    set register [new_cell $master $name $point]
    dict set ::registers $name [list $register $chosen]

    connect $register CLK $leaf
    connect $register Q [find_net $q_net]
    connect $register D [resolve $data $point "$name/D"]

    # reset pin tied off like the neighbour's
    set tie [[$chosen findITerm RESET_B] getNet]
    if {[load_count $tie] >= $::fanout_limit} {
        set ties {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* [$inst getName]]} continue
            if {[output_net $inst] ne "NULL"} { lappend ties [output_net $inst] }
        }
        set tie [nearest_with_room $ties $point "the high ties"]
    }
    connect $register RESET_B $tie

    # scan enable from the neighbour's branch of the scan_en tree
    set enable [[$chosen findITerm SCE] getNet]
    if {[load_count $enable] >= $::fanout_limit} {
        set enable [nearest_with_room [signal_tree [find_net scan_en]] $point "scan_en"]
    }
    connect $register SCE $enable

    # into the neighbour's scan chain, just ahead of it, so that the wire from the chain's
    # previous flop still ends beside the neighbour and the new flop's own scan wire is short
    set scan_in [[$chosen findITerm SCD] getNet]
    connect $register SCD $scan_in
    connect $chosen SCD [find_net $q_net]
    utl::info ECO 10 "$name: clock [$leaf getName] ([load_count $leaf] sinks), beside [$chosen getName], scan from [$scan_in getName]"
}

proc eco_cell {master name near connections} {
    if {[dict exists $::registers $near]} {
        set point [center [lindex [dict get $::registers $near] 1]]
    } else {
        set point [center [find_inst $near]]
    }
    set inst [new_cell $master $name $point]
    foreach {pin reference} $connections {
        connect $inst $pin [resolve $reference $point "$name/$pin"]
    }
}

proc eco_move {name pin reference} {
    set inst [find_inst $name]
    connect $inst $pin [resolve $reference [center $inst] "$name/$pin"]
}

proc eco_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
    }
    lappend ::removed $name
    odb::dbInst_destroy $inst
}

# fill out, edits in
remove_fillers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

source $edit_list
foreach entry $new_cells {
    set inst [lindex $entry 0]
    [$inst findITerm VDD] connect [find_net VDD]
    [$inst findITerm VSS] connect [find_net VSS]
}

# every other cell stays where it is
set locked {}
set new_names {}
foreach entry $new_cells { lappend new_names [[lindex $entry 0] getName] }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_names [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set largest 0.0
foreach entry $new_cells {
    lassign $entry inst point
    lassign $point x y
    lassign [center $inst] cx cy
    set moved [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
    set largest [expr {max($largest, $moved)}]
    puts [format "new cell %-44s %-18s %8.2f um from its target" [$inst getName] [[$inst getMaster] getName] $moved]
}
puts [format "eco cells: %d added, %d removed, largest displacement %.2f um" [llength $new_cells] [llength $removed] $largest]

# fanout of every touched net
foreach entry $new_cells {
    foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
    }
}
set crowded 0
dict for {name net} $touched {
    if {[$net isSpecial]} continue
    if {[load_count $net] > $fanout_limit} {
        puts "net $name drives [load_count $net] loads"
        incr crowded
    }
}
if {$crowded} { utl::error ECO 9 "$crowded touched nets pass the fanout limit of $fanout_limit" }

# routes of the touched nets
set rerouted 0
dict for {name net} $touched {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco nets: [dict size $touched] touched, $rerouted wires taken out"
global_route -end_incremental
detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file size $results/eco_route_drc.rpt] > 0} {
    utl::error ECO 12 "the router left violations, see $results/eco_route_drc.rpt"
}

# slew of the nets that the route moved
# The route moves base wires beside the touched nets, and a base net close to its slew limit
# can pass it (one did by 15 ps on the gated base). This extraction reads slews about 12%
# below sign-off's at the slow corner, so each load above 85% of the limit here gets a
# buffer halfway from its driver, placed among the fixed cells, and both nets are routed
# again. The buffers count as added cells.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_max_transition [expr {0.85 * 2.5074}] [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators -digits 4 }
set slow_loads {}
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        if {$pin ni $slow_loads} { lappend slow_loads $pin }
    }
}
if {[llength $slow_loads]} {
    global_route -start_incremental
    set buffered 0
    foreach pin $slow_loads {
        lassign [split $pin /] inst_name pin_name
        set iterm [[find_inst $inst_name] findITerm $pin_name]
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { utl::error ECO 13 "slew repair: the net of $pin has no driver" }
        lassign [center [$driver getInst]] dx dy
        lassign [center [$iterm getInst]] lx ly
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin] \
            -location [list [expr {($dx + $lx) / 2000.0}] [expr {($dy + $ly) / 2000.0}]] \
            -buffer_name eco_slew_buffer -net_name eco_slew_net]
        set inst [$block findInst [get_full_name $buffer]]
        [$inst findITerm VDD] connect [find_net VDD]
        [$inst findITerm VSS] connect [find_net VSS]
        lappend new_cells [list $inst [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]]
        lappend new_names [$inst getName]
        incr buffered
        puts "eco slew: [$inst getName] drives $pin from [[$driver getInst] getName]"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_names [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    if {[file size $results/eco_route_drc.rpt] > 0} {
        utl::error ECO 14 "the router left violations after the slew buffers, see $results/eco_route_drc.rpt"
    }
    puts "eco slew: $buffered loads buffered"
} else {
    puts "eco slew: no load above 85% of its slew limit"
}

# fill back and supplies
filler_placement $fill_masters
global_connect
check_placement

write_db $results/6_1_fill.odb
file copy -force $base/6_final.sdc $results/6_1_fill.sdc

# timing of the new paths at both corners
# The change adds no repair cells. A new path under the setup margin or short of hold stops
# the stage here, after the database is written, so that it can be looked at.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set eco_pins [get_pins -of_objects [get_cells $new_names]]
set missed 0
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -through $eco_pins -group_path_count 3 -digits 3 -format end
        # scan_en is free in the flow's constraints and timed at the core clock there, but it
        # only switches in the shift mode, at 40 ns, so its paths are left to sign-off's modes
        set reported {}
        foreach path [find_timing_paths -through $eco_pins -path_delay $delay -corner $corner -group_path_count 50 -sort_by_slack \
                -endpoint_path_count 1] {
            if {$delay eq "max" && [get_full_name [get_property $path startpoint]] eq "scan_en"} continue
            set group [get_property $path endpoint_clock]
            if {$group in $reported} continue
            lappend reported $group
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            puts [format "eco timing: %s %s slack %.3f ns at %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $endpoint]
            if {$slack < ($delay eq "max" ? $setup_margin : 0.0)} { incr missed }
        }
    }
}
report_checks -corner slow -path_delay max -through $eco_pins -digits 3 -fields {fanout capacitance slew}
report_checks -corner fast -path_delay min -through $eco_pins -digits 3
if {$missed} { utl::error ECO 11 "$missed path groups through the new cells miss timing or the setup margin" }
