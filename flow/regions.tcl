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

# The region keeps 50 um off the mouth of the north pair's channel and off the pins of the
# north coefficient macro, where global routing overflowed with the block against both.
set clearance [expr {round(50.0 * $dbu)}]
set region [odb::dbRegion_create $block apb_region]
odb::dbBox_create $region [expr {$field_east + $clearance}] [expr {[$core yMax] - $region_height}] \
    [expr {$copies_west - $clearance}] [$core yMax]
set group [odb::dbGroup_create $region apb_group]
foreach inst [$block getInsts] {
    if {[string match "u_apb.*" [$inst getName]]} { $group addInst $inst }
}
utl::info FLW 981 [format "APB region (%.1f, %.1f) to (%.1f, %.1f) holds %d cells" \
    [expr {double($field_east + $clearance) / $dbu}] [expr {double([$core yMax] - $region_height) / $dbu}] \
    [expr {double($copies_west - $clearance) / $dbu}] [expr {double([$core yMax]) / $dbu}] [llength [$group getInsts]]]

# placement region of the output port's registers, beside the east pins
# pwr_ready reaches the port register, both pointers, the count and the credits within the
# cycle, after 4.6 ns of its budget, so these registers are held within 150 um of the pins.
# credit_ok, a register output, then carries the long wire to the corner turn.
# The pins are placed from the committed pin list after this first placement, so the place
# of pwr_ready is read from that list.
set port_y ""
set pin_list [open [file join [file dirname [info script]] .. scripts pin_order.csv]]
while {[gets $pin_list line] >= 0} {
    lassign [split $line ,] name direction side order layer position
    if {$name eq "pwr_ready"} { set port_y [expr {round($position * $dbu)}] }
}
close $pin_list
if {$port_y eq ""} { utl::error FLW 982 "pwr_ready is not in the pin list" }
set port_width [expr {round(150.0 * $dbu)}]
set port_height [expr {round(120.0 * $dbu)}]
set port_region [odb::dbRegion_create $block output_port_region]
odb::dbBox_create $port_region [expr {[$core xMax] - $port_width}] [expr {$port_y - $port_height}] \
    [$core xMax] [expr {$port_y + $port_height}]
set port_group [odb::dbGroup_create $port_region output_port_group]
foreach inst [$block getInsts] {
    if {[regexp {^u_output\.(pwr_data|pwr_valid|read_pointer|write_pointer|memory_count|credits|credit_ok|empty)} [$inst getName]]} {
        $port_group addInst $inst
    }
}
if {[llength [$port_group getInsts]] < 40} {
    utl::error FLW 983 "output port region holds [llength [$port_group getInsts]] registers, expected the port register, pointers, count and credits"
}
utl::info FLW 984 [format "output port region %.0f by %.0f um at the east pins holds %d registers" \
    [expr {double($port_width) / $dbu}] [expr {2.0 * $port_height / $dbu}] [llength [$port_group getInsts]]]
