# room on the clock leaves for the engineering change
# Each flop that the change adds joins the leaf of the register listed beside it, and the
# library's fanout limit of 8 holds on clock nets too. A leaf without room for its new flops
# hands its farthest other sinks to the nearest leaf of the same parent that has room.
set block [ord::get_db_block]
set room_file [open $::env(DESIGN_DIR)/clock_room.txt]
set ::room_demand {}
set kept {}
foreach line [split [read $room_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set neighbour [lindex $line 0]
    set net [$block findNet [string map {[ \\[ ] \\]} $neighbour]]
    if {$net eq "NULL"} { set net [$block findNet $neighbour] }
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { utl::error FLW 960 "no register drives $neighbour" }
    set register [[$net getFirstOutput] getInst]
    set leaf [[$register findITerm CLK] getNet]
    dict incr ::room_demand [$leaf getName]
    dict lappend kept [$leaf getName] [$register getName]
}
close $room_file

proc leaf_sinks {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

proc leaf_need {name} {
    expr {[dict exists $::room_demand $name] ? [dict get $::room_demand $name] : 0}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc inversions {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# leaf nets below a clock net through buffers and inverters, each with its count of inversions
proc leaves_below {net {inverted 0}} {
    set found {}
    set repeaters 0
    foreach iterm [leaf_sinks $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr repeaters
            lappend found {*}[leaves_below [output_net $inst] [expr {$inverted + [inversions $inst]}]]
        }
    }
    if {$repeaters == 0} { return [list [list $net $inverted]] }
    return $found
}

# The nearest leaf with room anywhere in the same tree (up to its root or a clock gate) and of
# the same polarity wins, so that no sink is sent to a sibling leaf a millimetre away.
proc nearest_room {leaf iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set ancestor $leaf
    set inverted 0
    for {set level 1} {$level <= 12} {incr level} {
        if {[$ancestor getFirstOutput] eq "NULL"} break
        set driver [[$ancestor getFirstOutput] getInst]
        if {![is_repeater $driver]} break
        incr inverted [inversions $driver]
        set ancestor [[$driver findITerm A] getNet]
    }
    set best "NULL"
    set best_distance 0
    foreach entry [leaves_below $ancestor] {
        lassign $entry candidate polarity
        if {$candidate eq $leaf || $polarity % 2 != $inverted % 2} continue
        if {[llength [leaf_sinks $candidate]] + [leaf_need [$candidate getName]] >= 8} continue
        lassign [[[$candidate getFirstOutput] getInst] getLocation] candidate_x candidate_y
        set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

dict for {name count} $::room_demand {
    set leaf [$block findNet $name]
    set driver [[$leaf getFirstOutput] getInst]
    set excess [expr {[llength [leaf_sinks $leaf]] + $count - 8}]
    lassign [$driver getLocation] driver_x driver_y
    set movable {}
    foreach iterm [leaf_sinks $leaf] {
        if {[[$iterm getInst] getName] in [dict get $kept $name]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend movable [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    foreach entry [lsort -integer -decreasing -index 1 $movable] {
        if {$excess <= 0} break
        set iterm [lindex $entry 0]
        set best [nearest_room $leaf $iterm]
        if {$best eq "NULL"} { utl::error FLW 961 "no leaf near $name has room for [[$iterm getInst] getName]" }
        $iterm disconnect
        $iterm connect $best
        utl::info FLW 962 "clock room: [[$iterm getInst] getName] moved from $name to [$best getName]"
        incr excess -1
    }
    utl::info FLW 963 [format "clock room: leaf %s has %d sinks and room for %d new flops" \
        $name [llength [leaf_sinks $leaf]] $count]
}

# leaf reach
# A sink farther than the reach from its leaf driver moves to the nearest leaf of the same
# tree with room, where that is nearer, so that no leaf wire breaks the clock slew limit.
set leaf_reach 250000
set reached 0
foreach net [$block getNets] {
    if {[$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$driver getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [leaf_sinks $net] {
        if {[is_repeater [$iterm getInst]]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $leaf_reach} continue
        set best [nearest_room $net $iterm]
        if {$best eq "NULL"} continue
        lassign [[[$best getFirstOutput] getInst] getLocation] best_x best_y
        set best_distance [expr {abs($x - $best_x) + abs($y - $best_y)}]
        if {$best_distance >= $distance} continue
        $iterm disconnect
        $iterm connect $best
        incr reached
        utl::info FLW 964 [format "clock reach: %s moved from %s (%.0f um) to %s (%.0f um)" \
            [[$iterm getInst] getName] [$net getName] [expr {$distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
    }
}
utl::info FLW 965 "clock reach: $reached sinks moved to a nearer leaf"

# branch balance
# The tree builder balances each tap's and each gate's tree on its own, which leaves up to 2 ns
# between branches. Each branch head is padded with small buffers until its registers' mean
# arrival at the slow corner meets the latest branch, and each SRAM driver until it leads that
# arrival by the macro lead.
set macro_lead 1.25
set ::clock_pad_cell [[ord::get_db] findMaster sg13g2_buf_2]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    if {[llength $pin] != 1} { utl::error FLW 950 "no pin [pin_name $iterm] in the timer" }
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\((?:clk|pclk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        utl::warn FLW 953 "no clock arrival at [pin_name $iterm]: $text"
        return ""
    }
    return $late
}

proc clock_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set times {}
    foreach iterm $iterms {
        set time [late_arrival $iterm]
        if {$time ne ""} { lappend times $time }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc pad {head input count} {
    set block [ord::get_db_block]
    set iterm [$head findITerm $input]
    set net [$iterm getNet]
    set location [$head getLocation]
    $iterm disconnect
    set base [string map {\\ "" . _ [ _ ] "" / _} [$head getName]]
    for {set index 0} {$index < $count} {incr index} {
        set name "clk_pad_${base}_[llength [$block getInsts]]"
        set buffer [odb::dbInst_create $block $::clock_pad_cell $name]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block "${name}_out"]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        set net $next
    }
    $iterm connect $net
}

# branch heads: taps and gates carry registers, SRAM drivers carry macros
# The gates of the SRAMs' capture registers are padded later than the other branches, by
# capture_lag but to no more than capture_ceiling, and the SRAM drivers lead the other
# branches by macro_lead. The read path takes about 8.7 ns from the macro's clock at the
# slow corner, and the registers after the capture have several ns to spare. The ceiling
# keeps the capture registers under the 3.0 ns cap with about 0.1 ns to spare.
set capture_lag 0.36
set capture_ceiling 2.80
set capture_gates 0
# The output port's tap is padded two buffers later than the other branches. pwr_ready
# arrives 4.6 ns after the block's mean arrival and enables the 33 flops of the port
# register through the FIFO's read selection, which sign-off read 0.155 ns short in a trial,
# and the paths from that register to the east pins had 0.29 ns or more to spare.
set port_lag 0.24
set heads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$name eq "clk_tap_output"} {
        dict set heads $inst [list A X port]
    } elseif {[string match clk_tap_* $name]} {
        dict set heads $inst [list A X branch]
    } elseif {[string match clk_macro_* $name]} {
        dict set heads $inst [list A X macro]
    } elseif {[regexp {^(u_pair[0-3]\.u_gate_[ab]|g_copy\[[01]\]\.u_copy\.u_capture_gate)\.} [string map {\\ ""} $name]]} {
        dict set heads $inst [list CLK GCLK capture]
        incr capture_gates
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        dict set heads $inst [list CLK GCLK branch]
    }
}
if {![llength [lsearch -all [dict values $heads] {* port}]]} { utl::error FLW 958 "no clock tap of the output port" }
if {$capture_gates != 10} { utl::error FLW 955 "found $capture_gates capture gates of the SRAMs, expected 10" }
set loads {}
dict for {head pins} $heads {
    dict set loads $head [clock_loads [[$head findITerm [lindex $pins 1]] getNet]]
}

# The target is the latest register branch before padding, and each head is padded to its
# own aim. A pad buffer adds about 0.12 ns.
set step 0.12
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set arrival {}
    dict for {head pins} $heads {
        dict set arrival $head [mean_arrival [dict get $loads $head]]
    }
    if {$round == 1} {
        set latest 0.0
        dict for {head pins} $heads {
            if {[lindex $pins 2] eq "branch" && [dict get $arrival $head] > $latest} {
                set latest [dict get $arrival $head]
                set setter [$head getName]
            }
        }
        set target $latest
        set aim [dict create branch $target port [expr {$target + $port_lag}] macro [expr {$target - $macro_lead}] \
            capture [expr {min($target + $capture_lag, max($target, $capture_ceiling))}]]
        utl::info FLW 954 [format "clock balance: target %.3f ns set by %s, SRAMs %.3f ns, capture registers %.3f ns" \
            $target $setter [dict get $aim macro] [dict get $aim capture]]
    }
    set added 0
    dict for {head pins} $heads {
        set count [expr {int(floor(([dict get $aim [lindex $pins 2]] - [dict get $arrival $head]) / $step + 0.4))}]
        if {$count > 0 && $round < 6} {
            pad $head [lindex $pins 0] $count
            incr added $count
        }
    }
    utl::info FLW 951 [format "clock balance round %d: target %.3f ns, %d pad buffers added" $round $target $added]
    if {$added == 0} break
    detailed_placement
}
dict for {head pins} $heads {
    utl::info FLW 952 [format "clock branch %-60s %4d sinks, %.3f ns%s" [$head getName] [llength [dict get $loads $head]] \
        [dict get $arrival $head] [expr {[lindex $pins 2] eq "branch" ? "" : " ([lindex $pins 2])"}]]
}

# constraints with the tree built
# Read again, the SDC leaves out the SRAM lead of the ideal clocks, and the port delays follow
# the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scene slow
report_clock_latency -scene fast
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the trunk stays as laid, and the SRAMs' capture registers keep their smallest drive
foreach inst [get_cells {clk_trunk_* clk_tap_* clk_macro_* clk_gate_* clk_pad_*}] { set_dont_touch $inst }
set capture_registers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![regexp {^(u_pair[0-3]\.capture_[ab]|g_copy\[[01]\]\.u_copy\.row_data)\[} [string map {\\ ""} [$inst getName]]]} continue
    $inst setDoNotTouch 1
    incr capture_registers
}
if {$capture_registers != 14 * 64} {
    utl::error FLW 956 "found $capture_registers capture registers of the SRAMs, expected [expr {14 * 64}]"
}

# clock gate enables
# A gate stands beside its registers and its enable's logic beside the enable's sources, up to
# 1.4 mm away, and the layout repair left such nets from small drivers over the slew limit at
# sign-off. Each enable net longer than 400 um gets buffers along the way, one every 500 um.
set enable_cell [[ord::get_db] findMaster sg13g2_buf_4]
set enable_buffers 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
    set pin [$gate findITerm GATE]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x0 y0
    lassign [$gate getLocation] x1 y1
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDefUnits]}]
    if {$length <= 400.0} continue
    set count [expr {int(ceil($length / 500.0)) - 1}]
    if {$count < 1} { set count 1 }
    $pin disconnect
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
        set name "gate_enable_buffer_[llength [$block getInsts]]"
        set buffer [odb::dbInst_create $block $enable_cell $name]
        set fraction [expr {double($index) / ($count + 1)}]
        $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $next
        set feed $next
        incr enable_buffers
    }
    $pin connect $feed
}
utl::info FLW 957 "clock gate enables: $enable_buffers buffers on enable nets over 400 um"
detailed_placement

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
