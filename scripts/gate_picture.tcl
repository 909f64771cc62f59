# routed layout with the registers behind each clock gate highlighted, drawn from DEF
# ROUTED_DEF: the layout, PICTURE: the file. Registers behind the gates of release 1.1 take
# the first colour, those behind the gates of the power recovery the second, and the gate
# cells themselves the third.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# registers below a clock net, through the tree's buffers
proc clock_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend found $inst
            }
        }
    }
    return $found
}

set first_gates {g_lane*.u_lane.u_gate.u_cell u_estimator.u_gate.u_cell u_pair*.u_gate_a.u_cell u_pair*.u_gate_b.u_cell
    g_copy*.u_copy.u_capture_gate.u_cell}
set counts {0 0 0 0}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set group 1
    foreach pattern $first_gates {
        if {[string match $pattern $name]} { set group 0 }
    }
    foreach register [clock_registers [[$inst findITerm GCLK] getNet]] {
        gui::highlight_inst [$register getName] $group
        lset counts $group [expr {[lindex $counts $group] + 1}]
    }
    gui::highlight_inst [$inst getName] 2
    lset counts [expr {$group + 2}] [expr {[lindex $counts [expr {$group + 2}]] + 1}]
}
puts [format "gate picture: %d gates of release 1.1 with %d registers, %d new gates with %d registers" \
    [lindex $counts 2] [lindex $counts 0] [lindex $counts 3] [lindex $counts 1]]
if {[lindex $counts 3] == 0} { error "no gate of the power recovery found" }

set die [$block getDieArea]
set margin 40
save_image -width 1400 -area [list [expr {-$margin}] [expr {-$margin}] \
    [expr {double([$die xMax]) / $dbu + $margin}] [expr {double([$die yMax]) / $dbu + $margin}]] $::env(PICTURE)
