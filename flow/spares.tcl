# spare cells
# The cells are made before the scan chains are stitched, so that the spare flops join the
# chains of their clock. They stay FIRM through the main global placement, and are then moved
# to their units' registers as that placement left them and released for detailed placement.
source [file join [file dirname [info script]] spare_plan.tcl]

# inputs tied low, at most eight to a tie cell
proc tie_inputs {iterms prefix master index_name} {
    upvar 1 $index_name index tie_loads tie_loads created created
    set block [ord::get_db_block]
    set net "NULL"
    set count 0
    foreach iterm $iterms {
        if {$net eq "NULL" || $count == $tie_loads} {
            set tie [odb::dbInst_create $block $master "${prefix}_tie$index"]
            set net [odb::dbNet_create $block "${prefix}_tie${index}_out"]
            foreach output [$tie getITerms] {
                if {[$output isOutputSignal]} { $output connect $net }
            }
            lappend created $tie
            incr index
            set count 0
        }
        $iterm connect $net
        incr count
    }
}

set manifest [open $::env(RESULTS_DIR)/spares.txt w]
set total 0
set made 0
foreach {cluster prefix count clocks} $clusters {
    set flops [unit_flops $prefix]
    if {[llength $flops] == 0} {
        utl::error FLW 970 "spare cluster $cluster: no registers under $prefix"
    }
    set groups [expr {$count == 2 ? [halves $flops] : [list $flops]}]
    set part 0
    foreach group $groups {
        set name [expr {$count == 2 ? "spare_${cluster}_$part" : "spare_$cluster"}]
        lassign [anchor_of $group] x y
        set created {}
        set low_inputs {}
        set high_inputs {}

        # gates
        set mix $gate_mix
        if {[dict exists $extra_gates $cluster]} { lappend mix {*}[dict get $extra_gates $cluster] }
        set index 0
        foreach {master_name number} $mix {
            set master [$db findMaster $master_name]
            for {set i 0} {$i < $number} {incr i} {
                set inst [odb::dbInst_create $block $master "${name}_gate$index"]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend low_inputs $iterm }
                }
                lappend created $inst
                incr index
            }
        }

        # flops, on the cluster's clocks in turn
        for {set i 0} {$i < $flops_per_cluster} {incr i} {
            set clock [lindex $clocks [expr {$i % [llength $clocks]}]]
            set inst [odb::dbInst_create $block $flop_master "${name}_flop$i"]
            [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            [$inst findITerm SCE] connect $scan_enable
            lappend low_inputs [$inst findITerm D]
            lappend high_inputs [$inst findITerm RESET_B]
            lappend created $inst
        }

        # spare tie cells for re-ties, and the ties of the inputs
        foreach {master suffix} [list $tie_high_master high $tie_low_master low] {
            set inst [odb::dbInst_create $block $master "${name}_spare_tie_$suffix"]
            lappend created $inst
        }
        set tie_index 0
        tie_inputs $low_inputs $name $tie_low_master tie_index
        tie_inputs $high_inputs $name $tie_high_master tie_index

        set position 0
        set rows [expr {([llength $created] + $columns - 1) / $columns}]
        foreach inst $created {
            place_spare $inst $position $rows $x $y
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
            set clock ""
            if {[$inst findITerm CLK] ne "NULL"} { set clock [[[$inst findITerm CLK] getNet] getName] }
            puts $manifest [format "%s %s %s %s" [$inst getName] [[$inst getMaster] getName] $name \
                [expr {$clock eq "" ? "-" : $clock}]]
            incr position
        }
        utl::info FLW 971 [format "spare cluster %-18s %3d cells at (%.0f, %.0f)" $name [llength $created] $x $y]
        incr total [llength $created]
        incr made
        incr part
    }
}
close $manifest
utl::info FLW 972 "spare cells: $total in $made clusters"
