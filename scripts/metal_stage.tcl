# metal-only change on the routed base database
# Only spare cells and tie cells already placed take part. No cell is added, moved, removed or
# resized, so the base layers stay as they are. The touched nets lose their wires here and are
# routed again in a session of their own, in which every other net is held.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set base $::env(METAL_BASE)
set results $::env(METAL_RESULTS)
set manifest_file $base/spares.txt
file mkdir $results

set fanout_limit 8

read_db $base/6_final.odb
set block [ord::get_db_block]

# With METAL_ROUTER=incremental the touched nets are routed here, by an incremental route
# of the whole database, which may also move neighbouring wires; the stage then writes the
# database itself.
set incremental [expr {[info exists ::env(METAL_ROUTER)] && $::env(METAL_ROUTER) eq "incremental"}]
if {$incremental} {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
    global_route -start_incremental
}
set db [ord::get_db]

proc plain {name} { string map {\\ ""} $name }

proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { utl::error MTL 1 "no instance $name" }
    return $inst
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error MTL 2 "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { utl::error MTL 3 "net $name exists already" }
    touch $net
    return $net
}

# registers of a word, by bit, scan flops only: tie cells take their load's name
proc word {base width} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[regexp "^[string map {. \\.} $base]\\\[(\\d+)\\\]\\$" [plain [$inst getName]] -> bit]} {
            if {$bit < $width} { dict set found $bit $inst }
        }
    }
    if {[dict size $found] != $width} {
        utl::error MTL 4 "[dict size $found] registers of $base found, $width expected"
    }
    lmap bit [lsort -integer [dict keys $found]] { dict get $found $bit }
}

