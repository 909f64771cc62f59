# spare cells to their units
# The clusters move to their anchors as the main global placement left the registers, in the
# order in which they were made, and are released for detailed placement.
source [file join [file dirname [info script]] spare_plan.tcl]

set members {}
set manifest [open $::env(RESULTS_DIR)/spares.txt]
foreach line [split [string trim [read $manifest]] "\n"] {
    lassign $line name master cluster
    dict lappend members $cluster $name
}
close $manifest

set moved 0
foreach {cluster prefix count clocks} $clusters {
    set flops [unit_flops $prefix]
    set groups [expr {$count == 2 ? [halves $flops] : [list $flops]}]
    set part 0
    foreach group $groups {
        set name [expr {$count == 2 ? "spare_${cluster}_$part" : "spare_$cluster"}]
        lassign [anchor_of $group] x y
        set insts [lmap member [dict get $members $name] { $block findInst $member }]
        if {"NULL" in $insts} {
            utl::error FLW 974 "spare cluster $name: a cell of the plan is missing"
        }
        set rows [expr {([llength $insts] + $columns - 1) / $columns}]
        set position 0
        foreach inst $insts {
            place_spare $inst $position $rows $x $y
            $inst setPlacementStatus PLACED
            incr position
        }
        utl::info FLW 975 [format "spare cluster %-18s %3d cells to (%.0f, %.0f)" $name [llength $insts] $x $y]
        incr moved [llength $insts]
        incr part
    }
}
utl::info FLW 973 "spare cells: $moved placed at their units and released for detailed placement"

source [file join [file dirname [info script]] capture_place.tcl]
