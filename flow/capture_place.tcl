# capture registers at their read data pins
# Each read data pin of an SRAM drives one capture register. After global placement a few of
# them sat on the far side of their macro, and the read data crossed it (-0.225 ns on one bit
# of u_pair1.u_ram_b in a trial layout), so each is put just outside the halo in front of its
# own pin and left for detailed placement to legalize. Once the tree is built it is held at
# the smallest drive, so that the pin sees the least load.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clearance [expr {round(12.0 * $dbu)}]
set captures 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMax] >= [$box yMax]} {
            set y [expr {[$box yMax] + $clearance}]
        } else {
            set y [expr {[$box yMin] - $clearance - round(3.78 * $dbu)}]
        }
        # placement may already have put buffers or inverter pairs between the pin and its register
        set loads 0
        set nets [list $net]
        while {[llength $nets]} {
            set next {}
            foreach wire $nets {
                foreach load [$wire getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    set master [[$cell getMaster] getName]
                    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                        foreach output [$cell getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                        }
                    } elseif {[string match sg13g2_sdf* $master]} {
                        incr loads
                    } else {
                        utl::error FLW 990 "[$net getName] reaches [$cell getName] ($master), not a capture register"
                    }
                    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
                    $cell setPlacementStatus PLACED
                }
            }
            set nets $next
        }
        if {$loads != 1} { utl::error FLW 991 "[$net getName] drives $loads registers, expected one" }
        incr captures
    }
}
if {$captures != 14 * 64} { utl::error FLW 992 "placed $captures capture registers, expected [expr {14 * 64}]" }
utl::info FLW 993 "capture registers: $captures placed in front of their read data pins"