proc register {base} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[string match "$base\$*" [plain [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error MTL 5 "[llength $found] registers named $base" }
    return [lindex $found 0]
}

# nets of a buffered signal that carry it in its own polarity, from its register through
# buffers and inverters
proc buffer_tree {register} {
    set nets {}
    set queue [list [[$register findITerm Q] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {!$inverted} { lappend nets $net }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $nets
}

proc nearest_with_room {nets point what} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= $::fanout_limit} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [center [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { utl::error MTL 6 "no net of $what has room for another load" }
    return $best
}

# spares of the manifest, each taken once, with its inputs off the ties
set spares {}
set manifest [open $manifest_file]
foreach line [split [string trim [read $manifest]] "\n"] {
    lassign $line name master cluster
    dict lappend spares "$cluster $master" $name
}
close $manifest
set used {}

proc take_spare {cluster master} {
    set key "$cluster $master"
    if {![dict exists $::spares $key] || [llength [dict get $::spares $key]] == 0} {
        utl::error MTL 7 "no spare $master left in $cluster"
    }
    set names [dict get $::spares $key]
    dict set ::spares $key [lrange $names 1 end]
    set inst [$::block findInst [lindex $names 0]]
    if {$inst eq "NULL"} { utl::error MTL 8 "spare [lindex $names 0] is missing" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
    lappend ::used [list [$inst getName] $master $cluster]
    return $inst
}

proc gate {cluster master name pins} {
    set inst [take_spare $cluster $master]
    foreach {pin net} $pins { connect $inst $pin $net }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { connect $inst [[$iterm getMTerm] getName] [new_net $name] }
    }
    return $inst
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# all-ones detect of a 16-bit word, gated by a reset: full and not reset, twice over when the
# result has more loads than one net may drive
proc full_detect {cluster prefix bits reset copies} {
    set groups {}
    foreach group {0 1 2 3} {
        set inputs [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]]
        set inst [gate $cluster sg13g2_nand4_1 "${prefix}_low$group" \
            [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3]]]
        lappend groups [output_of $inst]
    }
    set last [output_of [gate $cluster sg13g2_or2_1 "${prefix}_low3_or_reset" [list A [lindex $groups 3] B $reset]]]
    set outputs {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [gate $cluster sg13g2_nor4_1 "${prefix}_full$copy" \
            [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D $last]]
        lappend outputs [output_of $inst]
    }
    return $outputs
}

# a set term on a register's data input: d = d | set
proc set_term {cluster register set_net name} {
    set data [[$register findITerm D] getNet]
    set inst [gate $cluster sg13g2_or2_1 $name [list A $data B $set_net]]
    connect $register D [output_of $inst]
}

# saturating DROPPED in the input stage
# With the count at 0xFFFF and no core reset, every bit's next value is forced to 1, which
# holds the count. Under a core reset the base logic clears it as before.
set dropped [word u_iq_input.dropped 16]
set dropped_q [lmap inst $dropped { [$inst findITerm Q] getNet }]
set anchor [center [find_inst spare_counters_gate0]]
set core_reset [nearest_with_room [buffer_tree [register u_core_reset.rst]] $anchor "the core reset"]
lassign [full_detect spare_counters metal_dropped $dropped_q $core_reset 2] hold_low hold_high
set bit 0
foreach inst $dropped {
    set_term spare_counters $inst [expr {$bit < 8 ? $hold_low : $hold_high}] "metal_dropped_next$bit"
    incr bit
}

# SIDEBAND_ERROR set while the APB copy of DROPPED is 0xFFFF
set copy_q [lmap inst [lrange [word u_apb.count_value 32] 16 31] { [$inst findITerm Q] getNet }]
set anchor [center [find_inst spare_apb_gate0]]
set apb_reset [nearest_with_room [buffer_tree [register u_apb_reset.rst]] $anchor "the APB reset"]
set copy_full [lindex [full_detect spare_apb metal_copy $copy_q $apb_reset 1] 0]
set_term spare_apb [register u_apb.sideband_error] $copy_full metal_sideband_next

# ID version 0x02: bits 8 and 9 of ID trade tie cells
set version_low [find_inst u_apb.u_version.g_bit\[0\].g_high.u_tie]
set version_high [find_inst u_apb.u_version.g_bit\[1\].g_low.u_tie]
$version_low setDoNotTouch 0
$version_high setDoNotTouch 0
set bit0 [[$version_low findITerm L_HI] getNet]
set bit1 [[$version_high findITerm L_LO] getNet]
connect $version_low L_HI $bit1
connect $version_high L_LO $bit0

# tie nets left without a load lose their driver
set emptied 0
dict for {name net} $touched {
    if {[load_count $net] > 0} continue
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
    }
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
}

# limits on the touched nets
set crowded 0
dict for {name net} $touched {
    if {[load_count $net] > $fanout_limit} {
        puts "net $name drives [load_count $net] loads"
        incr crowded
    }
}
if {$crowded} { utl::error MTL 9 "$crowded touched nets pass the fanout limit of $fanout_limit" }

# wires of the touched nets out
set unrouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}

set report [open $results/metal_spares.txt w]
foreach entry $used { puts $report [join $entry " "] }
close $report
set report [open $results/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $report $name }
close $report
puts "metal: [llength $used] spare cells used, [dict size $touched] nets touched, $unrouted wires taken out, $emptied emptied tie nets removed"
write_def $results/metal_edit.def
if {$incremental} {
    global_route -end_incremental

    # clock wires held
    # Left free, the router moved clock leaves beside the touched nets, which the frozen
    # clock tree does not allow. Their wires are fixed for the route and then released.
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWireType] eq "ROUTED" && [$net getWire] ne "NULL"} {
            $net setWireType FIXED
            lappend held $net
        }
    }
    puts "metal: [llength $held] clock nets held for the route"
    # antenna cures by metal bridges alone, since a diode would be a new cell
    detailed_route -output_drc $results/metal_route_drc.rpt -droute_end_iter 64 -bridge_antennas -verbose 1
    foreach net $held { $net setWireType ROUTED }
    if {[file size $results/metal_route_drc.rpt] > 0} {
        utl::error MTL 12 "the router left violations, see $results/metal_route_drc.rpt"
    }
    check_antennas -report_file $results/metal_antenna.rpt
    write_db $results/6_1_fill.odb
    write_def $results/metal_spliced.def
    puts "metal: routed by an incremental route of the whole database"
}
