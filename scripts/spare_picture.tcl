# routed layout with the spare clusters highlighted, drawn from DEF
# ROUTED_DEF: the layout, MANIFEST: the spare cell list, PICTURE: the file, USED: optional
# list of spares that a change took, highlighted in a second colour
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

set used {}
if {[info exists ::env(USED)]} {
    set handle [open $::env(USED)]
    foreach line [split [string trim [read $handle]] "\n"] { lappend used [lindex $line 0] }
    close $handle
}

set marked 0
set handle [open $::env(MANIFEST)]
foreach line [split [string trim [read $handle]] "\n"] {
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} { error "spare $name is not in the layout" }
    gui::highlight_inst $name [expr {$name in $used ? 2 : 0}]
    incr marked
}
close $handle
puts "spare picture: $marked spare cells highlighted, [llength $used] of them used"

set die [$block getDieArea]
set margin 40
save_image -width 1400 -area [list [expr {-$margin}] [expr {-$margin}] \
    [expr {double([$die xMax]) / $dbu + $margin}] [expr {double([$die yMax]) / $dbu + $margin}]] $::env(PICTURE)

# close-up of the spares that a change took
if {[llength $used]} {
    set xs {}
    set ys {}
    foreach name $used {
        set box [[$block findInst $name] getBBox]
        lappend xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
        lappend ys [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 1200 -area [list [expr {[tcl::mathfunc::min {*}$xs] - 20}] [expr {[tcl::mathfunc::min {*}$ys] - 20}] \
        [expr {[tcl::mathfunc::max {*}$xs] + 20}] [expr {[tcl::mathfunc::max {*}$ys] + 20}]] \
        [file rootname $::env(PICTURE)]_close.png
}
