# macro arrangement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set street 150.0
set channel 80.0
set back_gap 40.0
set column_gap 100.0

# find the macros
set pairs {}
set copies {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        utl::error FLW 910 "unexpected macro [$inst getName] of [$master getName]"
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_pair([0-3])[./]u_ram_([ab])[./]} $name -> pair set]} {
        dict set pairs $pair$set $inst
    } elseif {[regexp {^g_copy\[([01])\][./]u_copy[./]u_ram([0-2])[./]} $name -> copy index]} {
        dict set copies $copy$index $inst
    } else {
        utl::error FLW 911 "macro [$inst getName] matches no place of the floorplan"
    }
}
if {[dict size $pairs] != 8 || [dict size $copies] != 6} {
    utl::error FLW 912 "found [dict size $pairs] ensemble and [dict size $copies] coefficient macros, expected 8 and 6"
}
set sample [dict get $pairs 0a]
set macro_width [expr {double([[$sample getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$sample getMaster] getHeight]) / $dbu}]

proc place_macro {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set core_x [expr {double([$core xMin]) / $dbu}]
    set core_y [expr {double([$core yMin]) / $dbu}]
    set x [expr {$core_x + floor(($x - $core_x) / 0.48 + 1e-6) * 0.48}]
    set y [expr {$core_y + floor(($y - $core_y) / 3.78 + 1e-6) * 3.78}]
    set x_end [expr {$x + double([$master getWidth]) / $dbu}]
    set y_end [expr {$y + double([$master getHeight]) / $dbu}]
    if {$x < $core_x - 1e-6 || $y < $core_y - 1e-6 ||
        $x_end > double([$core xMax]) / $dbu + 1e-6 || $y_end > double([$core yMax]) / $dbu + 1e-6} {
        utl::error FLW 913 [format "%s does not fit the core at (%.2f, %.2f)" [$inst getName] $x $y]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %s (%.2f, %.2f)" [string map {\\ ""} [$inst getName]] $orient $x $y]
}

# ensemble field, west
# Set A's macro lies pins down over set B's, pins up, across the pair's channel.
set row_height 3.78
set middle [expr {$core_y + round($core_height / 2 / $row_height) * $row_height}]
set field_x $core_x
set north_bottom [expr {$middle + $street / 2}]
set south_top [expr {$middle - $street / 2}]
foreach pair {1 0} {
    place_macro [dict get $pairs ${pair}b] $field_x $north_bottom MX
    place_macro [dict get $pairs ${pair}a] $field_x [expr {$north_bottom + $macro_height + $channel}] R0
    set north_bottom [expr {$north_bottom + 2 * $macro_height + $channel + $back_gap}]
}
foreach pair {2 3} {
    place_macro [dict get $pairs ${pair}a] $field_x [expr {$south_top - $macro_height}] R0
    place_macro [dict get $pairs ${pair}b] $field_x [expr {$south_top - 2 * $macro_height - $channel}] MX
    set south_top [expr {$south_top - 2 * $macro_height - $channel - $back_gap}]
}

# coefficient copies, east
# Copy 1 (lanes 2 and 3) faces down from the north edge, copy 0 up from the south edge, and
# the two third macros lie back to back in the middle band, each facing its own lanes.
set east_column [expr {$core_x + $core_width - $macro_width}]
set west_column [expr {$east_column - $column_gap - $macro_width}]
set lane_split [expr {$east_column - $column_gap / 2}]
place_macro [dict get $copies 10] $west_column [expr {$core_y + $core_height - $macro_height}] R0
place_macro [dict get $copies 11] $east_column [expr {$core_y + $core_height - $macro_height}] R0
place_macro [dict get $copies 00] $west_column $core_y MX
place_macro [dict get $copies 01] $east_column $core_y MX
place_macro [dict get $copies 12] [expr {$lane_split - $macro_width / 2}] [expr {$middle + $back_gap / 2}] MX
place_macro [dict get $copies 02] [expr {$lane_split - $macro_width / 2}] [expr {$middle - $back_gap / 2 - $macro_height}] R0
set spine [expr {$west_column - $field_x - $macro_width}]
puts [format "floorplan: spine %.1f um wide between the ensemble field and the lanes" $spine]
if {$spine < 300.0} {
    utl::error FLW 914 [format "spine of %.1f um is too narrow for the estimator and APB block" $spine]
}

# keep-outs
# Back-to-back macro edges carry no pins, so the gaps between them are closed to cells. The
# gaps between the coefficient macros on the north and south edges lie far from both lanes,
# so global placement leaves them to the routes and to repair buffers. The pair channels and
# the input street stay open, because they hold the pairs' registers and the input fan-out.
proc keep_out {x0 y0 x1 y1 soft} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} { $blockage setSoft }
}

proc between {lower upper soft} {
    set dbu [[ord::get_db_block] getDefUnits]
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$high yMin] > [$low yMax]} {
        keep_out [expr {double(max([$low xMin], [$high xMin])) / $dbu}] [expr {double([$low yMax]) / $dbu}] \
            [expr {double(min([$low xMax], [$high xMax])) / $dbu}] [expr {double([$high yMin]) / $dbu}] $soft
    } else {
        keep_out [expr {double([$low xMax]) / $dbu}] [expr {double(max([$low yMin], [$high yMin])) / $dbu}] \
            [expr {double([$high xMin]) / $dbu}] [expr {double(min([$low yMax], [$high yMax])) / $dbu}] $soft
    }
}

between [dict get $pairs 1a] [dict get $pairs 0b] 0
between [dict get $pairs 3a] [dict get $pairs 2b] 0
between [dict get $copies 02] [dict get $copies 12] 0
between [dict get $copies 10] [dict get $copies 11] 1
between [dict get $copies 00] [dict get $copies 01] 1
