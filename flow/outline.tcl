# outline from the synthesized area
# The core is sized from the cell and macro area at CORE_UTILIZATION and CORE_ASPECT_RATIO
# (height over width), snapped to whole sites and rows. The die adds at least CORE_MARGIN on
# each side, rounded up to the site and row grid.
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

set site "NULL"
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]
set core_x [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set core_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2, %.1f%%), die %.2f x %.2f um (%.3f mm2, %.3f:1)" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
if {$die_width * $die_height > 7.0e6} {
    utl::error FLW 901 "die of [expr {$die_width * $die_height / 1e6}] mm2 exceeds the 7 mm2 outline limit"
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
unset ::env(CORE_UTILIZATION)
