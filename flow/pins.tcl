# pins from the committed pin list
# The chip top is built to the pins of release 1.2, so every signal pin goes back to its side,
# layer and place in scripts/pin_order.csv and is fixed there. Stream pins sit at mid-height,
# the iq_ side on the input street and the pwr_ side beside the output stage, APB pins over the
# spine and scan pins along the south edge. Supply straps ("area" rows) come from the grid.
set pin_list [file join [file dirname [info script]] .. scripts pin_order.csv]
set block [ord::get_db_block]
set handle [open $pin_list]
set header [gets $handle]
if {$header ne "pin,direction,side,order,layer,position_um,x_min_um,y_min_um,x_max_um,y_max_um"} {
    utl::error FLW 1000 "pin list $pin_list has an unexpected header"
}
set placed 0
while {[gets $handle line] >= 0} {
    lassign [split $line ,] name direction side order layer position x_min y_min x_max y_max
    if {$side eq "area"} continue
    if {[$block findBTerm $name] eq "NULL"} { utl::error FLW 1001 "pin $name of the pin list is not a port" }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
        -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    incr placed
}
close $handle

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    if {![llength [$bterm getBPins]]} { utl::error FLW 1002 "port [$bterm getName] is not in the pin list" }
}
utl::info FLW 1003 "$placed of $signals signal pins placed from the pin list"
