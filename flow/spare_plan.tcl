# spare cell plan
# Clusters by unit, their mix, and where a cluster goes: at the register of its unit nearest
# the middle of the unit's registers, or of one half of them for the two large units.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The input stage's counters sit beside the APB block, their only reader, far from the
# street, so they get a cluster of their own.
set clusters {
    input       {u_iq_input.*}                               1 clk
    counters    {u_iq_input.accepted?* u_iq_input.dropped?*} 1 clk
    pair0       {u_pair0.*}                                  1 clk
    pair1       {u_pair1.*}                                  1 clk
    pair2       {u_pair2.*}                                  1 clk
    pair3       {u_pair3.*}                                  1 clk
    corner_turn {u_corner_turn.*}                            1 clk
    estimator   {u_estimator.*}                              2 clk
    copy0       {g_copy?0?.u_copy.*}                         1 clk
    copy1       {g_copy?1?.u_copy.*}                         1 clk
    lane0       {g_lane?0?.u_lane.*}                         2 clk
    lane1       {g_lane?1?.u_lane.*}                         2 clk
    lane2       {g_lane?2?.u_lane.*}                         2 clk
    lane3       {g_lane?3?.u_lane.*}                         2 clk
    output      {u_output.*}                                 1 clk
    apb         {u_apb.*}                                    1 {clk pclk}
}

set gate_mix {
    sg13g2_inv_1 6 sg13g2_buf_2 2 sg13g2_nand2_1 6 sg13g2_nor2_1 6 sg13g2_nand3_1 2
    sg13g2_nor3_1 2 sg13g2_nand4_1 4 sg13g2_nor4_1 2 sg13g2_and2_1 2 sg13g2_or2_1 6
    sg13g2_xor2_1 2 sg13g2_xnor2_1 2 sg13g2_a21o_1 2 sg13g2_a21oi_1 2 sg13g2_mux2_1 2
}

# The counters' cluster also gets one two-input gate a bit for a hold or clear of a 16-bit
# counter, which the registers report and which has no spare term of its own.
set extra_gates {counters {sg13g2_or2_1 16}}
set flops_per_cluster 4
set tie_loads 8

set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_low_master [$db findMaster sg13g2_tielo]
set tie_high_master [$db findMaster sg13g2_tiehi]
set scan_enable [$block findNet scan_en]

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

proc centre {inst} {
    set box [$inst getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# unit registers
proc unit_flops {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc anchor_of {flops} {
    set xs [lmap inst $flops { lindex [centre $inst] 0 }]
    set ys [lmap inst $flops { lindex [centre $inst] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set best_distance 1e12
    foreach inst $flops {
        lassign [centre $inst] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [centre $best]
}

# halves along the longer side of the unit's registers
proc halves {flops} {
    set xs [lmap inst $flops { lindex [centre $inst] 0 }]
    set ys [lmap inst $flops { lindex [centre $inst] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width > $height ? 1 : 2}]
    set sorted [lsort -real -index $axis [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $sorted] / 2}]
    list [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }] \
        [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
}

# cells in a block of rows around the anchor
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78
set core_x [micron [$core xMin]]
set core_y [micron [$core yMin]]
set columns 10
set column_pitch 5.76

proc place_spare {inst index rows x y} {
    upvar 1 core_x core_x core_y core_y site_width site_width row_height row_height columns columns \
        column_pitch column_pitch dbu dbu
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set cell_x [expr {$x + ($column - $columns / 2) * $column_pitch}]
    set cell_y [expr {$y + ($row - $rows / 2) * $row_height}]
    set cell_x [expr {$core_x + round(($cell_x - $core_x) / $site_width) * $site_width}]
    set cell_y [expr {$core_y + round(($cell_y - $core_y) / $row_height) * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus FIRM
}

