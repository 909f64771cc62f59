# outline check
# The die and core are fixed figures in the flow settings. A netlist whose cells and macros
# would start above MAX_START_UTILIZATION of that core no longer fits, so the run stops.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $::env(DIE_AREA) die_x die_y die_x_end die_y_end
lassign $::env(CORE_AREA) core_x core_y core_x_end core_y_end
set die_width [expr {$die_x_end - $die_x}]
set die_height [expr {$die_y_end - $die_y}]
set core_width [expr {$core_x_end - $core_x}]
set core_height [expr {$core_y_end - $core_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2, %.1f%%), die %.2f x %.2f um (%.3f mm2, %.3f:1)" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] $utilization \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
if {$utilization > $::env(MAX_START_UTILIZATION)} {
    utl::error FLW 902 [format "the netlist needs %.1f%% of the frozen core, more than %s%%" $utilization $::env(MAX_START_UTILIZATION)]
}
if {$die_width * $die_height > 7.0e6} {
    utl::error FLW 901 "die of [expr {$die_width * $die_height / 1e6}] mm2 exceeds the 7 mm2 outline limit"
}

# kept tie cells
# The ID version field comes from one tie cell a bit, so that a new version is a metal change.
# The tie fanout repair would replace them with cells named after their loads.
set kept_ties [get_cells -quiet u_apb.u_version.*]
if {[llength $kept_ties] != 8} {
    utl::error FLW 903 "[llength $kept_ties] ID version tie cells found, 8 expected"
}
set_dont_touch $kept_ties
