# tool settings
if {[info exists ::env(TOOL_SETTINGS_TCL)]} { source $::env(TOOL_SETTINGS_TCL) }

# clock trunk
# A stock tree from the west pin would pass the 3.0 ns insertion cap at the far lanes, so the
# trunk is laid by hand and the tree builder only works below its taps.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_x_end [expr {double([$core xMax]) / $dbu}]
set core_y_end [expr {double([$core yMax]) / $dbu}]

set trunk_cell [$db findMaster sg13g2_buf_16]
set tap_cell [$db findMaster sg13g2_buf_16]
set macro_cell [$db findMaster sg13g2_buf_8]
set gate_cell [$db findMaster sg13g2_buf_8]

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

proc centre {inst} {
    set box [$inst getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_named {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] eq $name} { return $inst }
    }
    utl::error FLW 940 "no macro named $name"
}

proc clock_pin_of {inst} {
    set box [[$inst findITerm A_CLK] getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# floorplan landmarks
set pair_macros {}
set pair_channel {}
foreach pair {0 1 2 3} {
    set upper [macro_named "u_pair${pair}.u_ram_a.u_macro"]
    set lower [macro_named "u_pair${pair}.u_ram_b.u_macro"]
    if {[lindex [centre $lower] 1] > [lindex [centre $upper] 1]} { lassign [list $lower $upper] upper lower }
    dict set pair_macros $pair [list $upper $lower]
    dict set pair_channel $pair [expr {([micron [[$upper getBBox] yMin]] + [micron [[$lower getBBox] yMax]]) / 2}]
}
set field_x_end [micron [[[lindex [dict get $pair_macros 0] 0] getBBox] xMax]]
set middle [expr {([micron [[[lindex [dict get $pair_macros 1] 1] getBBox] yMin]] + \
    [micron [[[lindex [dict get $pair_macros 2] 0] getBBox] yMax]]) / 2}]
set copy_macros {}
foreach copy {0 1} {
    dict set copy_macros $copy [lmap index {0 1 2} { macro_named "g_copy\[$copy\].u_copy.u_ram$index.u_macro" }]
}
lassign [dict get $copy_macros 1] north_west north_east north_middle
lassign [dict get $copy_macros 0] south_west south_east south_middle
set lane_x [micron [[$north_west getBBox] xMin]]
set spine_x [expr {($field_x_end + $lane_x) / 2}]
set north_band [expr {([micron [[$north_west getBBox] yMin]] + [micron [[$north_middle getBBox] yMax]]) / 2}]
set south_band [expr {([micron [[$south_west getBBox] yMax]] + [micron [[$south_middle getBBox] yMin]]) / 2}]
set west_column [lindex [centre $north_west] 0]
set east_column [lindex [centre $north_east] 0]
set east_x [expr {$lane_x + 300}]
puts [format "clock trunk: street at y %.1f, spine at x %.1f, lane bands at y %.1f and %.1f" \
    $middle $spine_x $north_band $south_band]

# trunk nodes: name, x, y, driving node
# Hops are at most about 800 um, except the one to the output stage, which crosses the middle
# macros where no buffer can stand.
set trunk [list \
    root [expr {$core_x + 8}] $middle port \
    street [expr {$field_x_end / 2}] $middle root \
    spine $spine_x $middle street \
    spine_north [expr {$field_x_end + 30}] [expr {($middle + $core_y_end) / 2}] spine \
    spine_south [expr {$field_x_end + 30}] [expr {($middle + $core_y) / 2}] spine \
    channel0 [expr {$field_x_end + 15}] [dict get $pair_channel 0] spine_north \
    channel1 [expr {$field_x_end + 15}] [dict get $pair_channel 1] spine_north \
    channel2 [expr {$field_x_end + 15}] [dict get $pair_channel 2] spine_south \
    channel3 [expr {$field_x_end + 15}] [dict get $pair_channel 3] spine_south \
    east $east_x $middle spine \
    lanes_north $east_x $north_band east \
    lanes_south $east_x $south_band east \
    output [expr {$core_x_end - 250}] $middle east]

# taps: name, x, y, trunk node
set taps [list \
    street [expr {$field_x_end / 2}] $middle street \
    mouth0 [expr {$field_x_end + 45}] [dict get $pair_channel 0] channel0 \
    mouth1 [expr {$field_x_end + 45}] [dict get $pair_channel 1] channel1 \
    mouth2 [expr {$field_x_end + 45}] [dict get $pair_channel 2] channel2 \
    mouth3 [expr {$field_x_end + 45}] [dict get $pair_channel 3] channel3 \
    spine $spine_x $middle spine \
    spine_north $spine_x $north_band spine_north \
    spine_south $spine_x $south_band spine_south \
    lane_north_west $west_column $north_band lanes_north \
    lane_north_east $east_column $north_band lanes_north \
    lane_south_west $west_column $south_band lanes_south \
    lane_south_east $east_column $south_band lanes_south \
    output [expr {$core_x_end - 150}] $middle output]

# macro drivers: name, macros, trunk node
set macro_drivers [list \
    pair0 [dict get $pair_macros 0] channel0 \
    pair1 [dict get $pair_macros 1] channel1 \
    pair2 [dict get $pair_macros 2] channel2 \
    pair3 [dict get $pair_macros 3] channel3 \
    copy1_west [list $north_west] lanes_north \
    copy1_east [list $north_east] lanes_north \
    copy1_middle [list $north_middle] lanes_north \
    copy0_west [list $south_west] lanes_south \
    copy0_east [list $south_east] lanes_south \
    copy0_middle [list $south_middle] lanes_south]

proc new_buffer {master name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# sinks of clk
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set gates {}
set macros {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $iterm
    } elseif {[string match sg13g2_*lgcp_* [$master getName]]} {
        lappend gates $inst
    } else {
        lappend flops $iterm
    }
}
utl::info FLW 941 "clock trunk: [llength $flops] free flops, [llength $gates] clock gates, [llength $macros] macros on clk"
foreach iterm [concat $flops $macros] { $iterm disconnect }
foreach gate $gates { [$gate findITerm CLK] disconnect }

# trunk buffers
set node_net [dict create port $clock_net]
set trunk_insts {}
foreach {name x y parent} $trunk {
    set inst [new_buffer $trunk_cell "clk_trunk_$name" $x $y [dict get $node_net $parent]]
    dict set node_net $name [[$inst findITerm X] getNet]
    lappend trunk_insts $inst
}

# taps
set tap_net {}
set tap_place {}
foreach {name x y parent} $taps {
    set inst [new_buffer $tap_cell "clk_tap_$name" $x $y [dict get $node_net $parent]]
    dict set tap_net $name [[$inst findITerm X] getNet]
    dict set tap_place $name [list $x $y]
    lappend trunk_insts $inst
}

# macro clock pins
# Each SRAM pair or macro has its own driver off the trunk, ahead of the leaf levels, which
# gives the macros their lead over the capture and launch flops.
foreach {name insts parent} $macro_drivers {
    set xs {}
    set ys {}
    foreach macro $insts {
        lassign [clock_pin_of $macro] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inst [new_buffer $macro_cell "clk_macro_$name" $x $y [dict get $node_net $parent]]
    foreach macro $insts { [$macro findITerm A_CLK] connect [[$inst findITerm X] getNet] }
    lappend trunk_insts $inst
}

# clock gates
# Each gate moves to the middle of its registers and drives one buffer there, from which the
# tree builder fans out. The gate hangs on the nearest trunk node, so that its branch is no
# deeper than a tap's, or where that node has no free output for all of its gates, on a feed
# buffer off that node in the middle of up to eight of them. A gate in the ensemble field takes
# its own channel's node, because no clock wire can cross the macros' Metal4 bars upright.
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

set node_place {}
foreach {name x y parent} $trunk { dict set node_place $name [list $x $y] }
set gated_nets {}
set node_gates {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set xs [lmap iterm $loads { lindex [centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $loads { lindex [centre [$iterm getInst]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach iterm $loads { $iterm disconnect }
    $gate setLocation [expr {round(($x - 8) * $dbu)}] [expr {round($y * $dbu)}]
    set name [string map {\\ "" . _ [ _ ] ""} [$gate getName]]
    set inst [new_buffer $gate_cell "clk_gate_${name}" [expr {$x + 4}] $y $gated]
    set leaves [[$inst findITerm X] getNet]
    foreach iterm $loads { $iterm connect $leaves }
    lappend gated_nets [$leaves getName]

    set best ""
    set best_distance 1e12
    set in_field [expr {$x < $field_x_end}]
    dict for {node place} $node_place {
        if {$node eq "root"} continue
        if {$in_field != [string match channel* $node]} continue
        set distance [expr {$in_field ? abs($y - [lindex $place 1]) : abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    dict lappend node_gates $best [list $gate $x $y [llength $loads]]
}

# gates to their nodes, through feed buffers where a node lacks outputs
dict for {node entries} $node_gates {
    set net [dict get $node_net $node]
    set free [expr {8 - [fanout $net]}]
    if {[llength $entries] <= $free} {
        foreach entry $entries {
            lassign $entry gate x y count
            [$gate findITerm CLK] connect $net
            utl::info FLW 943 [format "clock gate %s on trunk node %s, %d registers around (%.0f, %.0f)" \
                [$gate getName] $node $count $x $y]
        }
        continue
    }
    set feeds [expr {([llength $entries] + 7) / 8}]
    if {$feeds > $free} {
        utl::error FLW 944 "trunk node $node has $free free outputs for [llength $entries] clock gates"
    }
    set entries [lsort -real -index 2 [lsort -real -index 1 $entries]]
    set size [expr {([llength $entries] + $feeds - 1) / $feeds}]
    for {set index 0} {$index < $feeds} {incr index} {
        set part [lrange $entries [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $part { lindex $entry 1 }]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $part { lindex $entry 2 }]] / [llength $part]}]
        set feed [new_buffer $trunk_cell "clk_trunk_${node}_gates$index" $x [expr {$y + 6}] $net]
        lappend trunk_insts $feed
        foreach entry $part {
            lassign $entry gate gate_x gate_y count
            [$gate findITerm CLK] connect [[$feed findITerm X] getNet]
            utl::info FLW 943 [format "clock gate %s on feed buffer %s of trunk node %s, %d registers around (%.0f, %.0f)" \
                [$gate getName] [$feed getName] $node $count $gate_x $gate_y]
        }
    }
}

# sinks to taps
# A sink in the ensemble field takes the street or its own channel's tap, whichever is nearer in
# height, so that no leaf net crosses a macro. Elsewhere the nearest tap in both directions wins.
set field_taps {street mouth0 mouth1 mouth2 mouth3}
proc nearest_tap {x y in_field} {
    upvar 1 tap_place tap_place field_taps field_taps
    set best ""
    set best_distance 1e12
    dict for {name place} $tap_place {
        lassign $place tap_x tap_y
        if {$in_field != ($name in $field_taps)} continue
        set distance [expr {$in_field ? abs($y - $tap_y) : abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

set tap_count {}
foreach iterm $flops {
    lassign [centre [$iterm getInst]] x y
    set name [nearest_tap $x $y [expr {$x < $field_x_end}]]
    $iterm connect [dict get $tap_net $name]
    dict incr tap_count $name
}
dict for {name count} $tap_count {
    utl::info FLW 942 [format "clock tap %-16s %5d sinks at (%.0f, %.0f)" $name $count {*}[dict get $tap_place $name]]
}

# the pre-tree lead of the SRAM clock pins would hide them from the tree builder
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] \
    -filter "direction == input && name == A_CLK"]

# legalise the new cells and keep the trunk where it is
global_connect
detailed_placement
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }

# tree builder arguments
# The tree is built on the tap nets, the nets behind the gates' buffers and pclk, each with
# leaves of at most 8 sinks for the library's fanout limit.
set clock_nets [concat $gated_nets [lmap name [dict keys $tap_net] { [dict get $tap_net $name] getName }] \
    [[[$block findBTerm pclk] getNet] getName]]
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -no_gate_clones -clk_nets $clock_nets]
