# scan chain stitching
# Sixteen chains, wired by location after the first global placement. Chains 0 to 14 take the
# clk flops in strips from west to east, each strip up its west half and down its east half.
# Chain 15 takes the pclk flops of the APB block. A synchronizer's first stage is always
# followed by its own second stage, so that it feeds nothing else and no chain ends on it.
set block [ord::get_db_block]
set core_chains 15

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops and their clocks
set domain {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {clk pclk}} {
        utl::error FLW 930 "scan flop [$inst getName] is clocked from '$source', not from clk or pclk"
    }
    dict set domain $inst $source
}

# synchronizer first stages and their second stages
# Synchronizers sit behind cf_sync and cf_reset_sync, whose first stages are stage[0] and
# first_n. A first stage also takes its data from the other clock or from a reset pin, through
# at most two gates (the synchronous reset), and feeds one flop of its own clock the same way.
proc sources {net depth} {
    set found {}
    foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return $found }
    set inst [$driver getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { return [list $inst] }
    if {$depth == 0 || [[$inst getMaster] isBlock]} { return $found }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set left [expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] ? $depth : $depth - 1}]
            lappend found {*}[sources [$iterm getNet] $left]
        }
    }
    return $found
}

proc readers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_sdf* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {$depth > 0 && ![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set left [expr {[regexp {^sg13g2_(buf|inv)_} [$master getName]] ? $depth : $depth - 1}]
                    lappend found {*}[readers [$output getNet] $left]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set follower {}
set followers {}
dict for {inst source} $domain {
    if {![regexp {[./](stage\[0\]|first_n)[\[$]} [string map {\\ ""} [$inst getName]]]} continue
    set foreign 0
    foreach origin [sources [[$inst findITerm D] getNet] 2] {
        if {$origin in {rst_n presetn}} { set foreign 1 }
        if {[dict exists $domain $origin] && [dict get $domain $origin] ne $source} { set foreign 1 }
    }
    if {!$foreign} continue
    set next [readers [[$inst findITerm Q] getNet] 2]
    if {[llength $next] != 1 || $next eq $inst || $next in $followers || [dict get $domain $next] ne $source} continue
    dict set follower $inst $next
    lappend followers $next
}
utl::info FLW 934 "scan stitch: [dict size $follower] synchronizer stages kept ahead of their next stage"

# order by location
proc serpentine {insts} {
    set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set half [expr {([llength $placed] + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

proc strips {insts count} {
    set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set strips {}
    set total [llength $placed]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend strips [lmap entry [lrange $placed $first $last] { lindex $entry 0 }]
    }
    return $strips
}

proc expand {order follower} {
    set chain {}
    foreach inst $order {
        lappend chain $inst
        for {set stage 0} {$stage < 8 && [dict exists $follower $inst]} {incr stage} {
            set inst [dict get $follower $inst]
            lappend chain $inst
        }
    }
    return $chain
}

set heads {clk {} pclk {}}
dict for {inst source} $domain {
    if {$inst in $followers} continue
    dict lappend heads $source $inst
}
if {[llength [dict get $heads pclk]] == 0} {
    utl::error FLW 932 "no pclk flop found for the APB chain"
}
set chains {}
foreach strip [strips [dict get $heads clk] $core_chains] {
    lappend chains [expand [serpentine $strip] $follower]
}
lappend chains [expand [serpentine [dict get $heads pclk]] $follower]

# wiring
proc drop_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    set inputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { drop_net $input }
}

set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_[llength $chain]_[$inst getId]"]
            [$inst findITerm Q] connect $previous
        }
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL"} { drop_net $tied }
    utl::info FLW 933 "scan chain $index: [llength $chain] flops on [dict get $domain [lindex $chain 0]]"
    incr index
}
