# placement region of the APB block, beside the macros' 10 um halo
# The block is held at the north end of the spine, under its pins. Left free, placement pulled
# it 640 um south beside pwr_ready, where it pushed the output stage off that port's path. The
# region is made before the first global placement, because the scan chains are stitched by
# place after it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo [expr {round(10.0 * $dbu)}]
set region_height [expr {round(420.0 * $dbu)}]

set field_east 0
set copies_west [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match "u_pair*" [$inst getName]]} {
        set field_east [expr {max($field_east, [$box xMax] + $halo)}]
    } elseif {[string match "g_copy*" [$inst getName]] && [$box yMax] + 2 * $halo >= [$core yMax]} {
        set copies_west [expr {min($copies_west, [$box xMin] - $halo)}]
    }
}
if {$field_east == 0 || $copies_west >= [$core xMax]} {
    utl::error FLW 980 "APB region: the ensemble field or the north coefficient macros were not found"
}

set region [odb::dbRegion_create $block apb_region]
odb::dbBox_create $region $field_east [expr {[$core yMax] - $region_height}] $copies_west [$core yMax]
set group [odb::dbGroup_create $region apb_group]
foreach inst [$block getInsts] {
    if {[string match "u_apb.*" [$inst getName]]} { $group addInst $inst }
}
utl::info FLW 981 [format "APB region (%.1f, %.1f) to (%.1f, %.1f) holds %d cells" \
    [expr {double($field_east) / $dbu}] [expr {double([$core yMax] - $region_height) / $dbu}] \
    [expr {double($copies_west) / $dbu}] [expr {double([$core yMax]) / $dbu}] [llength [$group getInsts]]]
