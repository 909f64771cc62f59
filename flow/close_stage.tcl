# timing closure on the routed database
# Repair before detailed routing works on estimated wires, and the routed layout came out up to
# 0.3 ns worse at sign-off on paths that met there, such as pwr_ready into the port register.
# Each round here times the routed wires themselves, sizes and buffers what fails, moves only
# the changed cells and routes only their nets again. The first round repairs slew,
# capacitance, setup and hold. The second repairs slew and capacitance again on the wires that
# the first one routed, because a buffer that legalization had to move could end on a long
# wire (324 fF against 300 on a trial layout).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS_DIR)

# The router's extraction read the worst paths up to 0.09 ns better than sign-off did. Hold is
# repaired only where it fails: the repair before routing kept 0.1 ns, and sign-off read the
# routed hold within 5 ps of this extraction.
set setup_margin 0.15
set hold_margin 0.0
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $results/6_final.odb
source $platform/setRC.tcl

# the functional constraints, as sign-off times them, with scan_en held low
set ::clock_tree_built 1
read_sdc $::env(CLOSE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
remove_fillers

proc closure_round {round repairs} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3

    global_route -start_incremental
    foreach repair $repairs { {*}$repair }

    # only new and resized cells move
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            foreach supply {VDD VSS} {
                set iterm [$inst findITerm $supply]
                if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { $iterm connect [$block findNet $supply] }
            }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set removed 0
    dict for {name master} $masters {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # routes of every net on a changed cell
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    set rerouted 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts [format "closure round %d: %d cells new or resized, %d removed, %d nets routed again" \
        $round [llength $changed] $removed $rerouted]
    global_route -end_incremental
    if {![llength $changed] && !$removed} return
    detailed_route -output_drc $::results/close_route_drc.rpt -droute_end_iter 64 -verbose 1
    if {[file size $::results/close_route_drc.rpt] > 0} {
        utl::error FLW 1010 "the router left violations in closure round $round, see $::results/close_route_drc.rpt"
    }
    set antenna_nets [check_antennas]
    if {$antenna_nets ne "" && $antenna_nets > 0} {
        utl::error FLW 1011 "$antenna_nets nets break the antenna rule after closure round $round"
    }
}

closure_round 1 [list {repair_design -slew_margin 20 -cap_margin 20} \
    [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100] \
    [list repair_timing -hold -hold_margin $hold_margin]]
closure_round 2 [list {repair_design -slew_margin 20 -cap_margin 20}]

# fill back and supplies
filler_placement $fill_masters
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

write_db $results/6_1_fill.odb
file copy -force $results/6_final.sdc $results/6_1_fill.sdc
